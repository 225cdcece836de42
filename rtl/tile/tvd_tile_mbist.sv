module tvd_tile_mbist (
  input  logic        clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        bist_start,
  input  logic        bist_inject,
  output logic        bist_done,
  output logic [5:0]  bist_fail,
  output logic        clock_enable,
  output logic        block,
  output logic        sram_bist_en,
  output logic        sram_men,
  output logic        sram_wen,
  output logic [9:0]  sram_a_addr,
  output logic [9:0]  sram_b_addr,
  output logic        sram_data,
  input  logic [31:0] u_a_read,
  input  logic [31:0] u_b_read,
  input  logic [31:0] p_a_read,
  input  logic [31:0] p_b_read,
  input  logic [31:0] f_a_read,
  input  logic [31:0] f_b_read
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] OPEN = 3'd1;
  localparam logic [2:0] ENTER = 3'd2;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] FLUSH = 3'd4;
  localparam logic [2:0] CLOSE = 3'd5;
  localparam logic [2:0] DONE = 3'd6;

  logic        start_q;
  logic        inject_q;
  logic [2:0]  state;
  logic        inject_run;
  logic        half;
  logic [2:0]  element;
  logic        write_step;
  logic [8:0]  index;
  logic        two_steps;
  logic        is_write;
  logic        expect_value;
  logic        descending;
  logic [8:0]  row;
  logic [2:1]  read_pipe;
  logic [2:1]  expect_pipe;
  logic [31:0] expect_word;
  logic [5:0]  mismatch;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      inject_q <= 1'b0;
    end else begin
      start_q <= bist_start;
      inject_q <= bist_inject;
    end
  end

  // the clock also runs in reset, so that a reset held from time zero clears the sequence in a
  // two-state simulation
  assign clock_enable = start_q | (state != IDLE) | ~rst_n;
  assign block = state != IDLE;

  // march c- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0) runs over one half of the words
  // on port a and the other half on port b, then again with the halves swapped. The two ports
  // therefore never meet on one word, which the macro does not arbitrate.
  assign two_steps = (element != 3'd0) & (element != 3'd5);
  assign is_write = (element == 3'd0) | (two_steps & write_step);
  assign expect_value = (element == 3'd2) | (element == 3'd4);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign row = descending ? ~index : index;

  assign sram_bist_en = (state == ENTER) | (state == RUN) | (state == FLUSH);
  assign sram_men = state == RUN;
  assign sram_wen = is_write;
  assign sram_data = element[0];
  assign sram_a_addr = {half, row};
  assign sram_b_addr = {~half, row};

  // sequence, with all enables low in the cycles around each change of bist_en
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      inject_run <= 1'b0;
      half <= 1'b0;
      element <= 3'd0;
      write_step <= 1'b0;
      index <= 9'd0;
      bist_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_q) begin
            state <= OPEN;
            inject_run <= inject_q;
          end
        end
        OPEN: begin
          state <= ENTER;
        end
        ENTER: begin
          state <= RUN;
        end
        RUN: begin
          if (two_steps & ~write_step) begin
            write_step <= 1'b1;
          end else begin
            write_step <= 1'b0;
            index <= index + 9'd1;
            if (&index) begin
              if (element == 3'd5) begin
                element <= 3'd0;
                half <= ~half;
                if (half) begin
                  state <= FLUSH;
                end
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end
        FLUSH: begin
          state <= CLOSE;
        end
        CLOSE: begin
          state <= DONE;
          bist_done <= 1'b1;
        end
        // done, held until the request falls
        default: begin
          if (!start_q) begin
            state <= IDLE;
            bist_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // compare two cycles after each read, when the data sits in the capture registers
  assign expect_word = {32{expect_pipe[2]}};
  assign mismatch[0] = u_a_read != (expect_word ^ {32{inject_run}});
  assign mismatch[1] = u_b_read != expect_word;
  assign mismatch[2] = p_a_read != expect_word;
  assign mismatch[3] = p_b_read != expect_word;
  assign mismatch[4] = f_a_read != expect_word;
  assign mismatch[5] = f_b_read != expect_word;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 2'b00;
      expect_pipe <= 2'b00;
      bist_fail <= 6'd0;
    end else begin
      read_pipe <= {read_pipe[1], sram_men & ~is_write};
      expect_pipe <= {expect_pipe[1], expect_value};
      if (state == OPEN) begin
        bist_fail <= 6'd0;
      end else if (read_pipe[2]) begin
        bist_fail <= bist_fail | mismatch;
      end
    end
  end

endmodule
