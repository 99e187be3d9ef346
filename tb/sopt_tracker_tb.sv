module sopt_tracker_tb #(
  parameter int MEAS_LANES = 4
);
  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS AND FORMATS
  localparam int LANE_DEPTH = 1 << 18;
  localparam int COEF_DEPTH = 1 << 14;
  localparam int TABLE_DEPTH = 1024;
  localparam int BLOCK_SYMBOLS = 512;
  localparam int BLOCK_CYCLE_LIMIT = 4250;
  localparam int STEP_CYCLE_LIMIT = 264;
  localparam int START_SPACING_CYCLES = 4302;
  localparam int START_SPREAD_CYCLES = 210;
  localparam int CORE_RESET_MIN_CYCLES = 32;
  localparam real CORE_RESET_MIN_APB_NS = 30.0;
  localparam int APB_RESET_MIN_CYCLES = 4;
  localparam real APB_PERIOD = 10.0;
  localparam int APB_TIMEOUT_CYCLES = 2000;
  localparam int POLL_LIMIT = 400;
  localparam int RESET_SETTLE_EDGES = 5;
  localparam int QUIET_CYCLES = 1000;
  localparam int UPDATE_CYCLE_LIMIT = 60;
  localparam real LANE_WINDOW_NS = 0.3;
  localparam real LANE_JITTER_NS = 0.003;
  localparam int OVERFLOW_BURSTS = 40;
  localparam int OVERFLOW_BURST_SYMBOLS = 12;
  localparam int OVERFLOW_GAP_CYCLES = 12;
  localparam int OVERFLOW_QUIET_CYCLES = 40;
  localparam int OVERFLOW_ROUNDS = 8;
  localparam int OVERFLOW_LINES = 4096;
  localparam int COEF_GAP_LIMIT_CYCLES = 3 * START_SPACING_CYCLES;
  localparam int PROBE_OFF = -1;
  localparam int PROBE_QUIET = -2;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_R = 12'h00C;
  localparam logic [11:0] ADDR_Q = 12'h040;
  localparam logic [11:0] ADDR_X0 = 12'h0C0;
  localparam logic [11:0] ADDR_P0 = 12'h140;
  localparam logic [11:0] ADDR_ENGINE_STATUS = 12'h200;
  localparam logic [11:0] ADDR_PASS_COUNT = 12'h204;
  localparam logic [11:0] ADDR_COEF_COUNT = 12'h208;
  localparam logic [11:0] ADDR_SKIP_COUNT = 12'h20C;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h210;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h220;
  localparam logic [11:0] ADDR_UPDATE_MAX_CYCLES = 12'h238;
  localparam logic [31:0] ID_VALUE = 32'h534F5054;
  localparam logic [31:0] R_DEFAULT = 32'd256;

  // DUT PINS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [95:0] coef_data;
  logic [3:0] coef_index;
  logic coef_valid;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // RUN SETTINGS
  string test_name = "workload";
  string case_dir = "";
  int seed = 1;
  real period = 0.952;
  real half_period = 0.476;
  real apb_phase = 0.0;
  real bus_period = APB_PERIOD;
  real bus_drive = APB_PERIOD / 10.0;
  realtime bus_edge_time = 0.0;
  real watchdog_ns = 0.0;
  logic clocks_ready = 1'b0;

  // CASE FILES
  logic [39:0] lane_lines [4][LANE_DEPTH];
  logic [39:0] lane_buffer [LANE_DEPTH];
  logic [103:0] coef_lines [COEF_DEPTH];
  logic [47:0] config_lines [TABLE_DEPTH];
  logic [47:0] reg_lines [TABLE_DEPTH];
  int lane_count [4] = '{0, 0, 0, 0};
  int coef_count = 0;
  int config_count = 0;
  int reg_count = 0;

  // LANE PLAYBACK
  logic [3:0] lane_clock_on = 4'hF;
  logic [3:0] lane_play = 4'h0;
  logic [3:0] lane_hold_start = 4'h0;
  logic [3:0] lane_stop = 4'h0;
  int lane_ptr [4] = '{0, 0, 0, 0};
  int lane_end [4] = '{0, 0, 0, 0};
  int lane_idle [4] = '{0, 0, 0, 0};
  int stop_tail = 8;
  real lane_phase [4] = '{0.0, 0.0, 0.0, 0.0};
  logic [3:0] lane_jitter = 4'h0;
  real lane_cycle [4] = '{0.0, 0.0, 0.0, 0.0};   // length of the jittered cycle in progress
  realtime core_release = -1.0;    // end of the planned core reset, for the lane probe

  // BLOCKS SEEN AT THE PINS
  int block_fill [16];
  int blocks_done [16];
  int blocks_cut [16];
  int starts_closed [16];         // start markers with no block open at the pins
  longint sc0_end_cycle = -1;

  // COEFFICIENT CHECKER
  longint core_cycle = 0;
  int core_reset_edges = 0;
  logic core_reset_seen = 1'b0;
  logic coef_forbidden = 1'b1;
  logic coef_unchecked = 1'b0;
  logic traffic_checks = 1'b0;
  logic index_only = 1'b0;
  int expected_index [$];
  int coef_ptr = 0;
  int coef_writes = 0;
  int sc_writes [16];
  int previous_index = -1;
  longint previous_cycle = 0;
  longint pass_reference = -1;
  int block_cycles_max = -1;
  int step_cycles_max = 0;

  // APB MONITOR
  int apb_reset_edges = 0;
  int apb_last_cycles = 0;

  // SETS OF BLOCKS
  localparam int SET_LIMIT = 16;
  localparam int SYMBOL_PS = (MEAS_LANES == 1) ? 20000 : 8000;
  localparam int SET_STEP_LIMIT = 512 / MEAS_LANES + 136;                // 264 with four lanes
  localparam int SET_BLOCK_LIMIT = 16 * SET_STEP_LIMIT + 26;            // 4,250 with four lanes
  localparam int TAKE_MIN_CYCLES = BLOCK_SYMBOLS / MEAS_LANES;   // a read of one block
  localparam int MISS_PRINT_LIMIT = 60;
  real set_period_ns = 0.0;
  int set_first_line [SET_LIMIT][4];
  int set_last_line [SET_LIMIT][4];
  int set_count = 0;
  int set_fill [16];
  int set_starts = 0;
  realtime set_start_time = 0.0;
  longint set_start_cycle = -1;
  logic [15:0] arrival_mask = '0;
  int arrivals = 0;

  // PASS MONITOR
  typedef struct {
    longint done;
    longint taken;
    logic excused;                // taken by a pass that may skip the stopped lane
  } block_record_t;

  logic pass_monitor = 1'b0;
  logic engine_running = 1'b0;
  logic writes_forbidden = 1'b0;
  logic run_armed = 1'b0;
  logic pass_strict = 1'b0;
  logic pass_excused = 1'b0;
  int pass_last = -1;
  longint pass_last_cycle = 0;
  int part = 0;
  int part_writes = 0;
  int strict_writes = 0;
  int excused_skips = 0;
  int window_passes = 0;
  int window_skips = 0;
  int part_block_max = 0;
  int raise_writes = 0;           // part writes when run rose
  int early_writes = -1;          // writes from run rising to the first completion after it
  int part_step_max = 0;
  int misses = 0;
  int part_misses = 0;
  block_record_t block_records [$];

  // STOPPED LANE
  int stop_lane = -1;
  logic lane_missing = 1'b0;
  logic lane_restarted = 1'b0;
  logic [15:0] rejoined = '0;     // blocks started after the restart
  logic sc0_exempt = 1'b0;
  int missing_left = 0;

  // FAILURE
  function automatic void fail(input string message);
    $display("BENCH FAIL %s (test %s, at %0.3f ns)", message, test_name, $realtime);
    $error("%s", message);
    $finish;
  endfunction

  // DUT
  // The netlists have no parameter, so the design takes MEAS_LANES only in a build that asks for it.
`ifdef BENCH_MEAS_LANES
  sopt_tracker #(
    .MEAS_LANES(MEAS_LANES)
  ) dut (
`else
  sopt_tracker dut (
`endif
    .lane_clk0(lane[0].pin_clk),
    .lane_clk1(lane[1].pin_clk),
    .lane_clk2(lane[2].pin_clk),
    .lane_clk3(lane[3].pin_clk),
    .lane0_sym(lane[0].sym),
    .lane0_sc(lane[0].sc),
    .lane0_valid(lane[0].valid),
    .lane0_start(lane[0].start),
    .lane1_sym(lane[1].sym),
    .lane1_sc(lane[1].sc),
    .lane1_valid(lane[1].valid),
    .lane1_start(lane[1].start),
    .lane2_sym(lane[2].sym),
    .lane2_sc(lane[2].sc),
    .lane2_valid(lane[2].valid),
    .lane2_start(lane[2].start),
    .lane3_sym(lane[3].sym),
    .lane3_sc(lane[3].sc),
    .lane3_valid(lane[3].valid),
    .lane3_start(lane[3].start),
    .coef_data(coef_data),
    .coef_index(coef_index),
    .coef_valid(coef_valid),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    wait (clocks_ready);
    forever begin
      #(half_period);
      core_clk = ~core_clk;
    end
  end

  // held low in test mode
  initial begin
    wait (clocks_ready);
    #(apb_phase);
    forever begin
      if (!test_mode) apb_clk = ~apb_clk;
      #(APB_PERIOD / 2.0);
    end
  end

  // APB side clock
  wire bus_clk = test_mode ? core_clk : apb_clk;

  always @(posedge bus_clk) bus_edge_time = $realtime;

  // LANES
  for (genvar k = 0; k < 4; k++) begin : lane
    logic clk = 1'b0;
    logic [31:0] sym = '0;
    logic [1:0] sc = '0;
    logic valid = 1'b0;
    logic start = 1'b0;
    logic [39:0] word = '0;
    logic probing = 1'b0;

    // a stopped clock is held low, as in test mode
    initial begin
      wait (clocks_ready);
      #(lane_phase[k]);
      forever begin
        if ((lane_clock_on[k] && !test_mode) || clk) clk = ~clk;
        #(half_period);
      end
    end

    // Once switched, the lane runs on a clock whose rising edges fall LANE_JITTER_NS after and
    // before the core edges in turn, so its cycles are 6 ps short and long in turn and its mean
    // period is the core's. A value that a lane flop holds for one short cycle is then sampled by
    // no core edge, as a synchronizer can miss it in silicon when the two edges are close.
    logic jitter_clk = 1'b0;

    initial begin
      wait (lane_jitter[k]);
      @(posedge core_clk);
      #(LANE_JITTER_NS);
      forever begin
        lane_cycle[k] = period - 2.0 * LANE_JITTER_NS;
        jitter_clk = 1'b1;
        #(half_period);
        jitter_clk = 1'b0;
        #(half_period - 2.0 * LANE_JITTER_NS);
        lane_cycle[k] = period + 2.0 * LANE_JITTER_NS;
        jitter_clk = 1'b1;
        #(half_period);
        jitter_clk = 1'b0;
        #(half_period + 2.0 * LANE_JITTER_NS);
      end
    end

    wire pin_clk = lane_jitter[k] ? jitter_clk : clk;

    // lane side clock
    wire drive_clk = test_mode ? core_clk : pin_clk;

    // While a lane plays a case its pins are unknown outside the window. The simulator holds no
    // X there, so they carry random bits, and a capture that misses the window takes data that no
    // case holds. An idle lane changes its pins at the falling edge, which saves the simulator
    // two time steps a cycle.
    always @(posedge drive_clk) begin
      int probe;
      realtime next_edge;
      next_edge = $realtime + period;
      if (valid && !probing) observe_symbol(4 * k + int'(sc), start);
      if (lane_play[k]) begin
        #(LANE_WINDOW_NS);
        {start, valid, sc, sym} = {4'($urandom), 32'($urandom)};
        #((lane_jitter[k] ? lane_cycle[k] : period) - 2.0 * LANE_WINDOW_NS);
      end else begin
        #(half_period);
      end
      probe = probe_slot(next_edge);
      probing = probe >= 0;
      if (probing) begin
        word = {4'h0, 2'b11, 2'(probe), 32'($urandom)};
      end else if (probe == PROBE_QUIET) begin
        word = {6'b000000, 2'($urandom), 32'($urandom)};
      end else if (lane_play[k] && lane_ptr[k] < lane_end[k]) begin
        word = lane_lines[k][lane_ptr[k]];
        if (lane_hold_start[k] && word[35]) begin
          lane_play[k] = 1'b0;
          word = {6'b000000, 2'($urandom), 32'($urandom)};
        end else begin
          lane_ptr[k] = lane_ptr[k] + 1;
        end
      end else begin
        if (lane_play[k] && lane_stop[k]) begin
          lane_idle[k] = lane_idle[k] + 1;
          if (lane_idle[k] > stop_tail) lane_clock_on[k] = 1'b0;
        end
        word = {6'b000000, 2'($urandom), 32'($urandom)};
      end
      start = word[35];
      valid = word[34];
      sc = word[33:32];
      sym = word[31:0];
    end
  end

  // LANE PROBE
  // Every core reset ends with start markers on the last two lane edges before its release and
  // on the first edge after it, with quiet edges around them so that the equalizer rules hold.
  // The lane is in reset on all three edges, so a block opened by one shows as a drop later.
  function automatic int probe_slot(input realtime edge_time);
    int offset;
    if (core_release < 0.0) return PROBE_OFF;
    offset = int'($floor((edge_time - core_release) / period + 1.0e-6));
    if (offset >= -2 && offset <= 0) return offset + 2;
    if (offset >= -12 && offset <= 8) return PROBE_QUIET;
    return PROBE_OFF;
  endfunction

  function automatic void observe_symbol(input int s, input logic first);
    if (pass_monitor) pass_symbol(s, first);
    if (first) begin
      if (block_fill[s] > 0) blocks_cut[s]++;
      else starts_closed[s]++;
      block_fill[s] = 1;
    end else if (block_fill[s] > 0) begin
      block_fill[s]++;
    end
    if (block_fill[s] == BLOCK_SYMBOLS) begin
      block_fill[s] = 0;
      blocks_done[s]++;
      if (s == 0) sc0_end_cycle = core_cycle;
    end
  endfunction

  // CORE DOMAIN MONITOR
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (!core_rst_n) core_reset_edges = core_reset_edges + 1;
    else core_reset_edges = 0;
    if (core_reset_edges >= RESET_SETTLE_EDGES) begin
      core_reset_seen = 1'b1;
      if (coef_valid) fail("coef_valid is high while core_rst_n is asserted");
    end else if (core_reset_seen && coef_valid) begin
      coef_write(coef_index, coef_data);
    end
    if (core_reset_seen && !test_mode && scan_out != 8'h00) fail($sformatf("scan_out is %h in functional mode", scan_out));
  end

  always @(negedge core_clk) scan_in = 8'($urandom);

  function automatic void coef_write(input logic [3:0] index, input logic [95:0] data);
    logic [99:0] expected;
    int s;
    s = int'(index);
    if (pass_monitor) begin
      pass_write(s);
      return;
    end
    if (coef_unchecked) return;
    if (index_only) begin
      if (expected_index.size() == 0) fail($sformatf("unexpected coefficient write, index %0d", index));
      if (s != expected_index[0]) fail($sformatf("coefficient write %0d has index %0d, expected %0d", coef_writes, s, expected_index[0]));
      void'(expected_index.pop_front());
      coef_writes++;
      sc_writes[s]++;
      return;
    end
    if (coef_forbidden) fail($sformatf("unexpected coefficient write, index %0d data %h", index, data));
    if (coef_ptr >= coef_count) fail($sformatf("coefficient write %0d beyond the %0d of the case, index %0d", coef_ptr, coef_count, index));
    expected = coef_lines[coef_ptr][99:0];
    if ({index, data} !== expected) begin
      fail($sformatf("coefficient write %0d: got index %0d data %h, expected index %0d data %h", coef_ptr, index, data, expected[99:96], expected[95:0]));
    end
    coef_ptr++;

    // sequence within a block
    if (traffic_checks && s != coef_writes % 16) begin
      fail($sformatf("coefficient write %0d of the run has index %0d, expected %0d", coef_writes, s, coef_writes % 16));
    end
    if (previous_index >= 0 && s == previous_index + 1) begin
      if (int'(core_cycle - previous_cycle) > step_cycles_max) step_cycles_max = int'(core_cycle - previous_cycle);
      if (traffic_checks && int'(core_cycle - previous_cycle) > STEP_CYCLE_LIMIT) begin
        fail($sformatf("%0d core cycles from the write of subcarrier %0d to %0d, limit %0d", core_cycle - previous_cycle, s - 1, s, STEP_CYCLE_LIMIT));
      end
    end
    if (s == 0) pass_reference = sc0_end_cycle;
    if (s == 15 && pass_reference >= 0) begin
      if (int'(core_cycle - pass_reference) > block_cycles_max) block_cycles_max = int'(core_cycle - pass_reference);
      pass_reference = -1;
    end
    previous_index = s;
    previous_cycle = core_cycle;
    coef_writes++;
    sc_writes[s]++;
  endfunction

  // APB DOMAIN MONITOR
  always @(posedge bus_clk) begin
    if (!apb_rst_n) apb_reset_edges = apb_reset_edges + 1;
    else apb_reset_edges = 0;
    if (apb_reset_edges >= RESET_SETTLE_EDGES && apb_pready) fail("apb_pready is high while apb_rst_n is asserted");
  end

  // WATCHDOG
  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns: coefficient write %0d of %0d, lane lines %0d %0d %0d %0d",
                   watchdog_ns, coef_ptr, coef_count, lane_ptr[0], lane_ptr[1], lane_ptr[2], lane_ptr[3]));
  end

  // CASE FILES
  // Lines of hex words, each of exactly the given number of digits.
  function automatic int count_lines(input string path, input int digits);
    int fd;
    int lines;
    int found;
    string text;
    lines = 0;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    while ($fgets(text, fd) > 0) begin
      found = 0;
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "/") break;
        if ((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") || (text[i] >= "A" && text[i] <= "F")) found++;
      end
      if (found != 0 && found != digits) fail($sformatf("%s line %0d has %0d digits, expected %0d", path, lines + 1, found, digits));
      if (found != 0) lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_lane(input int k);
    string path;
    int lines;
    path = $sformatf("%s/lane%0d.hex", case_dir, k);
    lines = count_lines(path, 9);
    if (lines > LANE_DEPTH) fail($sformatf("%s has %0d lines, the bench holds %0d", path, lines, LANE_DEPTH));
    for (int i = 0; i < LANE_DEPTH; i++) lane_buffer[i] = {4'hF, 36'h0};
    $readmemh(path, lane_buffer);
    lane_count[k] = 0;
    while (lane_count[k] < LANE_DEPTH && lane_buffer[lane_count[k]][39:36] == 4'h0) lane_count[k]++;
    if (lane_count[k] != lines) fail($sformatf("%s: %0d lines, %0d read as 36-bit words", path, lines, lane_count[k]));
    for (int i = 0; i < lane_count[k]; i++) lane_lines[k][i] = lane_buffer[i];
  endtask

  task automatic load_case();
    string path;
    int lines;
    for (int k = 0; k < 4; k++) load_lane(k);

    path = {case_dir, "/coef.hex"};
    lines = count_lines(path, 25);
    if (lines > COEF_DEPTH) fail($sformatf("%s has %0d lines, the bench holds %0d", path, lines, COEF_DEPTH));
    for (int i = 0; i < COEF_DEPTH; i++) coef_lines[i] = {4'hF, 100'h0};
    $readmemh(path, coef_lines);
    coef_count = 0;
    while (coef_count < COEF_DEPTH && coef_lines[coef_count][103:100] == 4'h0) coef_count++;
    if (coef_count != lines) fail($sformatf("%s: %0d lines, %0d read as 100-bit words", path, lines, coef_count));

    path = {case_dir, "/config.hex"};
    lines = count_lines(path, 11);
    if (lines > TABLE_DEPTH) fail($sformatf("%s has %0d lines", path, lines));
    for (int i = 0; i < TABLE_DEPTH; i++) config_lines[i] = {4'hF, 44'h0};
    $readmemh(path, config_lines);
    config_count = 0;
    while (config_count < TABLE_DEPTH && config_lines[config_count][47:44] == 4'h0) config_count++;
    if (config_count != lines) fail($sformatf("%s: %0d lines, %0d read as 44-bit words", path, lines, config_count));

    path = {case_dir, "/regs.hex"};
    lines = count_lines(path, 11);
    if (lines > TABLE_DEPTH) fail($sformatf("%s has %0d lines", path, lines));
    for (int i = 0; i < TABLE_DEPTH; i++) reg_lines[i] = {4'hF, 44'h0};
    $readmemh(path, reg_lines);
    reg_count = 0;
    while (reg_count < TABLE_DEPTH && reg_lines[reg_count][47:44] == 4'h0) reg_count++;
    if (reg_count != lines) fail($sformatf("%s: %0d lines, %0d read as 44-bit words", path, lines, reg_count));

    for (int k = 0; k < 4; k++) lane_end[k] = lane_count[k];
    $display("case %s: lane lines %0d %0d %0d %0d, coefficient writes %0d, configuration writes %0d, registers %0d",
             case_dir, lane_count[0], lane_count[1], lane_count[2], lane_count[3], coef_count, config_count, reg_count);
  endtask

  // EQUALIZER RULES
  function automatic void check_lane_rules();
    int starts [16][$];
    int last_symbol [16];
    int window;
    int n;
    int first;
    int latest;
    logic [39:0] word;
    for (int s = 0; s < 16; s++) last_symbol[s] = -8;
    for (int k = 0; k < 4; k++) begin
      window = 0;
      for (int i = 0; i < lane_count[k]; i++) begin
        word = lane_lines[k][i];
        if (word[34]) window++;
        if (i >= 8 && lane_lines[k][i - 8][34]) window--;
        if (window > 4) fail($sformatf("lane %0d line %0d: more than four valid symbols in eight cycles", k, i));
        if (word[34]) begin
          n = 4 * k + int'(word[33:32]);
          if (i - last_symbol[n] < 8) fail($sformatf("lane %0d line %0d: two symbols of subcarrier %0d within eight cycles", k, i, n));
          last_symbol[n] = i;
          if (word[35]) starts[n].push_back(i);
        end
        if (word[35] && !word[34]) fail($sformatf("lane %0d line %0d: start without valid", k, i));
      end
    end
    for (int s = 0; s < 16; s++) begin
      for (int b = 1; b < starts[s].size(); b++) begin
        if (starts[s][b] - starts[s][b - 1] < START_SPACING_CYCLES) begin
          fail($sformatf("subcarrier %0d: block starts at lines %0d and %0d are closer than 4,096 ns", s, starts[s][b - 1], starts[s][b]));
        end
      end
      if (starts[s].size() != starts[0].size()) fail($sformatf("subcarrier %0d has %0d block starts, subcarrier 0 has %0d", s, starts[s].size(), starts[0].size()));
    end
    for (int b = 0; b < starts[0].size(); b++) begin
      first = starts[0][b];
      latest = starts[0][b];
      for (int s = 1; s < 16; s++) begin
        if (starts[s][b] < first) first = starts[s][b];
        if (starts[s][b] > latest) latest = starts[s][b];
      end
      if (latest - first > START_SPREAD_CYCLES) fail($sformatf("block %0d: starts spread over %0d lane cycles, more than 200 ns", b, latest - first));
    end
  endfunction

  // APB MASTER
  // Pins change bus_drive after a rising bus_clk edge, the drive point.
  task automatic apb_align();
    @(posedge bus_clk);
    #(bus_drive);
  endtask

  function automatic logic at_drive_point();
    real offset;
    offset = $realtime - bus_edge_time - bus_drive;
    return offset > -0.0005 && offset < 0.0005;
  endfunction

  // Starts and ends at a drive point; samples bus_drive before the edge.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr, output logic aborted);
    int waited;
    rdata = '0;
    slverr = 1'b0;
    aborted = 1'b0;
    if (!at_drive_point()) apb_align();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'($urandom);
    apb_align();
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #(bus_period - 2.0 * bus_drive);
      if (!apb_rst_n) begin
        aborted = 1'b1;
        apb_align();
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        apb_align();
        break;
      end
      apb_align();
      waited++;
      if (waited > APB_TIMEOUT_CYCLES) fail($sformatf("APB access to %h gets no PREADY", address));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'($urandom);
    apb_last_cycles = waited + 2;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic slverr;
    logic aborted;
    apb_transfer(1'b0, address, '0, rdata, slverr, aborted);
    if (slverr) fail($sformatf("read of %h ends with PSLVERR", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic slverr;
    logic aborted;
    apb_transfer(1'b1, address, wdata, rdata, slverr, aborted);
    if (slverr) fail($sformatf("write of %h to %h ends with PSLVERR", wdata, address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, rdata, expected));
  endtask

  task automatic apb_expect_masked(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) !== expected) fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, rdata, expected, mask));
  endtask

  task automatic apb_expect_error(input logic write, input logic [11:0] address, input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    logic slverr;
    logic aborted;
    apb_transfer(write, address, wdata, rdata, slverr, aborted);
    if (!slverr) fail($sformatf("%s: access to %h ends without PSLVERR", what, address));
    if (!write && rdata !== 32'h0) fail($sformatf("%s: read of %h with PSLVERR returns %h, expected 0", what, address, rdata));
  endtask

  // CONFIGURATION
  function automatic logic is_config(input logic [11:0] address);
    return address == ADDR_CTRL || address == ADDR_R || (address >= ADDR_Q && address < ADDR_Q + 80)
           || (address >= ADDR_X0 && address < ADDR_X0 + 80) || (address >= ADDR_P0 && address < ADDR_P0 + 80);
  endfunction

  function automatic logic [31:0] config_mask(input logic [11:0] address);
    if (address == ADDR_CTRL) return 32'h1;
    if (address == ADDR_Q + 16 || address == ADDR_P0 + 16) return 32'h0;
    return 32'h3FFFF;
  endfunction

  function automatic logic [31:0] config_default(input logic [11:0] address);
    if (address == ADDR_R) return R_DEFAULT;
    if (address >= ADDR_Q && address < ADDR_Q + 80) return 32'd16 & config_mask(address);
    if (address >= ADDR_P0 && address < ADDR_P0 + 80) return 32'd4096 & config_mask(address);
    return 32'h0;
  endfunction

  function automatic logic [31:0] config_programmed(input logic [11:0] address);
    logic [31:0] value;
    value = config_default(address);
    for (int i = 0; i < config_count; i++) begin
      if (config_lines[i][43:32] == address) value = config_lines[i][31:0] & config_mask(address);
    end
    return value;
  endfunction

  task automatic program_config(input logic with_run);
    for (int i = 0; i < config_count; i++) begin
      if (with_run || config_lines[i][43:32] != ADDR_CTRL) apb_write(config_lines[i][43:32], config_lines[i][31:0]);
    end
  endtask

  task automatic check_config_defaults(input string what);
    apb_expect(ADDR_CTRL, 32'h0, what);
    apb_expect(ADDR_R, R_DEFAULT, what);
    for (int i = 0; i < 20; i++) begin
      apb_expect(ADDR_Q + 12'(4 * i), config_default(ADDR_Q + 12'(4 * i)), what);
      apb_expect(ADDR_X0 + 12'(4 * i), 32'h0, what);
      apb_expect(ADDR_P0 + 12'(4 * i), config_default(ADDR_P0 + 12'(4 * i)), what);
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] rdata;
    for (int i = 0; i <= POLL_LIMIT; i++) begin
      apb_read(ADDR_STATUS, rdata);
      if (rdata[0]) return;
    end
    fail("STATUS never shows core_ready");
  endtask

  task automatic wait_engine(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    for (int i = 0; i <= POLL_LIMIT; i++) begin
      apb_read(ADDR_ENGINE_STATUS, rdata);
      if ((rdata & mask) == value) return;
    end
    fail($sformatf("ENGINE_STATUS stays %h while waiting for %s", rdata, what));
  endtask

  task automatic check_registers();
    logic [31:0] rdata;
    for (int i = 0; i < reg_count; i++) begin
      apb_read(reg_lines[i][43:32], rdata);
      if (rdata !== reg_lines[i][31:0]) begin
        fail($sformatf("register %h reads %h, the case expects %h", reg_lines[i][43:32], rdata, reg_lines[i][31:0]));
      end
    end
  endtask

  task automatic check_counters_clear(input string what);
    apb_expect(ADDR_PASS_COUNT, 32'h0, what);
    apb_expect(ADDR_COEF_COUNT, 32'h0, what);
    apb_expect(ADDR_SKIP_COUNT, 32'h0, what);
    for (int k = 0; k < 4; k++) begin
      apb_expect(ADDR_DROP_COUNT + 12'(4 * k), 32'h0, what);
      apb_expect(ADDR_OVERFLOW_COUNT + 12'(4 * k), 32'h0, what);
    end
  endtask

  // RESETS
  function automatic real core_reset_min_ns();
    return (CORE_RESET_MIN_CYCLES * period > CORE_RESET_MIN_APB_NS) ? CORE_RESET_MIN_CYCLES * period : CORE_RESET_MIN_APB_NS;
  endfunction

  // Asserted between two core edges, so the pulse covers exactly its length in edges.
  task automatic core_reset_pulse(input real length_ns);
    @(posedge core_clk);
    #(period * (0.05 + 0.9 * real'($urandom_range(0, 1000)) / 1000.0));
    core_rst_n = 1'b0;
    core_release = $realtime + length_ns;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  function automatic realtime next_drive_point(input realtime after);
    realtime point;
    point = bus_edge_time + bus_drive;
    while (point < after) point += bus_period;
    return point;
  endfunction

  task automatic check_no_drops(input string what);
    for (int k = 0; k < 4; k++) apb_expect(ADDR_DROP_COUNT + 12'(4 * k), 32'h0, what);
  endtask

  // From an APB drive point to an APB drive point.
  task automatic apb_reset_pulse(input int cycles);
    apb_rst_n = 1'b0;
    #(cycles * bus_period);
    apb_rst_n = 1'b1;
  endtask

  task automatic forbid_coef_after_reset();
    wait (core_reset_edges >= RESET_SETTLE_EDGES);
    coef_forbidden = 1'b1;
  endtask

  // PLAYBACK
  task automatic start_playback();
    lane_play = 4'h0;
    for (int s = 0; s < 16; s++) begin
      block_fill[s] = 0;
      blocks_done[s] = 0;
      blocks_cut[s] = 0;
      starts_closed[s] = 0;
      sc_writes[s] = 0;
    end
    sc0_end_cycle = -1;
    coef_ptr = 0;
    coef_writes = 0;
    previous_index = -1;
    pass_reference = -1;
    coef_forbidden = 1'b0;
    coef_unchecked = 1'b0;
    lane_hold_start = 4'h0;
    for (int k = 0; k < 4; k++) begin
      lane_ptr[k] = 0;
      lane_idle[k] = 0;
    end
    lane_play = 4'hF;
  endtask

  function automatic logic playback_done();
    for (int k = 0; k < 4; k++) begin
      if (lane_play[k] && lane_ptr[k] < lane_end[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Fails when the writes stop for longer than three block intervals.
  task automatic wait_coef(input int target);
    int seen;
    longint since;
    if (target > coef_count) fail($sformatf("the case has %0d coefficient writes, the test needs %0d", coef_count, target));
    seen = coef_ptr;
    since = core_cycle;
    while (coef_ptr < target) begin
      @(posedge core_clk);
      if (coef_ptr != seen) begin
        seen = coef_ptr;
        since = core_cycle;
      end
      if (core_cycle - since > COEF_GAP_LIMIT_CYCLES) begin
        fail($sformatf("no coefficient write for %0d core cycles, %0d of %0d written", COEF_GAP_LIMIT_CYCLES, coef_ptr, target));
      end
    end
  endtask

  task automatic wait_playback();
    while (!playback_done()) #(100.0);
  endtask

  // Whole case: every write of coef.hex, then the registers of regs.hex.
  task automatic finish_case();
    wait_playback();
    wait_coef(coef_count);
    wait_engine(32'h2, 32'h0, "the end of the last pass");
    #(QUIET_CYCLES * period);
    check_registers();
  endtask

  task automatic power_up(input logic minimum);
    real core_length;
    core_length = minimum ? core_reset_min_ns() : 100.0 * period;
    core_release = $realtime + core_length;
    fork
      begin
        #(core_length);
        core_rst_n = 1'b1;
      end
      begin
        repeat (minimum ? APB_RESET_MIN_CYCLES : 10) @(posedge bus_clk);
        #(bus_drive);
        apb_rst_n = 1'b1;
      end
    join
    apb_align();
    wait_core_ready();
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    program_config(1'b1);
    wait_engine(32'h1, 32'h1, "initialization");
  endtask

  // CHECKS OF SUSTAINED TRAFFIC
  task automatic check_clean_traffic(input logic print_figure);
    int blocks;
    blocks = blocks_done[0];
    for (int s = 1; s < 16; s++) begin
      if (blocks_done[s] != blocks) fail($sformatf("subcarrier %0d completed %0d blocks at the pins, subcarrier 0 %0d", s, blocks_done[s], blocks));
    end
    if (coef_writes != 16 * blocks) fail($sformatf("%0d coefficient writes for %0d blocks", coef_writes, blocks));
    apb_expect(ADDR_PASS_COUNT, 32'(blocks), "passes");
    apb_expect(ADDR_COEF_COUNT, 32'(16 * blocks), "coefficient writes");
    apb_expect(ADDR_SKIP_COUNT, 32'h0, "skips");
    for (int k = 0; k < 4; k++) begin
      apb_expect(ADDR_DROP_COUNT + 12'(4 * k), 32'h0, "drops");
      apb_expect(ADDR_OVERFLOW_COUNT + 12'(4 * k), 32'h0, "overflows");
    end
    if (block_cycles_max < 0) fail("no block reached subcarrier 15");
    if (print_figure) $display("FIGURE block_cycles %0d", block_cycles_max);
    $display("%0d blocks, largest block %0d core cycles, largest step %0d core cycles", blocks, block_cycles_max, step_cycles_max);
    if (block_cycles_max > BLOCK_CYCLE_LIMIT) fail($sformatf("a block takes %0d core cycles, limit %0d", block_cycles_max, BLOCK_CYCLE_LIMIT));
  endtask

  // Unlisted addresses end with PSLVERR and read 0.
  task automatic check_unlisted();
    logic [11:0] unlisted [8] = '{12'h00E, 12'h010, 12'h03C, 12'h090, 12'h1FC, 12'h23C, 12'h2D0, 12'hFFC};
    foreach (unlisted[i]) begin
      apb_expect_error(1'b0, unlisted[i], '0, "read of an unlisted address");
      apb_expect_error(1'b1, unlisted[i], 32'($urandom), "write to an unlisted address");
    end
  endtask

  // TESTS
  task automatic run_traffic(input logic print_figure);
    logic [31:0] rdata;
    check_lane_rules();
    traffic_checks = 1'b1;
    power_up(1'b0);
    check_unlisted();
    start_playback();
    wait_coef(5);
    apb_expect(ADDR_ENGINE_STATUS, 32'h3, "ENGINE_STATUS in a pass");
    finish_case();
    check_clean_traffic(print_figure);
    apb_read(ADDR_UPDATE_MAX_CYCLES, rdata);
    if (rdata == 0 || rdata > UPDATE_CYCLE_LIMIT) fail($sformatf("UPDATE_MAX_CYCLES reads %0d, expected 1 to %0d", rdata, UPDATE_CYCLE_LIMIT));
  endtask

  // Core reset alone, long, in mid-traffic, with the APB side probed inside it.
  task automatic core_reset_alone();
    logic [31:0] rdata;
    logic slverr;
    logic aborted;
    real length;
    string outcome;
    lane_hold_start = 4'hF;
    length = 300.0 + real'($urandom_range(0, 300));
    fork
      begin
        @(posedge core_clk);
        #(period * 0.3);
        core_rst_n = 1'b0;
        #(length);
        core_release = next_drive_point($realtime + 14.0 * period);
        #(core_release - $realtime);
        core_rst_n = 1'b1;
      end
      forbid_coef_after_reset();
      begin
        wait (!core_rst_n);
        repeat (5) @(posedge bus_clk);
        #(bus_drive);
        apb_expect_error(1'b0, ADDR_COEF_COUNT, '0, "core register read in core reset");
        apb_expect(ADDR_R, config_programmed(ADDR_R), "configuration read in core reset");
        apb_expect_error(1'b1, ADDR_R, config_programmed(ADDR_R), "configuration write in core reset");
        apb_expect(ADDR_ID, ID_VALUE, "ID in core reset");
        if (core_rst_n) fail("bench: the core reset ended before its APB checks");
      end
    join

    // access in the first APB cycle after the reset
    apb_transfer(1'b0, ADDR_COEF_COUNT, '0, rdata, slverr, aborted);
    if (rdata !== 32'h0) fail($sformatf("COEF_COUNT read just after core reset returns %h", rdata));
    outcome = slverr ? "with PSLVERR" : "after the resend";
    $display("core reset alone: COEF_COUNT read in the first APB cycle after it ends %s", outcome);
    wait_core_ready();
    wait_engine(32'h3, 32'h1, "initialization after core reset");
    check_counters_clear("after core reset");
    lane_play = 4'h0;
  endtask

  // APB reset alone, long, in mid-pass with the lanes paused.
  task automatic apb_reset_alone();
    logic [31:0] rdata;
    int passes;
    int cycles;
    lane_play = 4'h0;
    apb_align();
    cycles = 6 + $urandom_range(0, 10);
    apb_reset_pulse(cycles);

    // access in the first APB cycle after the reset
    apb_expect(ADDR_R, R_DEFAULT, "R read in the first cycle after APB reset");
    check_config_defaults("after APB reset");
    apb_expect(ADDR_STATUS, 32'h1, "STATUS after APB reset");

    // the pass in progress finishes, then the engine stops
    wait_engine(32'h2, 32'h0, "the end of the pass in progress");
    if (coef_writes % 16 != 0) fail($sformatf("the pass in progress stopped after %0d writes", coef_writes % 16));
    coef_forbidden = 1'b1;
    apb_read(ADDR_PASS_COUNT, rdata);
    passes = int'(rdata);
    lane_play = 4'hF;
    #(7000.0 * period);
    lane_play = 4'h0;
    apb_expect(ADDR_PASS_COUNT, 32'(passes), "passes while run is 0");
    apb_expect_masked(ADDR_ENGINE_STATUS, 32'h2, 32'h0, "pass active while run is 0");
  endtask

  // Reprogramming without run, then a core reset forgets the buffered blocks.
  task automatic restart_after_apb_reset();
    program_config(1'b0);
    fork
      core_reset_pulse(200.0);
      forbid_coef_after_reset();
    join
    wait_core_ready();
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after reprogramming");
    apb_expect_masked(ADDR_ENGINE_STATUS, 32'h3, 32'h0, "no initialization while run is 0");
    apb_write(ADDR_CTRL, config_programmed(ADDR_CTRL) | 32'h1);
    wait_engine(32'h1, 32'h1, "initialization");
  endtask

  task automatic run_resets();
    if (coef_count < 32) fail("the resets test needs a case of at least two blocks");
    power_up(1'b0);
    start_playback();
    wait_coef(16 + $urandom_range(1, 8));
    core_reset_alone();
    start_playback();
    wait_coef($urandom_range(1, 8));
    check_no_drops("drops after the lane probe of a core reset");
    apb_reset_alone();
    restart_after_apb_reset();
    start_playback();
    finish_case();
  endtask

  // Minimum core reset alone, in mid-traffic.
  task automatic core_reset_min_alone();
    lane_hold_start = 4'hF;
    fork
      core_reset_pulse(core_reset_min_ns());
      forbid_coef_after_reset();
    join
    apb_align();
    wait_core_ready();
    wait_engine(32'h3, 32'h1, "initialization after the minimum core reset");
    lane_play = 4'h0;
  endtask

  // Minimum APB reset alone, in mid-pass, inside a read across the configuration channel.
  task automatic apb_reset_min_alone();
    logic [31:0] rdata;
    logic slverr;
    logic aborted;
    int offset;
    lane_play = 4'h0;
    apb_align();
    offset = $urandom_range(0, 5);
    fork
      apb_transfer(1'b0, ADDR_PASS_COUNT, '0, rdata, slverr, aborted);
      begin
        #(offset * bus_period);
        apb_reset_pulse(APB_RESET_MIN_CYCLES);
      end
    join
    apb_expect(ADDR_R, R_DEFAULT, "R after the minimum APB reset");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after the minimum APB reset");
    wait_engine(32'h2, 32'h0, "the end of the pass in progress");
    if (coef_writes % 16 != 0) fail($sformatf("the pass in progress stopped after %0d writes", coef_writes % 16));
    coef_forbidden = 1'b1;
    program_config(1'b1);
    wait_engine(32'h1, 32'h1, "initialization");
  endtask

  // Random configuration and traffic, then both resets at their minimum.
  task automatic both_resets_from_random_state();
    logic [31:0] rdata;
    logic apb_first;
    coef_unchecked = 1'b1;
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_R, 32'($urandom_range(1, 4000)));
    for (int i = 0; i < 20; i++) begin
      apb_write(ADDR_Q + 12'(4 * i), 32'($urandom_range(0, 2000)));
      apb_write(ADDR_X0 + 12'(4 * i), 32'($urandom));
      apb_write(ADDR_P0 + 12'(4 * i), 32'($urandom_range(0, 60000)));
    end
    apb_write(ADDR_CTRL, 32'h1);
    repeat ($urandom_range(10, 60)) begin
      apb_read(12'(ADDR_ENGINE_STATUS + 4 * $urandom_range(0, 14)), rdata);
    end
    lane_hold_start = 4'hF;
    apb_first = 1'($urandom_range(0, 1));
    fork
      begin
        if (!apb_first) #(0.3 + real'($urandom_range(0, 20)));
        core_reset_pulse(core_reset_min_ns());
      end
      begin
        if (apb_first) #(0.3 + real'($urandom_range(0, 20)));
        apb_align();
        apb_reset_pulse(APB_RESET_MIN_CYCLES);
      end
      begin
        wait (core_reset_edges >= RESET_SETTLE_EDGES);
        coef_unchecked = 1'b0;
        coef_forbidden = 1'b1;
      end
    join
    apb_align();
    wait_core_ready();
    check_config_defaults("after both minimum resets");
    apb_expect_masked(ADDR_ENGINE_STATUS, 32'h3, 32'h0, "an idle engine after both resets");
    check_counters_clear("after both minimum resets");
    lane_play = 4'h0;
    program_config(1'b1);
    wait_engine(32'h1, 32'h1, "initialization");
  endtask

  // Minimum core reset in each APB cycle of one write across the configuration channel. Each
  // reset but the last is followed here by the first coefficient writes of the case, the last
  // by the caller's full replay.
  task automatic core_reset_in_transfer();
    logic [31:0] rdata;
    logic slverr;
    logic aborted;
    int span;
    logic [31:0] value;
    value = config_programmed(ADDR_R);
    apb_align();
    apb_write(ADDR_R, value);
    span = apb_last_cycles + 4;
    for (int offset = 0; offset <= span; offset++) begin
      if (offset > 0) begin
        start_playback();
        wait_coef(2);
      end
      lane_hold_start = 4'hF;
      fork
        apb_transfer(1'b1, ADDR_R, value, rdata, slverr, aborted);
        begin
          #(offset * bus_period + real'($urandom_range(0, 9)) * bus_drive);
          core_reset_pulse(core_reset_min_ns());
        end
        forbid_coef_after_reset();
      join
      apb_align();
      wait_core_ready();
      wait_engine(32'h3, 32'h1, "initialization after a core reset in a transfer");
      apb_expect(ADDR_R, value, "R after a core reset in a transfer");
      apb_expect(ADDR_PASS_COUNT, 32'h0, "PASS_COUNT after a core reset in a transfer");
      lane_play = 4'h0;
    end
    $display("core reset in each of %0d APB cycles of a configuration write", span + 1);
  endtask

  task automatic run_reset_min();
    if (coef_count < 16) fail("the reset_min test needs a case of at least one block");
    power_up(1'b1);
    start_playback();
    wait_coef($urandom_range(3, 12));
    core_reset_min_alone();
    start_playback();
    wait_coef($urandom_range(3, 12));
    check_no_drops("drops after the lane probe of the minimum core reset");
    apb_reset_min_alone();
    start_playback();
    wait_coef(16);
    both_resets_from_random_state();
    start_playback();
    wait_coef($urandom_range(3, 12));
    check_no_drops("drops after the lane probe of both minimum resets");
    core_reset_in_transfer();
    start_playback();
    finish_case();
  endtask

  // Lanes of the mask stop their clocks a few idle cycles after their file ends, so that the
  // last symbol can leave the capture row.
  task automatic run_stopped_lane();
    logic [31:0] rdata;
    int passes;
    int skips;
    int stop_mask;
    int stop_line;
    stop_mask = 0;
    stop_line = 0;
    if (!$value$plusargs("stop_lanes=%h", stop_mask)) fail("stopped_lane needs +stop_lanes=MASK");
    lane_stop = 4'(stop_mask);
    void'($value$plusargs("stop_tail=%d", stop_tail));
    if ($value$plusargs("stop_line=%d", stop_line)) begin
      for (int k = 0; k < 4; k++) begin
        if (lane_stop[k] && stop_line < lane_end[k]) lane_end[k] = stop_line;
      end
    end
    power_up(1'b0);
    start_playback();
    finish_case();
    apb_read(ADDR_PASS_COUNT, rdata);
    passes = int'(rdata);
    skips = 0;
    for (int s = 0; s < 16; s++) begin
      if (!lane_stop[s / 4] && sc_writes[s] != blocks_done[s]) begin
        fail($sformatf("subcarrier %0d of a running lane got %0d writes for %0d blocks", s, sc_writes[s], blocks_done[s]));
      end
      skips += passes - sc_writes[s];
    end
    apb_expect(ADDR_SKIP_COUNT, 32'(skips), "skips");
    if (skips == 0) fail("no subcarrier was skipped");
    if (lane_clock_on != ~lane_stop) fail("a lane clock did not stop");
    $display("%0d passes, %0d skips", passes, skips);
    lanes_beyond_rules();
  endtask

  // BEYOND THE LANE RULES
  function automatic void lane_append(input int k, input logic first, input logic valid);
    lane_lines[k][lane_end[k]] = {4'h0, first, valid, 2'b00, 32'($urandom)};
    lane_end[k]++;
  endfunction

  // Bursts with gaps of both parities. The loop counts bursts inside its body, so that the
  // simulator does not unroll it.
  function automatic int append_bursts(input int k);
    int position;
    int burst;
    position = 0;
    burst = 0;
    while (burst < OVERFLOW_BURSTS) begin
      lane_append(k, 1'b0, position < OVERFLOW_BURST_SYMBOLS);
      position++;
      if (position == OVERFLOW_BURST_SYMBOLS + OVERFLOW_GAP_CYCLES + burst % 2) begin
        position = 0;
        burst++;
      end
    end
    return OVERFLOW_BURSTS * OVERFLOW_BURST_SYMBOLS;
  endfunction

  // One register of every lane. The simulator does not unroll a do-while loop, so the transfer
  // is copied once.
  task automatic read_lanes(input logic [11:0] address, output int values [4]);
    logic [31:0] rdata;
    int k;
    k = 0;
    do begin
      apb_read(address + 12'(4 * k), rdata);
      values[k] = int'(rdata);
      k++;
    end while (k < 4);
  endtask

  task automatic play_appended();
    do @(posedge core_clk); while (!playback_done());
    repeat (OVERFLOW_QUIET_CYCLES) @(posedge core_clk);
  endtask

  // On the jittered clocks, with run at 0, each lane carries two blocks of its first subcarrier
  // in bursts that overfill the FIFO. A block holds the symbols that the FIFO took, which are
  // those sent less those that OVERFLOW_COUNT counts, and single symbols make that 511 in the
  // first block and 512 in the second. A start marker then must cut the first block short and
  // find the second complete. The four lanes see the same edges and the same traffic, so their
  // counts must also agree.
  task automatic lanes_beyond_rules();
    int base_lost [4];
    int base_drops [4];
    int counts [4];
    int drops [4];
    int lost [4];
    int block_lost [2][4];
    int sent [4];
    int taken [4];
    int target;
    int rounds;
    logic under_target;
    coef_forbidden = 1'b1;
    apb_write(ADDR_CTRL, 32'h0);
    wait_engine(32'h2, 32'h0, "the end of the last pass");

    // every lane onto the jittered clock
    lane_clock_on = 4'h0;
    lane_stop = 4'h0;
    #(4.0 * period);
    lane_jitter = 4'hF;
    lane_play = 4'hF;
    for (int k = 0; k < 4; k++) begin
      if (lane_end[k] + OVERFLOW_LINES > LANE_DEPTH) fail($sformatf("bench: lane %0d has no room for %0d more lines", k, OVERFLOW_LINES));
      lane_ptr[k] = lane_end[k];
      lane_append(k, 1'b0, 1'b0);
    end
    play_appended();

    read_lanes(ADDR_OVERFLOW_COUNT, base_lost);
    for (int k = 0; k < 4; k++) begin
      lane_append(k, 1'b1, 1'b1);
      sent[k] = 1;
    end

    for (int b = 0; b < 2; b++) begin
      target = BLOCK_SYMBOLS - 1 + b;

      // bursts
      for (int k = 0; k < 4; k++) sent[k] += append_bursts(k);
      play_appended();
      if (b == 0) read_lanes(ADDR_DROP_COUNT, base_drops);

      // single symbols up to the target
      rounds = 0;
      do begin
        under_target = 1'b0;
        read_lanes(ADDR_OVERFLOW_COUNT, counts);
        for (int k = 0; k < 4; k++) begin
          lost[k] = counts[k] - base_lost[k];
          taken[k] = sent[k] - lost[k];
          if (taken[k] < target) begin
            under_target = 1'b1;
            repeat (target - taken[k]) begin
              lane_append(k, 1'b0, 1'b1);
              lane_append(k, 1'b0, 1'b0);
            end
            sent[k] += target - taken[k];
          end
        end
        if (under_target) play_appended();
        rounds++;
        if (rounds > OVERFLOW_ROUNDS) fail("OVERFLOW_COUNT still rises after single symbols");
      end while (under_target);

      // start marker of the next block
      for (int k = 0; k < 4; k++) begin
        block_lost[b][k] = lost[k];
        base_lost[k] += lost[k];
        lane_append(k, 1'b1, 1'b1);
        sent[k] = 1;
      end
      play_appended();
      read_lanes(ADDR_DROP_COUNT, drops);
      for (int k = 0; k < 4; k++) begin
        if (drops[k] != base_drops[k] + 1) begin
          fail($sformatf("lane %0d: after a block of %0d symbols by OVERFLOW_COUNT (%0d sent, %0d lost), the next start marker leaves DROP_COUNT at %0d, expected %0d",
                         k, target, target + block_lost[b][k], block_lost[b][k], drops[k], base_drops[k] + 1));
        end
      end
      read_lanes(ADDR_OVERFLOW_COUNT, counts);
      for (int k = 0; k < 4; k++) begin
        if (counts[k] != base_lost[k]) fail($sformatf("lane %0d: a start marker after a quiet spell was lost", k));
      end
    end

    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 2; b++) begin
        if (block_lost[b][k] == 0) fail($sformatf("bench: no symbol of block %0d on lane %0d was lost", b, k));
        if (block_lost[b][k] != block_lost[b][0]) begin
          fail($sformatf("lanes driven alike lost %0d %0d %0d %0d symbols of block %0d by OVERFLOW_COUNT",
                         block_lost[b][0], block_lost[b][1], block_lost[b][2], block_lost[b][3], b));
        end
      end
    end
    $display("beyond the lane rules on jittered clocks: %0d and %0d symbols lost by OVERFLOW_COUNT on each lane, the blocks end as those counts give",
             block_lost[0][0], block_lost[1][0]);
  endtask

  // Mid-pass writes of R and Q[i] that are restored before the pass ends must not show.
  task automatic staged_write_in_pass();
    logic [11:0] q_address;
    q_address = ADDR_Q + 12'(4 * $urandom_range(5, 19));
    apb_align();
    apb_write(ADDR_R, 32'h3FFFF);
    apb_write(q_address, 32'h3FFFF);
    #(real'($urandom_range(100, 1500)) * period);
    apb_write(ADDR_R, config_programmed(ADDR_R));
    apb_write(q_address, config_programmed(q_address));
  endtask

  // Core reset released between the first block starts of two lanes: the earlier lanes lose
  // their first block, so only their subcarriers are skipped in the first pass.
  task automatic release_between_starts();
    int first [4];
    int order [4];
    int swap;
    int gap;
    int release_line;
    logic [3:0] early;
    int passes;
    for (int k = 0; k < 4; k++) begin
      first[k] = -1;
      for (int i = 0; i < lane_count[k] && first[k] < 0; i++) begin
        if (lane_lines[k][i][35]) first[k] = i;
      end
      if (first[k] < 0) fail($sformatf("lane %0d has no block start", k));
      order[k] = k;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 3 - i; j++) begin
        if (first[order[j]] > first[order[j + 1]]) begin
          swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end
      end
    end
    gap = 0;
    for (int j = 1; j < 3; j++) begin
      if (first[order[j + 1]] - first[order[j]] > first[order[gap + 1]] - first[order[gap]]) gap = j;
    end
    if (first[order[gap + 1]] - first[order[gap]] < 40) fail("the case has no two lanes with block starts 40 cycles apart");
    release_line = (first[order[gap]] + first[order[gap + 1]]) / 2;
    early = 4'h0;
    for (int j = 0; j <= gap; j++) early[order[j]] = 1'b1;

    passes = blocks_done[0];
    expected_index.delete();
    for (int s = 0; s < 16; s++) begin
      if (!early[s / 4]) expected_index.push_back(s);
    end
    for (int p = 1; p < passes; p++) begin
      for (int s = 0; s < 16; s++) expected_index.push_back(s);
    end

    traffic_checks = 1'b0;
    @(posedge core_clk);
    #(0.3 * period);
    core_rst_n = 1'b0;
    #(100.0 * period);
    start_playback();
    index_only = 1'b1;
    #((real'(release_line) + 0.5) * period);
    core_rst_n = 1'b1;
    apb_align();
    wait_core_ready();
    wait_playback();
    wait (expected_index.size() == 0);
    wait_engine(32'h2, 32'h0, "the end of the last pass");
    #(QUIET_CYCLES * period);
    apb_expect(ADDR_PASS_COUNT, 32'(passes), "passes after a reset released between block starts");
    apb_expect(ADDR_SKIP_COUNT, 32'(4 * (gap + 1)), "skips after a reset released between block starts");
    for (int k = 0; k < 4; k++) apb_expect(ADDR_DROP_COUNT + 12'(4 * k), 32'h0, "drops after a reset released between block starts");
    index_only = 1'b0;
    $display("core reset released at lane cycle %0d: lanes %b lost their first block", release_line, early);
  endtask

  // A drop that the pins do not show as a block cut short is a block start at a locked half,
  // because the case has no overflow (its registers hold DROP_COUNT and OVERFLOW_COUNT to the
  // model's values).
  task automatic run_locked_half();
    logic [31:0] rdata;
    int closed;
    int cut;
    int locked;
    int total;
    power_up(1'b0);
    start_playback();
    finish_case();
    total = 0;
    for (int k = 0; k < 4; k++) begin
      closed = 0;
      cut = 0;
      for (int s = 4 * k; s < 4 * k + 4; s++) begin
        closed += starts_closed[s];
        cut += blocks_cut[s];
      end
      apb_read(ADDR_DROP_COUNT + 12'(4 * k), rdata);
      locked = int'(rdata) - cut;
      if (locked < 0 || locked > closed) fail($sformatf("lane %0d: DROP_COUNT %0d with %0d blocks cut short and %0d other start markers", k, rdata, cut, closed));
      $display("lane %0d: %0d start markers with no block open, %0d blocks cut short, DROP_COUNT %0d, so %0d starts at a locked half", k, closed, cut, rdata, locked);
      total += locked;
    end
    if (total == 0) fail("no block start met a locked half");
    $display("%0d block starts at a locked half", total);
  endtask

  task automatic run_case();
    logic midpass;
    midpass = $test$plusargs("midpass");
    power_up(1'b0);
    start_playback();
    if (midpass) begin
      wait_coef(coef_count > 20 ? 17 : 1);
      staged_write_in_pass();
    end
    finish_case();
  endtask

  // PASS START TEST
  // The lanes carry sets of sixteen blocks made here, and CTRL.run rises at a given phase of a set
  // period into running traffic with the set before it ready. Checks follow once a whole set has
  // arrived after run rose. Misses are counted and the run fails at its end, so that every part
  // prints its figures.
  function automatic void miss(input string message);
    misses++;
    part_misses++;
    if (misses <= MISS_PRINT_LIMIT) $display("MISS %s (part %0d, at %0.3f ns)", message, part, $realtime);
  endfunction

  // Symbol n of set m on subcarrier 4k + l at m x 512 symbols + n symbols + l x spacing + the
  // lane offset, on the lane cycle that holds that time.
  task automatic make_sets(input int sets, input logic spread);
    longint period_ps;
    longint set_ps;
    longint spacing_ps;
    longint offset_ps [4];
    longint latest_ps;
    longint time_ps;
    int line;
    int lines;
    if (sets > SET_LIMIT) fail($sformatf("bench: %0d sets, at most %0d", sets, SET_LIMIT));
    period_ps = longint'(period * 1000.0);
    set_ps = longint'(BLOCK_SYMBOLS) * SYMBOL_PS;
    spacing_ps = spread ? longint'(SYMBOL_PS) / 4 : period_ps;
    latest_ps = 0;
    for (int k = 0; k < 4; k++) begin
      offset_ps[k] = 16 * period_ps + (spread ? longint'($urandom_range(0, 170)) * 1000 : 0);
      if (offset_ps[k] > latest_ps) latest_ps = offset_ps[k];
    end
    lines = int'((latest_ps + sets * set_ps + 3 * spacing_ps) / period_ps) + 16;
    if (lines > LANE_DEPTH) fail($sformatf("bench: %0d sets take %0d lane cycles, the bench holds %0d", sets, lines, LANE_DEPTH));

    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < lines; i++) lane_lines[k][i] = '0;
      for (int m = 0; m < sets; m++) begin
        set_first_line[m][k] = lines;
        set_last_line[m][k] = 0;
        for (int n = 0; n < BLOCK_SYMBOLS; n++) begin
          for (int l = 0; l < 4; l++) begin
            time_ps = offset_ps[k] + m * set_ps + n * SYMBOL_PS + l * spacing_ps;
            line = int'(time_ps / period_ps);
            if (lane_lines[k][line][34]) fail($sformatf("bench: two symbols on lane %0d cycle %0d", k, line));
            lane_lines[k][line] = {4'h0, 1'(n == 0), 1'b1, 2'(l), 32'($urandom)};
            if (line < set_first_line[m][k]) set_first_line[m][k] = line;
            if (line > set_last_line[m][k]) set_last_line[m][k] = line;
          end
        end
      end
      lane_count[k] = lines;
      lane_end[k] = lines;
    end
    set_count = sets;
    check_lane_rules();
    $display("%0d sets, lane offsets %0d %0d %0d %0d ps, subcarriers %0d ps apart", sets,
             offset_ps[0], offset_ps[1], offset_ps[2], offset_ps[3], spacing_ps);
  endtask

  task automatic play_sets();
    for (int s = 0; s < 16; s++) set_fill[s] = 0;
    set_starts = 0;
    lane_stop = 4'h0;
    lane_hold_start = 4'h0;
    for (int k = 0; k < 4; k++) begin
      lane_ptr[k] = 0;
      lane_idle[k] = 0;
    end
    lane_play = 4'hF;
  endtask

  // A set begins with the first start marker more than half a period after the one before.
  function automatic void pass_symbol(input int s, input logic first);
    if (first) begin
      if (set_start_cycle < 0 || real'(core_cycle - set_start_cycle) > set_period_ns / period / 2.0) begin
        set_starts++;
        set_start_time = $realtime;
      end
      set_start_cycle = core_cycle;
      if (lane_restarted && s / 4 == stop_lane) rejoined[s] = 1'b1;
      if (s == 0 && rejoined[0]) sc0_exempt = 1'b0;
      set_fill[s] = 1;
    end else if (set_fill[s] > 0) begin
      set_fill[s]++;
    end
    if (set_fill[s] == BLOCK_SYMBOLS) begin
      set_fill[s] = 0;
      block_complete(s);
    end
  endfunction

  function automatic void block_complete(input int s);
    block_record_t record;
    if (engine_running && early_writes < 0) early_writes = part_writes - raise_writes;
    arrival_mask[s] = 1'b1;
    if (&arrival_mask) begin
      arrivals++;
      arrival_mask = '0;
    end
    if (s == 0 && engine_running && !sc0_exempt) begin
      record.done = core_cycle;
      record.taken = -1;
      record.excused = 1'b0;
      block_records.push_back(record);
    end
    if (lane_missing && rejoined[s]) begin
      missing_left--;
      if (missing_left == 0) lane_missing = 1'b0;
    end
  endfunction

  // Subcarriers first to last of the current pass have no write.
  function automatic void pass_gap(input int first, input int last);
    int unexcused;
    unexcused = 0;
    for (int g = first; g <= last; g++) begin
      if (pass_excused && g / 4 == stop_lane) excused_skips++;
      else unexcused++;
    end
    if (unexcused > 0) miss($sformatf("a pass skips %0d of subcarriers %0d to %0d", unexcused, first, last));
  endfunction

  // The deadlines of a stopped lane's subcarriers lengthen the pass that skips them.
  function automatic void block_resolved(input longint done, input logic excused);
    int cycles;
    if (excused) return;
    cycles = int'(core_cycle - done);
    if (cycles > part_block_max) part_block_max = cycles;
    if (cycles > SET_BLOCK_LIMIT) begin
      miss($sformatf("the write of subcarrier 15 comes %0d core cycles after the block of subcarrier 0 that completed at cycle %0d, limit %0d",
                     cycles, done, SET_BLOCK_LIMIT));
    end
  endfunction

  // A write of index s at most that of the write before it begins a pass. Once passes are
  // strict, every pass writes 0 to 15 in order. Only the stopped lane's subcarriers may be
  // missing, in a pass whose first write comes before that lane's first blocks started after
  // the restart have completed, since the lane missed the start of that pass's set. In such a
  // pass a late block of that lane may also be taken up to its deadline, so the write spacing
  // is not checked into its subcarriers.
  function automatic void pass_write(input int s);
    int step;
    part_writes++;
    if (writes_forbidden) miss($sformatf("coefficient write of subcarrier %0d after the last pass with run at 0", s));
    if (pass_last < 0 || s <= pass_last) begin
      if (pass_strict && pass_last >= 0 && pass_last < 15) pass_gap(pass_last + 1, 15);
      if (run_armed) pass_strict = 1'b1;
      pass_excused = lane_missing;
      if (pass_strict && s > 0) pass_gap(0, s - 1);
    end else if (pass_strict) begin
      if (s > pass_last + 1) begin
        pass_gap(pass_last + 1, s - 1);
      end else if (!(pass_excused && s / 4 == stop_lane)) begin
        step = int'(core_cycle - pass_last_cycle);
        if (step > part_step_max) part_step_max = step;
        if (step > SET_STEP_LIMIT) miss($sformatf("%0d core cycles from the write of subcarrier %0d to %0d, limit %0d", step, pass_last, s, SET_STEP_LIMIT));
      end
    end
    if (pass_strict) strict_writes++;

    // block time
    if (s == 0) begin
      foreach (block_records[i]) begin
        if (block_records[i].taken < 0 && core_cycle - block_records[i].done >= longint'(TAKE_MIN_CYCLES)) begin
          block_records[i].taken = core_cycle;
          block_records[i].excused = pass_excused;
        end
      end
    end
    if (s == 15) begin
      while (block_records.size() > 0 && block_records[0].taken >= 0) begin
        block_resolved(block_records[0].done, block_records[0].excused);
        void'(block_records.pop_front());
      end
    end
    pass_last = s;
    pass_last_cycle = core_cycle;
  endfunction

  always @(posedge core_clk) begin
    if (pass_monitor) begin
      while (block_records.size() > 0 && core_cycle - block_records[0].done > 3 * SET_BLOCK_LIMIT) begin
        if (!block_records[0].excused) begin
          miss($sformatf("no write of subcarrier 15 within %0d core cycles of the block of subcarrier 0 that completed at cycle %0d",
                         3 * SET_BLOCK_LIMIT, block_records[0].done));
        end
        void'(block_records.pop_front());
      end
    end
  end

  task automatic wait_set_phase(input int index, input real fraction);
    realtime delay;
    wait (set_starts > index);
    if (set_starts != index + 1) fail($sformatf("bench: set %0d began before the test waited for it", index));
    delay = fraction * set_period_ns - ($realtime - set_start_time);
    if (delay < 0.0) fail($sformatf("bench: %0.2f of set %0d has passed", fraction, index));
    #(delay);
  endtask

  task automatic raise_run(input string what);
    writes_forbidden = 1'b0;
    run_armed = 1'b0;
    pass_strict = 1'b0;
    raise_writes = part_writes;
    early_writes = -1;
    apb_write(ADDR_CTRL, 32'h1);
    arrival_mask = '0;
    arrivals = 0;
    wait_engine(32'h1, 32'h1, what);
    engine_running = 1'b1;
  endtask

  // Blocks that no pass has taken by now are not checked.
  task automatic clear_run();
    engine_running = 1'b0;
    while (block_records.size() > 0 && block_records[block_records.size() - 1].taken < 0) void'(block_records.pop_back());
    apb_write(ADDR_CTRL, 32'h0);
    wait_engine(32'h2, 32'h0, "the end of the pass in progress");
    writes_forbidden = 1'b1;
  endtask

  // Every raise of run in this test comes after the window of the last complete set has closed,
  // so no pass may write before a block of the next set completes.
  function automatic void check_early_writes();
    if (early_writes != 0) miss($sformatf("%0d coefficient writes after run rose and before the next block completed, with no complete set in its window", early_writes));
  endfunction

  // SKIP_COUNT as the set arrives, and PASS_COUNT once the first pass after it has written.
  task automatic open_window();
    logic [31:0] rdata;
    realtime limit;
    check_early_writes();
    run_armed = 1'b1;
    strict_writes = 0;
    excused_skips = 0;
    window_passes = -1;
    apb_read(ADDR_SKIP_COUNT, rdata);
    window_skips = int'(rdata);
    limit = $realtime + 0.25 * set_period_ns;
    while (!pass_strict && $realtime < limit) #(10.0);
    if (!pass_strict) begin
      miss("no pass writes within a quarter of a set period of a whole set");
      return;
    end
    apb_read(ADDR_PASS_COUNT, rdata);
    window_passes = int'(rdata);
  endtask

  // At a quiet point: the engine idle and no pass due.
  task automatic close_window(input string what);
    logic [31:0] rdata;
    int passes;
    int skips;
    int drops [4];
    int overflows [4];
    if (pass_strict && pass_last >= 0 && pass_last < 15) pass_gap(pass_last + 1, 15);
    pass_last = -1;
    foreach (block_records[i]) begin
      if (!block_records[i].excused) miss($sformatf("no write of subcarrier 15 for the block of subcarrier 0 that completed at cycle %0d", block_records[i].done));
    end
    block_records.delete();

    apb_read(ADDR_PASS_COUNT, rdata);
    passes = (window_passes >= 0) ? int'(rdata) - window_passes : -1;
    apb_read(ADDR_SKIP_COUNT, rdata);
    skips = int'(rdata) - window_skips;
    if (!run_armed) begin
      miss("no whole set arrived after run rose");
    end else begin
      if (skips != excused_skips) miss($sformatf("SKIP_COUNT rose by %0d once a whole set had arrived, %0d of them the stopped lane's", skips, excused_skips));
      if (window_passes >= 0 && 16 * passes - excused_skips != strict_writes) begin
        miss($sformatf("PASS_COUNT rose by %0d from the first pass after a whole set, which wrote %0d corrections, %0d expected",
                       passes, strict_writes, 16 * passes - excused_skips));
      end
    end
    apb_read(ADDR_COEF_COUNT, rdata);
    if (int'(rdata) != part_writes) miss($sformatf("COEF_COUNT reads %0d, the port had %0d writes", rdata, part_writes));
    for (int k = 0; k < 4; k++) begin
      apb_read(ADDR_DROP_COUNT + 12'(4 * k), rdata);
      drops[k] = int'(rdata);
      if (rdata != 0) miss($sformatf("DROP_COUNT[%0d] reads %0d", k, rdata));
      apb_read(ADDR_OVERFLOW_COUNT + 12'(4 * k), rdata);
      overflows[k] = int'(rdata);
      if (rdata != 0) miss($sformatf("OVERFLOW_COUNT[%0d] reads %0d", k, rdata));
    end
    $display("part %0d, %s: drops %0d %0d %0d %0d, overflows %0d %0d %0d %0d; after a whole set %0d skips (%0d of the stopped lane), %0d passes with %0d writes; largest block %0d cycles, largest step %0d cycles; %0d misses",
             part, what, drops[0], drops[1], drops[2], drops[3], overflows[0], overflows[1], overflows[2], overflows[3],
             skips, excused_skips, passes, strict_writes, part_block_max, part_step_max, part_misses);
    run_armed = 1'b0;
    pass_strict = 1'b0;
  endtask

  task automatic begin_part();
    part++;
    part_misses = 0;
    part_writes = 0;
    part_block_max = 0;
    part_step_max = 0;
    pass_last = -1;
    run_armed = 1'b0;
    pass_strict = 1'b0;
    writes_forbidden = 1'b0;
    block_records.delete();
  endtask

  task automatic settle_after_resets(input string what);
    apb_align();
    wait_core_ready();
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CTRL, 32'h0, what);
    apb_expect_masked(ADDR_ENGINE_STATUS, 32'h3, 32'h0, what);
    check_counters_clear(what);
  endtask

  task automatic phase_power_up();
    core_release = $realtime + core_reset_min_ns();
    fork
      begin
        #(core_reset_min_ns());
        core_rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_MIN_CYCLES) @(posedge bus_clk);
        #(bus_drive);
        apb_rst_n = 1'b1;
      end
    join
    settle_after_resets("after power-up");
  endtask

  task automatic phase_resets();
    fork
      core_reset_pulse(core_reset_min_ns());
      begin
        apb_align();
        apb_reset_pulse(APB_RESET_MIN_CYCLES);
      end
    join
    settle_after_resets("after both minimum resets");
  endtask

  // Sets A to D: A is ready when run rises at the fraction of B, and the pass on C is the last.
  task automatic run_phase_part(input real fraction, input logic spread);
    string what;
    string starts;
    begin_part();
    starts = spread ? "spread" : "together";
    what = $sformatf("run at %0.3f of a set, starts %s", fraction, starts);
    make_sets(4, spread);
    play_sets();
    wait_set_phase(1, fraction);
    raise_run(what);
    wait (arrivals > 0);
    open_window();
    wait_set_phase(3, 0.5);
    clear_run();
    close_window(what);
    wait_playback();
  endtask

  // The clock stops in mid-block. With the default times the rest of the block then ends out of
  // step, shortly before the next set arrives, and the lane drives nothing up to the next set
  // start, where it takes up the sets again.
  task automatic stop_lane_clock(input int lane, input int open_set, input real stopped_ns);
    int reference;
    int lag;
    int last;
    int rejoin;
    int resume;
    stop_lane = lane;
    missing_left = 4;
    lane_missing = 1'b1;
    lane_restarted = 1'b0;
    rejoined = '0;
    sc0_exempt = lane == 0;
    lane_clock_on[lane] = 1'b0;
    #(stopped_ns);

    reference = (lane + 1) % 4;
    lag = lane_ptr[reference] - lane_ptr[lane];
    last = set_last_line[open_set][lane];
    if (lane_ptr[lane] > last) fail("bench: the stopped lane had completed its block");
    rejoin = -1;
    for (int m = open_set + 1; m < set_count && rejoin < 0; m++) begin
      if (set_first_line[m][lane] - lag > last + 8) rejoin = m;
    end
    if (rejoin < 0) fail("bench: no set is left for the stopped lane");
    resume = set_first_line[rejoin][lane] - lag;
    for (int i = last + 1; i < resume; i++) lane_lines[lane][i] = '0;
    for (int i = resume; i + lag < lane_end[lane]; i++) lane_lines[lane][i] = lane_lines[lane][i + lag];
    lane_end[lane] = lane_end[lane] - lag;
    lane_restarted = 1'b1;
    lane_clock_on[lane] = 1'b1;
    $display("lane %0d stopped for %0.1f ns (%0d cycles), its block of set %0d ends out of step, set %0d on it starts with the others",
             lane, stopped_ns, lag, open_set, rejoin);
  endtask

  // Sets A to I: run at the fraction of B, cleared in D, set again in E, a lane stopped in F.
  task automatic run_last_part(input real fraction, input real again, input int lane, input real stop_at, input real stopped);
    string what;
    begin_part();
    what = $sformatf("run at %0.3f of a set, starts spread", fraction);
    make_sets(9, 1'b1);
    play_sets();
    wait_set_phase(1, fraction);
    raise_run(what);
    wait (arrivals > 0);
    open_window();
    wait_set_phase(3, 0.5);
    clear_run();
    close_window(what);

    what = $sformatf("run cleared, set again at %0.3f of a set, lane %0d stopped", again, lane);
    wait_set_phase(4, again);
    raise_run(what);
    wait (arrivals > 0);
    fork
      open_window();
      begin
        wait_set_phase(5, stop_at);
        stop_lane_clock(lane, 5, stopped * set_period_ns);
      end
    join
    wait_playback();
    #((SET_BLOCK_LIMIT + 200) * period);
    wait_engine(32'h2, 32'h0, "the end of the last pass");
    close_window(what);
    if (lane_missing) fail("bench: the stopped lane did not complete a block after its restart");
  endtask

  // Sets A to C after a reset: run rises in C once the window of B has closed. B is complete but
  // no longer eligible, so no pass may write before C completes, and the pass of C then starts.
  task automatic run_closed_part(input real fraction);
    string what;
    begin_part();
    engine_running = 1'b0;
    what = $sformatf("run at %0.3f of the third set, starts together", fraction);
    make_sets(3, 1'b0);
    play_sets();
    wait_set_phase(2, fraction);
    raise_run(what);
    wait (arrivals > 0);
    open_window();
    $display("part %0d, %s: %0d writes before the third set completed; %0d misses", part, what, early_writes, part_misses);
  endtask

  task automatic run_pass_phase();
    int step;
    int lane;
    real stop_at;
    real stopped;
    if (MEAS_LANES != 4 && MEAS_LANES != 1) fail($sformatf("the sets are made for MEAS_LANES 1 and 4, not %0d", MEAS_LANES));
    set_period_ns = real'(BLOCK_SYMBOLS * SYMBOL_PS) / 1000.0;
    lane = 2;
    stop_at = 0.4;
    stopped = 0.93;
    void'($value$plusargs("stop_lane=%d", lane));
    void'($value$plusargs("stop_at=%f", stop_at));
    void'($value$plusargs("stopped=%f", stopped));
    $display("MEAS_LANES %0d: sets %0.0f ns apart, block limit %0d cycles, write spacing limit %0d cycles",
             MEAS_LANES, set_period_ns, SET_BLOCK_LIMIT, SET_STEP_LIMIT);
    pass_monitor = 1'b1;
    phase_power_up();

    // The simulator copies a task into every place that calls it, so each step is called once.
    step = 0;
    do begin
      if (step > 0) phase_resets();
      if (step < 3) run_phase_part(0.125 + 0.25 * real'(step), step == 1);
      else if (step == 3) run_last_part(0.875, 0.5, lane, stop_at, stopped);
      else run_closed_part(0.25);
      step++;
    end while (step < 5);
    if (misses > 0) fail($sformatf("%0d misses of the pass start checks", misses));
  endtask

  // MAIN
  initial begin
    int permutation [4];
    int swap;
    int other;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_dir)) case_dir = {"tests/cases/", test_name};
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    void'($urandom(seed));
    half_period = period / 2.0;

    // test mode clocks
    test_mode = test_name == "scan_clock";
    if (test_mode) bus_period = period;
    bus_drive = bus_period / 10.0;
    apb_phase = real'($urandom_range(1, 99)) / 10.0;
    for (int k = 0; k < 4; k++) permutation[k] = k;
    for (int k = 3; k > 0; k--) begin
      other = $urandom_range(0, k);
      swap = permutation[k];
      permutation[k] = permutation[other];
      permutation[other] = swap;
    end
    for (int k = 0; k < 4; k++) begin
      lane_phase[k] = period * (real'(permutation[k]) + real'($urandom_range(50, 950)) / 1000.0) / 4.0;
    end
    for (int s = 0; s < 16; s++) begin
      block_fill[s] = 0;
      blocks_done[s] = 0;
      blocks_cut[s] = 0;
      starts_closed[s] = 0;
      sc_writes[s] = 0;
    end
`ifndef BENCH_MEAS_LANES
    if (MEAS_LANES != 4) fail("the design takes MEAS_LANES only in a build with BENCH_MEAS_LANES defined");
`endif
    if (test_name == "run_phase") begin
      watchdog_ns = 40.0 * real'(BLOCK_SYMBOLS * SYMBOL_PS) / 1000.0 + 100000.0;
    end else begin
      load_case();
      watchdog_ns = (4.0 * real'(lane_count[0]) + 150000.0) * period;
    end
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    $display("test %s, seed %0d, core period %0.3f ns, lane phases %0.3f %0.3f %0.3f %0.3f ns",
             test_name, seed, period, lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3]);
    clocks_ready = 1'b1;

    case (test_name)
      "workload": run_traffic(1'b1);
      "traffic": run_traffic(1'b0);
      "scan_clock": run_traffic(1'b0);
      "skew": begin
        run_traffic(1'b0);
        release_between_starts();
      end
      "resets": run_resets();
      "reset_min": run_reset_min();
      "stopped_lane": run_stopped_lane();
      "case": run_case();
      "locked_half": run_locked_half();
      "run_phase": run_pass_phase();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d coefficient writes checked in the last playback, %.1f us simulated", coef_ptr, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end
endmodule
