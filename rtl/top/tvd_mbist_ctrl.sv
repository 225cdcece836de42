module tvd_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        request_tck,
  input  logic        inject_tck,
  output logic        test_request,
  input  logic        test_grant,
  input  logic        framing_error,
  input  logic        address_error,
  output logic        bist_start,
  output logic        bist_inject,
  input  logic [3:0]  bist_done,
  input  logic [23:0] bist_fail,
  output logic [27:0] status_tck
);

  typedef enum logic [2:0] {
    IDLE,
    CLOSING,
    RUNNING,
    DONE,
    CLEARING
  } state_t;

  state_t      state;
  logic        request;
  logic        test_open;
  logic        test_end;
  logic        dropped;
  logic        fail_clk;
  logic [23:0] fail;
  logic        busy_q;
  logic        done_q;
  logic [3:0]  flags;
  logic [3:0]  flags_tck;
  logic        done_tck;
  logic        done_seen;
  logic        busy_seen;
  logic        done_change;
  logic        result_clk;
  logic [23:0] fail_tck;

  // request from the tap
  tvd_sync #(
    .WIDTH (1)
  ) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_tck),
    .q     (request)
  );

  // inject was written with the request, so it is stable once the request is seen
  assign test_open = ((state == IDLE) | (state == CLEARING)) & request & (bist_done == 4'd0);
  assign test_end = (state == RUNNING) & (&bist_done);

  // a test whose request fell before its end holds no result. It ends in CLEARING, which keeps the
  // input closed until every bist_done has fallen, so that a request raised again in the meantime
  // opens its own test before any group can start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      dropped <= 1'b0;
      bist_start <= 1'b0;
      bist_inject <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (test_open) begin
            state <= CLOSING;
          end
        end
        CLOSING: begin
          if (test_grant) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (test_end) begin
            state <= (dropped | ~request) ? CLEARING : DONE;
          end
        end
        DONE: begin
          if (~request) begin
            state <= IDLE;
          end
        end
        CLEARING: begin
          if (test_open) begin
            state <= CLOSING;
          end else if (bist_done == 4'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      dropped <= ~test_open & (dropped | ~request);
      if (test_open) begin
        bist_inject <= inject_tck;
      end
      bist_start <= ((state == CLOSING) & test_grant) | ((state == RUNNING) & ~test_end);
    end
  end

  assign test_request = (state == CLOSING) | (state == RUNNING) | (state == CLEARING);

  // fail flags change only with done, and the tck side samples them once done has crossed
  tvd_clock_gate u_gate_fail (
    .CLK  (clk),
    .GATE (test_end),
    .SCE  (scan_en),
    .GCLK (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 24'd0;
    end else begin
      fail <= bist_fail;
    end
  end

  // status to the tap
  // the synchronizer must sample flops only, because a decode of the state can glitch as the state
  // changes. busy and done are registered here, and framing_error and address_error are flops of the
  // decoder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      busy_q <= test_request;
      done_q <= state == DONE;
    end
  end

  assign flags = {address_error, framing_error, busy_q, done_q};

  tvd_sync #(
    .WIDTH (4)
  ) u_sync_status (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (flags),
    .q     (flags_tck)
  );

  assign done_tck = flags_tck[0];
  assign done_change = done_tck ^ done_seen;

  tvd_clock_gate u_gate_result (
    .CLK  (tck),
    .GATE (done_change),
    .SCE  (scan_en),
    .GCLK (result_clk)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      done_seen <= done_tck;
      busy_seen <= flags_tck[1];
    end
  end

  always_ff @(posedge result_clk or negedge trst_n) begin
    if (!trst_n) begin
      fail_tck <= 24'd0;
    end else begin
      fail_tck <= done_tck ? fail : 24'd0;
    end
  end

  // done and busy wait one cycle more, so done and the fail flags appear together
  assign status_tck = {flags_tck[3], flags_tck[2], fail_tck, busy_seen, done_seen};

endmodule
