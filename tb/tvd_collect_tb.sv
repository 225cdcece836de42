`timescale 1ns/1ps

module tvd_collect_tb #(
  parameter int TILE_COLS = 32
);

  localparam int TILE_ROWS = 1024 / TILE_COLS;
  localparam int GROUP_COLS = 2 * TILE_COLS;
  localparam int GROUP_ROWS = 2 * TILE_ROWS;
  localparam int ROW_PAIRS = TILE_COLS / 2;
  localparam int TILE_PAIRS = 512;
  localparam int READ_LATENCY = 4;
  localparam int OUTPUT_LATENCY = 6;
  localparam int MARGINS = 7;
  localparam int PATTERNS = 5;
  localparam int GROUP_LIMIT_CYCLES = 100000;
  localparam int MAX_ERRORS = 20;

  // run settings
  int unsigned seed = 1;
  int groups = 500;
  bit drop_beat = 1'b0;

  // clock
  logic clk = 1'b0;

  always #4.854 clk = ~clk;

  // design under test
  logic         rst_n = 1'b0;
  logic         unload_launch = 1'b0;
  logic [2:0]   unload_margin = '0;
  wire          idle;
  wire          ul_req_north;
  wire          ul_req_south;
  wire  [3:0]   ul_valid;
  wire  [127:0] ul_pairs;
  wire          out_valid;
  wire  [63:0]  out_data;
  wire          out_last;
  wire          out_user;
  wire          out_ready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  wire          m_axis_tlast;
  wire          m_axis_tuser;

  tvd_collect #(
    .TILE_COLS (TILE_COLS)
  ) u_collect (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .unload_launch  (unload_launch),
    .unload_margin  (unload_margin),
    .idle           (idle),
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
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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

  // cycle count and errors
  int unsigned cycle = 0;
  int errors = 0;
  string group_text = "before the first group";

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d, %s: %s", cycle, group_text, message);
  endfunction

  function automatic int unsigned step_random(inout int unsigned state);
    if (state == 0)
      state = 32'h1;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned pick(inout int unsigned state, input int unsigned low, input int unsigned high);
    return low + step_random(state) % (high - low + 1);
  endfunction

  // group contents, u of every pixel in group image coordinates
  logic [15:0] image [GROUP_ROWS][GROUP_COLS];

  // pair k of a tile is at quadrant row k / ROW_PAIRS, columns 2 (k mod ROW_PAIRS) and the next
  function automatic logic [31:0] pair_data(input int tile, input int pair);
    int row;
    int column;
    row = (tile / 2) * TILE_ROWS + (pair % TILE_PAIRS) / ROW_PAIRS;
    column = (tile % 2) * TILE_COLS + 2 * ((pair % TILE_PAIRS) % ROW_PAIRS);
    return {image[row][column+1], image[row][column]};
  endfunction

  // tile unload ports, the pass starting one cycle after the launch
  logic ctl_start = 1'b0;
  int   requests [4];

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      ctl_start <= 1'b0;
    else
      ctl_start <= unload_launch;

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    wire                    request = (tile < 2) ? ul_req_north : ul_req_south;
    int                     pair;
    int                     next_pair;
    logic [READ_LATENCY:1]  pipe_valid;
    logic [31:0]            pipe_data [READ_LATENCY:1];

    assign next_pair = ctl_start ? 0 : pair;
    assign ul_valid[tile] = pipe_valid[READ_LATENCY];
    assign ul_pairs[32*tile +: 32] = pipe_data[READ_LATENCY];

    // a pair leaves exactly READ_LATENCY cycles after its request, and the data bus carries the next pair when idle
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair <= TILE_PAIRS;
        pipe_valid <= '0;
      end else begin
        if (request && next_pair >= TILE_PAIRS)
          fail($sformatf("tile %0d: ul_req outside an unload pass", tile));
        pair <= next_pair + int'(request);
        pipe_valid <= {pipe_valid[READ_LATENCY-1:1], request};
        pipe_data[1] <= pair_data(tile, next_pair);
        for (int stage = 2; stage <= READ_LATENCY; stage++)
          pipe_data[stage] <= pipe_data[stage-1];
      end
    end

    always @(posedge clk)
      if (rst_n && request)
        requests[tile]++;

    // pauses between two reads of one pass, by the parity of the pair that follows
    logic previous_request;
    int   pauses_odd = 0;
    int   pauses_even = 0;
    int   pauses_last = 0;

    always @(posedge clk or negedge rst_n)
      if (!rst_n)
        previous_request <= 1'b0;
      else
        previous_request <= request;

    always @(posedge clk)
      if (rst_n && request && !previous_request && next_pair > 0 && next_pair < TILE_PAIRS) begin
        if (next_pair % 2 == 1)
          pauses_odd++;
        else
          pauses_even++;
        if (next_pair == TILE_PAIRS - 1)
          pauses_last++;
      end
  end

  // expected stream
  logic [65:0] expected [$];
  int          margin_groups [MARGINS];
  int          pattern_groups [PATTERNS];
  int          beats_checked = 0;
  int          beat_in_group = 0;

  task automatic expect_group(input int margin, input bit drop);
    int overlap;
    int beats;
    int dropped;
    logic [63:0] data;
    overlap = 2 * margin;
    beats = (GROUP_ROWS - 2 * overlap) * (GROUP_COLS - 2 * overlap) / 4;
    dropped = drop ? beats / 3 : -1;
    for (int row = overlap; row < GROUP_ROWS - overlap; row++)
      for (int column = overlap; column < GROUP_COLS - overlap; column += 4) begin
        for (int pixel = 0; pixel < 4; pixel++)
          data[16*pixel +: 16] = image[row][column+pixel];
        if (beats != dropped)
          expected.push_back({1'(row == overlap && column == overlap), 1'(beats == 1), data});
        beats--;
      end
  endtask

  // output port checks
  logic        held = 1'b0;
  logic [65:0] held_beat;

  always @(posedge clk) begin
    if (rst_n && held && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_beat))
      fail("m_axis beat changed or withdrawn before it was taken");
    held <= rst_n && m_axis_tvalid && !m_axis_tready;
    held_beat <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected beat %h (tuser %b, tlast %b)", m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end else begin
        logic [65:0] beat;
        beat = expected.pop_front();
        if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== beat)
          fail($sformatf("beat %0d of the group: read tuser %b tlast %b %h, expected tuser %b tlast %b %h",
                         beat_in_group, m_axis_tuser, m_axis_tlast, m_axis_tdata, beat[65], beat[64], beat[63:0]));
        beat_in_group = beat[64] ? 0 : beat_in_group + 1;
      end
      beats_checked++;
    end
  end

  // ready patterns, switched at each launch
  int          pattern = 0;
  int unsigned sink_random = 32'h9e37_79b9;
  int          ready_percent = 100;
  int          on_cycles = 1;
  int          off_cycles = 0;
  int          phase = 0;

  localparam string PATTERN_NAMES [PATTERNS] = '{"always ready", "random ready", "regular bursts", "varying bursts",
                                                  "long stalls"};

  function automatic string pattern_text(input int kind);
    case (kind)
      1: return $sformatf("%0d%% ready", ready_percent);
      2: return $sformatf("bursts of %0d on, %0d off", on_cycles, off_cycles);
      4: return $sformatf("stalls of %0d, bursts of %0d", off_cycles, on_cycles);
      default: return PATTERN_NAMES[kind];
    endcase
  endfunction

  task automatic choose_pattern(input int kind);
    pattern = kind;
    phase = 0;
    ready_percent = pick(sink_random, 5, 95);
    on_cycles = pick(sink_random, 1, 40);
    off_cycles = pick(sink_random, 1, 40);
    if (kind == 4) begin
      on_cycles = pick(sink_random, 30, 200);
      off_cycles = pick(sink_random, 100, 1000);
    end
  endtask

  always @(negedge clk) begin
    case (pattern)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= pick(sink_random, 0, 99) < ready_percent;
      default: begin
        if (pattern == 3 && pick(sink_random, 0, 99) < 3) begin
          on_cycles = pick(sink_random, 1, 40);
          off_cycles = pick(sink_random, 1, 40);
        end
        m_axis_tready <= phase < on_cycles;
        phase = (phase + 1) % (on_cycles + off_cycles);
      end
    endcase
  end

  // request timing, and the span from the launch to the last beat handed to tvd_axis_out
  int first_request = -1;
  int last_request = -1;
  int request_cycles = 0;
  int first_valid = -1;
  int launch_cycle = 0;
  int launches [$];
  bit launches_steady [$];
  int steady_cycles_min = 1 << 30;
  int steady_cycles_max = 0;
  int cycles_max = 0;
  bit steady = 1'b0;

  always @(posedge clk) begin
    if (rst_n && (ul_req_north || ul_req_south)) begin
      if (first_request < 0)
        first_request = cycle;
      last_request = cycle;
      request_cycles++;
    end
    if (rst_n && m_axis_tvalid && m_axis_tuser && first_valid < 0)
      first_valid = cycle;
    if (rst_n && out_valid && out_ready && out_last && launches.size() != 0) begin
      int span;
      span = cycle - launches.pop_front();
      cycles_max = span > cycles_max ? span : cycles_max;
      if (launches_steady.pop_front()) begin
        steady_cycles_min = span < steady_cycles_min ? span : steady_cycles_min;
        steady_cycles_max = span > steady_cycles_max ? span : steady_cycles_max;
      end
    end
  end

  // group sequence
  int unsigned test_random = 32'h1234_5678;
  int          total_beats = 0;
  int          groups_run = 0;
  int          group_margin = 0;

  task automatic wait_idle();
    int waited;
    waited = 0;
    while ((!idle || ul_valid != '0 || g_tile[0].pipe_valid != '0 || g_tile[2].pipe_valid != '0)
           && waited <= GROUP_LIMIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (waited > GROUP_LIMIT_CYCLES)
      fail($sformatf("collect not idle %0d cycles after the launch", GROUP_LIMIT_CYCLES));
  endtask

  // each tile read every pair once, and without stalls the reads run one a cycle from the pass start
  task automatic close_group();
    for (int tile = 0; tile < 4; tile++)
      if (requests[tile] != TILE_PAIRS)
        fail($sformatf("tile %0d read %0d pairs, not %0d", tile, requests[tile], TILE_PAIRS));
    if (steady && (first_request != launch_cycle + 1 || request_cycles != 2 * TILE_PAIRS
                   || last_request != first_request + 2 * TILE_PAIRS - 1))
      fail($sformatf("reads in %0d cycles from %0d to %0d, not %0d cycles from the pass start in %0d",
                     request_cycles, first_request, last_request, 2 * TILE_PAIRS, launch_cycle + 1));
    if (steady && group_margin == 0 && first_valid != first_request + 1 + OUTPUT_LATENCY)
      fail($sformatf("first beat valid %0d cycles after the read of its second pair, not %0d",
                     first_valid - first_request - 1, OUTPUT_LATENCY));
  endtask

  // a while loop, because verilator unrolls a constant one into 4,096 copies and takes half a minute to build it
  task automatic fill_image();
    int pixel;
    pixel = 0;
    while (pixel < GROUP_ROWS * GROUP_COLS) begin
      image[pixel / GROUP_COLS][pixel % GROUP_COLS] = 16'(step_random(test_random));
      pixel++;
    end
  endtask

  task automatic run_group(input int number);
    int kind;

    // launch as the sequencer does, with collect idle and every tile's last pair returned
    wait_idle();
    if (number > 0)
      close_group();

    group_margin = number % MARGINS;
    groups_run++;
    kind = pick(test_random, 0, PATTERNS - 1);
    fill_image();
    if (pick(test_random, 0, 3) == 0)
      repeat (pick(test_random, 1, 30)) @(negedge clk);

    choose_pattern(kind);
    steady = kind == 0;
    group_text = $sformatf("group %0d (overlap %0d, %s)", number, 2 * group_margin, pattern_text(kind));
    expect_group(group_margin, drop_beat && number == 0);
    margin_groups[group_margin]++;
    pattern_groups[kind]++;
    total_beats += (GROUP_ROWS - 4 * group_margin) * (GROUP_COLS - 4 * group_margin) / 4;
    for (int tile = 0; tile < 4; tile++)
      requests[tile] = 0;
    first_request = -1;
    last_request = -1;
    request_cycles = 0;
    first_valid = -1;
    launch_cycle = cycle;
    launches.push_back(cycle);
    launches_steady.push_back(steady);

    unload_launch = 1'b1;
    unload_margin = 3'(group_margin);
    @(negedge clk);
    unload_launch = 1'b0;
    unload_margin = 3'(pick(test_random, 0, 7));
    if (idle)
      fail("collect idle in the cycle after the launch");
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("groups=%d", groups));
    drop_beat = $test$plusargs("drop_beat");
    test_random = test_random ^ (seed * 32'h0100_0193);
    sink_random = sink_random ^ (seed * 32'h0100_0193);

    // reset
    repeat (4) @(negedge clk);
    if (m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid not 0 during reset");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (idle !== 1'b1)
      fail("collect not idle after reset");

    for (int number = 0; number < groups && errors < MAX_ERRORS; number++)
      run_group(number);
    wait_idle();
    close_group();

    // the last beats leave, and nothing follows them
    repeat (50) @(negedge clk);
    group_text = "after the last group";
    if (expected.size() != 0)
      fail($sformatf("%0d beats missing at the end", expected.size()));

    $display("seed %0d, TILE_COLS %0d: %0d groups, %0d beats checked (%0d expected), %0d cycles",
             seed, TILE_COLS, groups_run, beats_checked, total_beats, cycle);
    for (int margin = 0; margin < MARGINS; margin++)
      $display("overlap %2d: %0d groups", 2 * margin, margin_groups[margin]);
    for (int kind = 0; kind < PATTERNS; kind++)
      $display("%-14s: %0d groups", PATTERN_NAMES[kind], pattern_groups[kind]);
    $display("FIGURE groups %0d", groups_run);
    $display("FIGURE beats %0d", beats_checked);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE pauses_before_odd_pair %0d", g_tile[0].pauses_odd + g_tile[2].pauses_odd);
    $display("FIGURE pauses_before_even_pair %0d", g_tile[0].pauses_even + g_tile[2].pauses_even);
    $display("FIGURE pauses_before_last_pair_north %0d", g_tile[0].pauses_last);
    $display("FIGURE pauses_before_last_pair_south %0d", g_tile[2].pauses_last);
    $display("FIGURE steady_unload_cycles_min %0d", steady_cycles_min);
    $display("FIGURE steady_unload_cycles_max %0d", steady_cycles_max);
    $display("FIGURE unload_cycles_max %0d", cycles_max);
    if (beats_checked != total_beats)
      fail($sformatf("%0d beats checked, %0d expected", beats_checked, total_beats));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
