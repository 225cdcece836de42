module tvd_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic [27:0] mbist_status,
  output logic        mbist_request,
  output logic        mbist_inject
);

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h2007_0001;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_next;
  logic [1:0]  control;
  logic        select_idcode;
  logic        select_control;
  logic        select_status;
  logic        ir_shift_enable;
  logic        instruction_enable;
  logic        dr_enable;
  logic        control_enable;
  logic        ir_shift_clk;
  logic        instruction_clk;
  logic        dr_clk;
  logic        control_clk;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  assign ir_shift_enable = (state == CAPTURE_IR) | (state == SHIFT_IR);
  assign instruction_enable = (state == UPDATE_IR) | (state == TEST_LOGIC_RESET);

  tvd_clock_gate u_gate_ir_shift (
    .CLK  (tck),
    .GATE (ir_shift_enable),
    .SCE  (scan_en),
    .GCLK (ir_shift_clk)
  );

  tvd_clock_gate u_gate_instruction (
    .CLK  (tck),
    .GATE (instruction_enable),
    .SCE  (scan_en),
    .GCLK (instruction_clk)
  );

  always_ff @(posedge ir_shift_clk or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end else begin
      ir_shift <= IR_CAPTURE;
    end
  end

  always_ff @(posedge instruction_clk or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end else begin
      instruction <= INSTRUCTION_IDCODE;
    end
  end

  // data registers share one shift register, whose length follows the instruction
  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_control = instruction == INSTRUCTION_MBIST_CTRL;
  assign select_status = instruction == INSTRUCTION_MBIST_STATUS;

  always_comb begin
    if (select_idcode) begin
      dr_capture = IDCODE;
    end else if (select_status) begin
      dr_capture = {4'd0, mbist_status};
    end else if (select_control) begin
      dr_capture = {30'd0, control};
    end else begin
      dr_capture = 32'd0;
    end
  end

  always_comb begin
    dr_next = {tdi, dr_shift[31:1]};
    if (select_status) begin
      dr_next[27] = tdi;
    end else if (select_control) begin
      dr_next[1] = tdi;
    end else if (~select_idcode) begin
      dr_next[0] = tdi;
    end
  end

  assign dr_enable = (state == CAPTURE_DR) | (state == SHIFT_DR);

  tvd_clock_gate u_gate_dr (
    .CLK  (tck),
    .GATE (dr_enable),
    .SCE  (scan_en),
    .GCLK (dr_clk)
  );

  always_ff @(posedge dr_clk or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_next;
    end else begin
      dr_shift <= dr_capture;
    end
  end

  // mbist control, cleared in test-logic-reset
  assign control_enable = ((state == UPDATE_DR) & select_control) | (state == TEST_LOGIC_RESET);

  tvd_clock_gate u_gate_control (
    .CLK  (tck),
    .GATE (control_enable),
    .SCE  (scan_en),
    .GCLK (control_clk)
  );

  always_ff @(posedge control_clk or negedge trst_n) begin
    if (!trst_n) begin
      control <= 2'd0;
    end else if (state == UPDATE_DR) begin
      control <= dr_shift[1:0];
    end else begin
      control <= 2'd0;
    end
  end

  assign mbist_request = control[0];
  assign mbist_inject = control[1];

  // tdo launches on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
