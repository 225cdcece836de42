module tvd_sequencer #(
  parameter int BUSY_DELAY = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       group_waiting,
  input  logic [3:0] sigma_shift,
  input  logic [3:0] tau_shift,
  input  logic [3:0] iterations,
  input  logic [2:0] overlap_pairs,
  input  logic [3:0] tile_busy,
  input  logic       collect_idle,
  input  logic       test_request,
  output logic       test_grant,
  output logic       ctl_start,
  output logic [1:0] ctl_kind,
  output logic       ctl_first,
  output logic [3:0] ctl_sigma_shift,
  output logic [3:0] ctl_tau_shift,
  output logic       load_launch,
  output logic       unload_launch,
  output logic [2:0] unload_margin,
  output logic       halo_enable
);

  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_ITER = 2'd1;
  localparam logic [1:0] KIND_LOAD_UNLOAD = 2'd2;
  localparam logic [1:0] KIND_UNLOAD = 2'd3;
  localparam int GUARD_BITS = $clog2(BUSY_DELAY + 1);

  typedef enum logic [2:0] {
    IDLE,
    LOADING,
    ITERATING,
    DRAINING,
    TESTING
  } state_t;

  state_t                state;
  logic [GUARD_BITS-1:0] guard;
  logic                  tiles_idle;
  logic [9:0]            pass_cycle;
  logic                  pass_end;
  logic [3:0]            iterations_left;
  logic [2:0]            group_margin;
  logic [3:0]            tau_limited;
  logic [3:0]            sigma_floor;
  logic [4:0]            sigma_raised;
  logic [3:0]            sigma_limited;
  logic [3:0]            iterations_limited;
  logic [2:0]            margin_limited;
  logic                  start_load;
  logic                  start_load_unload;
  logic                  start_unload;
  logic                  start_first;
  logic                  start_next;
  logic                  start_any;
  logic                  take_settings;

  // group settings as the tiles take them
  assign tau_limited = (tau_shift > 4'd12) ? 4'd12 : tau_shift;
  assign sigma_floor = tau_limited + 4'd3;
  assign sigma_raised = (sigma_shift < sigma_floor) ? {1'b0, sigma_floor} : {1'b0, sigma_shift};
  assign sigma_limited = (sigma_raised > 5'd15) ? 4'd15 : sigma_raised[3:0];
  assign iterations_limited = (iterations == 4'd0) ? 4'd1 : iterations;
  assign margin_limited = (overlap_pairs == 3'd7) ? 3'd6 : overlap_pairs;

  // busy reads low for a few cycles after a start, until the tiles have registered it
  assign tiles_idle = (tile_busy == 4'd0) & (guard == '0);
  assign pass_end = &pass_cycle;

  // pass starts
  assign start_load = (state == IDLE) & tiles_idle & ~test_request & group_waiting;
  assign start_first = (state == LOADING) & tiles_idle;
  assign start_next = (state == ITERATING) & pass_end & (iterations_left != 4'd0);
  assign start_load_unload = (state == DRAINING) & tiles_idle & collect_idle & group_waiting & ~test_request;
  assign start_unload = (state == DRAINING) & tiles_idle & collect_idle & ~(group_waiting & ~test_request);
  assign start_any = start_load | start_first | start_next | start_load_unload | start_unload;
  assign take_settings = start_load | start_load_unload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      guard <= '0;
      pass_cycle <= 10'd0;
      iterations_left <= 4'd0;
      group_margin <= 3'd0;
      ctl_sigma_shift <= 4'd0;
      ctl_tau_shift <= 4'd0;
      ctl_start <= 1'b0;
      ctl_kind <= KIND_LOAD;
      ctl_first <= 1'b0;
    end else begin
      ctl_start <= start_any;
      if (start_any) begin
        guard <= GUARD_BITS'(BUSY_DELAY);
      end else if (guard != '0) begin
        guard <= guard - 1'b1;
      end
      if (start_first | start_next) begin
        pass_cycle <= 10'd0;
      end else begin
        pass_cycle <= pass_cycle + 10'd1;
      end

      // pass kind
      if (start_load) begin
        ctl_kind <= KIND_LOAD;
      end else if (start_first | start_next) begin
        ctl_kind <= KIND_ITER;
      end else if (start_load_unload) begin
        ctl_kind <= KIND_LOAD_UNLOAD;
      end else if (start_unload) begin
        ctl_kind <= KIND_UNLOAD;
      end
      if (start_any) begin
        ctl_first <= start_first;
      end

      // settings of the group in the tiles
      if (take_settings) begin
        ctl_sigma_shift <= sigma_limited;
        ctl_tau_shift <= tau_limited;
        iterations_left <= iterations_limited;
        group_margin <= margin_limited;
      end else if (start_first | start_next) begin
        iterations_left <= iterations_left - 4'd1;
      end

      case (state)
        IDLE: begin
          if (start_load) begin
            state <= LOADING;
          end else if (tiles_idle & test_request) begin
            state <= TESTING;
          end
        end
        LOADING: begin
          if (start_first) begin
            state <= ITERATING;
          end
        end
        ITERATING: begin
          if (pass_end & (iterations_left == 4'd0)) begin
            state <= DRAINING;
          end
        end
        DRAINING: begin
          if (start_load_unload) begin
            state <= LOADING;
          end else if (start_unload) begin
            state <= IDLE;
          end
        end
        TESTING: begin
          if (~test_request) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // distribution and collection start with the cycle before ctl_start, so that their first pair meets it at the tile port
  assign load_launch = take_settings;
  assign unload_launch = start_load_unload | start_unload;
  assign unload_margin = group_margin;

  assign test_grant = state == TESTING;
  assign halo_enable = (state == ITERATING) | (state == DRAINING);

endmodule
