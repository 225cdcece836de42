module tvd_cfg_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  input  logic         in_last,
  input  logic         in_user,
  output logic         in_ready,
  output logic         pix_valid,
  output logic [63:0]  pix_data,
  input  logic         pix_ready,
  input  logic         load_path_busy,
  output logic [495:0] weight_nodes,
  output logic [3:0]   sigma_shift,
  output logic [3:0]   tau_shift,
  output logic [3:0]   iterations,
  output logic [2:0]   overlap_pairs,
  output logic         framing_error,
  output logic         address_error
);

  localparam int NODES = 31;
  localparam logic [7:0] ADDRESS_SIGMA_SHIFT = 8'h20;
  localparam logic [7:0] ADDRESS_TAU_SHIFT = 8'h21;
  localparam logic [7:0] ADDRESS_ITERATIONS = 8'h22;
  localparam logic [7:0] ADDRESS_OVERLAP = 8'h23;

  typedef enum logic [2:0] {
    BOUNDARY,
    CONFIG,
    PIXELS,
    PAD,
    DROP
  } state_t;

  state_t      state;
  logic [9:0]  beat_count;
  logic        last_beat;
  logic        config_beat;
  logic        pixel_beat;
  logic        padding;
  logic        take;
  logic        cfg_write;
  logic        short_group;
  logic        long_group;
  logic [7:0]  address;
  logic [15:0] write_data;
  logic        settings_write;
  logic        settings_clk;
  logic        known_address;

  // beat kinds
  assign last_beat = &beat_count;
  assign padding = state == PAD;
  assign config_beat = (state == CONFIG) | ((state == BOUNDARY) & in_user);
  assign pixel_beat = (state == PIXELS) | ((state == BOUNDARY) & ~in_user);

  // configuration waits until the load path is empty, so a group never sees a table change
  assign in_ready = (config_beat & ~load_path_busy) | (pixel_beat & pix_ready) | (state == DROP);
  assign take = in_valid & in_ready;
  assign pix_valid = (pixel_beat & in_valid) | padding;
  assign pix_data = padding ? 64'd0 : in_data;

  assign short_group = take & pixel_beat & in_last & ~last_beat;
  assign long_group = take & pixel_beat & ~in_last & last_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BOUNDARY;
      beat_count <= 10'd0;
      framing_error <= 1'b0;
    end else begin
      if (pix_valid & pix_ready) begin
        beat_count <= beat_count + 10'd1;
      end
      if (short_group | long_group) begin
        framing_error <= 1'b1;
      end
      case (state)
        BOUNDARY: begin
          if (take & in_user & ~in_last) begin
            state <= CONFIG;
          end else if (short_group) begin
            state <= PAD;
          end else if (take & ~in_user) begin
            state <= PIXELS;
          end
        end
        CONFIG: begin
          if (take & in_last) begin
            state <= BOUNDARY;
          end
        end
        PIXELS: begin
          if (long_group) begin
            state <= DROP;
          end else if (short_group) begin
            state <= PAD;
          end else if (take & last_beat) begin
            state <= BOUNDARY;
          end
        end
        PAD: begin
          if (pix_ready & last_beat) begin
            state <= BOUNDARY;
          end
        end
        DROP: begin
          if (in_valid & in_last) begin
            state <= BOUNDARY;
          end
        end
        default: begin
          state <= BOUNDARY;
        end
      endcase
    end
  end

  // register writes, with every gate open in reset so that a reset held from time zero also loads the reset values in a two-state simulation
  assign cfg_write = take & config_beat;
  assign address = in_data[7:0];
  assign write_data = in_data[47:32];

  // writes that reach no register
  assign known_address = (address < 8'(NODES)) | (address[7:2] == 6'b001000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_error <= 1'b0;
    end else if (cfg_write & ~known_address) begin
      address_error <= 1'b1;
    end
  end

  for (genvar j = 0; j < NODES; j++) begin : g_node
    logic        node_write;
    logic        node_clk;
    logic [15:0] node;

    assign node_write = (cfg_write & (address == 8'(j))) | ~rst_n;

    tvd_clock_gate u_gate (
      .CLK  (clk),
      .GATE (node_write),
      .SCE  (scan_en),
      .GCLK (node_clk)
    );

    always_ff @(posedge node_clk or negedge rst_n) begin
      if (!rst_n) begin
        node <= 16'h1000;
      end else begin
        node <= write_data;
      end
    end

    assign weight_nodes[16*j +: 16] = node;
  end

  assign settings_write = (cfg_write & (address[7:2] == 6'b001000)) | ~rst_n;

  tvd_clock_gate u_gate_settings (
    .CLK  (clk),
    .GATE (settings_write),
    .SCE  (scan_en),
    .GCLK (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      sigma_shift <= 4'd10;
      tau_shift <= 4'd6;
      iterations <= 4'd8;
      overlap_pairs <= 3'd4;
    end else begin
      if (address == ADDRESS_SIGMA_SHIFT) begin
        sigma_shift <= write_data[3:0];
      end
      if (address == ADDRESS_TAU_SHIFT) begin
        tau_shift <= write_data[3:0];
      end
      if (address == ADDRESS_ITERATIONS) begin
        iterations <= write_data[3:0];
      end
      if (address == ADDRESS_OVERLAP) begin
        overlap_pairs <= write_data[3:1];
      end
    end
  end

endmodule
