module tvd_top #(
  // must equal the default in tvd_tile, which is hardened with its own value and takes no override
  parameter int TILE_COLS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // tile signals are packed in the order NW, NE, SW, SE
  logic         core_rst_n;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_last;
  logic         beat_user;
  logic         beat_ready;
  logic         pix_valid;
  logic [63:0]  pix_data;
  logic         pix_ready;
  logic [495:0] weight_nodes;
  logic [3:0]   sigma_shift;
  logic [3:0]   tau_shift;
  logic [3:0]   iterations;
  logic [2:0]   overlap_pairs;
  logic         framing_error;
  logic         address_error;
  logic         group_waiting;
  logic         buffer_busy;
  logic         weight_busy;
  logic         pair_valid;
  logic         pair_south;
  logic         pair_last;
  logic         pair_ready;
  logic         load_active;
  logic         group_end;
  logic [31:0]  west_pair;
  logic [31:0]  east_pair;
  logic         ld_valid_north;
  logic         ld_valid_south;
  logic [127:0] ld_words;
  logic         ctl_start;
  logic [1:0]   ctl_kind;
  logic         ctl_first;
  logic [3:0]   ctl_sigma_shift;
  logic [3:0]   ctl_tau_shift;
  logic [3:0]   tile_busy;
  logic         load_launch;
  logic         unload_launch;
  logic [2:0]   unload_margin;
  logic         collect_idle;
  logic         halo_enable;
  logic [127:0] halo_x_out;
  logic [127:0] halo_y_out;
  logic [127:0] halo_x_in;
  logic [127:0] halo_y_in;
  logic         ul_req_north;
  logic         ul_req_south;
  logic [3:0]   ul_valid;
  logic [127:0] ul_pairs;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         out_last;
  logic         out_user;
  logic         out_ready;
  logic         mbist_request;
  logic         mbist_inject;
  logic [27:0]  mbist_status;
  logic         test_request;
  logic         test_grant;
  logic         bist_start;
  logic         bist_inject;
  logic [3:0]   bist_done;
  logic [23:0]  bist_fail;

  // top chains are stitched by the flow
  assign scan_out[19:16] = 4'd0;

  tvd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // input stream
  tvd_axis_in u_axis_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .test_pending  (test_request),
    .load_launch   (load_launch),
    .out_valid     (beat_valid),
    .out_data      (beat_data),
    .out_last      (beat_last),
    .out_user      (beat_user),
    .out_ready     (beat_ready)
  );

  tvd_cfg_decoder u_cfg_decoder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (beat_valid),
    .in_data        (beat_data),
    .in_last        (beat_last),
    .in_user        (beat_user),
    .in_ready       (beat_ready),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_ready      (pix_ready),
    .load_path_busy (buffer_busy | weight_busy),
    .weight_nodes   (weight_nodes),
    .sigma_shift    (sigma_shift),
    .tau_shift      (tau_shift),
    .iterations     (iterations),
    .overlap_pairs  (overlap_pairs),
    .framing_error  (framing_error),
    .address_error  (address_error)
  );

  tvd_distribute #(
    .TILE_COLS (TILE_COLS)
  ) u_distribute (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready),
    .load_launch   (load_launch),
    .group_waiting (group_waiting),
    .buffer_busy   (buffer_busy),
    .pair_valid    (pair_valid),
    .pair_south    (pair_south),
    .pair_last     (pair_last),
    .west_pair     (west_pair),
    .east_pair     (east_pair),
    .pair_ready    (pair_ready),
    .load_active   (load_active),
    .group_end     (group_end)
  );

  tvd_weight u_weight (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (pair_valid),
    .in_south        (pair_south),
    .in_last         (pair_last),
    .in_pixels       ({east_pair, west_pair}),
    .in_ready        (pair_ready),
    .weight_nodes    (weight_nodes),
    .out_enable      (load_active),
    .out_valid_north (ld_valid_north),
    .out_valid_south (ld_valid_south),
    .out_group_end   (group_end),
    .out_words       (ld_words),
    .busy            (weight_busy)
  );

  // passes
  tvd_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .group_waiting   (group_waiting),
    .sigma_shift     (sigma_shift),
    .tau_shift       (tau_shift),
    .iterations      (iterations),
    .overlap_pairs   (overlap_pairs),
    .tile_busy       (tile_busy),
    .collect_idle    (collect_idle),
    .test_request    (test_request),
    .test_grant      (test_grant),
    .ctl_start       (ctl_start),
    .ctl_kind        (ctl_kind),
    .ctl_first       (ctl_first),
    .ctl_sigma_shift (ctl_sigma_shift),
    .ctl_tau_shift   (ctl_tau_shift),
    .load_launch     (load_launch),
    .unload_launch   (unload_launch),
    .unload_margin   (unload_margin),
    .halo_enable     (halo_enable)
  );

  tvd_halo u_halo (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (halo_enable),
    .x_out   (halo_x_out),
    .y_out   (halo_y_out),
    .x_in    (halo_x_in),
    .y_in    (halo_y_in)
  );

  // output stream
  tvd_collect #(
    .TILE_COLS (TILE_COLS)
  ) u_collect (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .unload_launch  (unload_launch),
    .unload_margin  (unload_margin),
    .idle           (collect_idle),
    .ul_req_north   (ul_req_north),
    .ul_req_south   (ul_req_south),
    .ul_valid       (ul_valid),
    .ul_pairs       (ul_pairs),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_user       (out_user),
    .out_ready      (out_ready)
  );

  tvd_axis_out u_axis_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (out_valid),
    .in_data       (out_data),
    .in_last       (out_last),
    .in_user       (out_user),
    .in_ready      (out_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // test access
  tvd_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .mbist_status  (mbist_status),
    .mbist_request (mbist_request),
    .mbist_inject  (mbist_inject)
  );

  tvd_mbist_ctrl u_mbist_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tck           (tck),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .request_tck   (mbist_request),
    .inject_tck    (mbist_inject),
    .test_request  (test_request),
    .test_grant    (test_grant),
    .framing_error (framing_error),
    .address_error (address_error),
    .bist_start    (bist_start),
    .bist_inject   (bist_inject),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .status_tck    (mbist_status)
  );

  // tile engines
  tvd_tile u_tile_nw (
    .clk             (clk),
    .rst_n           (rst_n),
    .mirror_x        (1'b1),
    .mirror_y        (1'b1),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .ctl_start       (ctl_start),
    .ctl_kind        (ctl_kind),
    .ctl_first       (ctl_first),
    .ctl_sigma_shift (ctl_sigma_shift),
    .ctl_tau_shift   (ctl_tau_shift),
    .ctl_busy        (tile_busy[0]),
    .ld_valid        (ld_valid_north),
    .ld_data_a       (ld_words[31:0]),
    .ld_data_b       (ld_words[63:32]),
    .ul_req          (ul_req_north),
    .ul_valid        (ul_valid[0]),
    .ul_data_a       (ul_pairs[15:0]),
    .ul_data_b       (ul_pairs[31:16]),
    .halo_x_out      (halo_x_out[31:0]),
    .halo_x_in       (halo_x_in[31:0]),
    .halo_y_out      (halo_y_out[31:0]),
    .halo_y_in       (halo_y_in[31:0]),
    .bist_start      (bist_start),
    .bist_inject     (bist_inject),
    .bist_done       (bist_done[0]),
    .bist_fail       (bist_fail[5:0])
  );

  tvd_tile u_tile_ne (
    .clk             (clk),
    .rst_n           (rst_n),
    .mirror_x        (1'b0),
    .mirror_y        (1'b1),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .ctl_start       (ctl_start),
    .ctl_kind        (ctl_kind),
    .ctl_first       (ctl_first),
    .ctl_sigma_shift (ctl_sigma_shift),
    .ctl_tau_shift   (ctl_tau_shift),
    .ctl_busy        (tile_busy[1]),
    .ld_valid        (ld_valid_north),
    .ld_data_a       (ld_words[95:64]),
    .ld_data_b       (ld_words[127:96]),
    .ul_req          (ul_req_north),
    .ul_valid        (ul_valid[1]),
    .ul_data_a       (ul_pairs[47:32]),
    .ul_data_b       (ul_pairs[63:48]),
    .halo_x_out      (halo_x_out[63:32]),
    .halo_x_in       (halo_x_in[63:32]),
    .halo_y_out      (halo_y_out[63:32]),
    .halo_y_in       (halo_y_in[63:32]),
    .bist_start      (bist_start),
    .bist_inject     (bist_inject),
    .bist_done       (bist_done[1]),
    .bist_fail       (bist_fail[11:6])
  );

  tvd_tile u_tile_sw (
    .clk             (clk),
    .rst_n           (rst_n),
    .mirror_x        (1'b1),
    .mirror_y        (1'b0),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .ctl_start       (ctl_start),
    .ctl_kind        (ctl_kind),
    .ctl_first       (ctl_first),
    .ctl_sigma_shift (ctl_sigma_shift),
    .ctl_tau_shift   (ctl_tau_shift),
    .ctl_busy        (tile_busy[2]),
    .ld_valid        (ld_valid_south),
    .ld_data_a       (ld_words[31:0]),
    .ld_data_b       (ld_words[63:32]),
    .ul_req          (ul_req_south),
    .ul_valid        (ul_valid[2]),
    .ul_data_a       (ul_pairs[79:64]),
    .ul_data_b       (ul_pairs[95:80]),
    .halo_x_out      (halo_x_out[95:64]),
    .halo_x_in       (halo_x_in[95:64]),
    .halo_y_out      (halo_y_out[95:64]),
    .halo_y_in       (halo_y_in[95:64]),
    .bist_start      (bist_start),
    .bist_inject     (bist_inject),
    .bist_done       (bist_done[2]),
    .bist_fail       (bist_fail[17:12])
  );

  tvd_tile u_tile_se (
    .clk             (clk),
    .rst_n           (rst_n),
    .mirror_x        (1'b0),
    .mirror_y        (1'b0),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .ctl_start       (ctl_start),
    .ctl_kind        (ctl_kind),
    .ctl_first       (ctl_first),
    .ctl_sigma_shift (ctl_sigma_shift),
    .ctl_tau_shift   (ctl_tau_shift),
    .ctl_busy        (tile_busy[3]),
    .ld_valid        (ld_valid_south),
    .ld_data_a       (ld_words[95:64]),
    .ld_data_b       (ld_words[127:96]),
    .ul_req          (ul_req_south),
    .ul_valid        (ul_valid[3]),
    .ul_data_a       (ul_pairs[111:96]),
    .ul_data_b       (ul_pairs[127:112]),
    .halo_x_out      (halo_x_out[127:96]),
    .halo_x_in       (halo_x_in[127:96]),
    .halo_y_out      (halo_y_out[127:96]),
    .halo_y_in       (halo_y_in[127:96]),
    .bist_start      (bist_start),
    .bist_inject     (bist_inject),
    .bist_done       (bist_done[3]),
    .bist_fail       (bist_fail[23:18])
  );

endmodule
