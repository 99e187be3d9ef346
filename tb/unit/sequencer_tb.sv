/* verilator lint_off INITIALDLY */
module sequencer_tb;

  localparam int PERIOD = 952;
  localparam int LANE_DRAIN = 8;
  localparam int READ_LATENCY = 5;
  localparam int ACCUM_LATENCY = 5;
  localparam int X2_LATENCY = 100;
  localparam int UPDATE_LATENCY = 120;
  localparam int COEF_LATENCY = 12;
  localparam int INIT_LATENCY = 30;

  // Block sets
  localparam int SET_GAP = 4096;
  localparam int SET_WINDOW = 256;
  localparam int BLOCK_CYCLES = 4294;   // 511 symbol intervals of 8 ns
  localparam int PASS_LATENCY = 4;      // from a completion in the writer to pass_start
  localparam int TAKE_AFTER_X2 = 21;    // from x'' of subcarrier 14 to the take of 15
  localparam int WINDOW_LAST = SET_WINDOW + 2; // last pass_start on the older set, from the next set's first start
  localparam int LANE_LAG = 2150;       // about half a set period

  // The stand-ins make a pass of 4,303 cycles, so the bench's sets come every 4,400 cycles,
  // above the rules' 4,302.
  localparam int SET_PERIOD = 4400;

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic        run = 1'b0;
  logic [15:0] ready;
  logic [15:0] ready_half;
  logic [15:0] opened;
  logic [15:0] completed;
  logic [15:0] take;
  logic [15:0] unlock;
  logic        stream_start;
  logic [3:0]  stream_sc;
  logic        stream_half;
  logic        stream_done;
  logic        lane_clear;
  logic        accum_start;
  logic        accum_done;
  logic        init_start;
  logic        init_done;
  logic        upd_start;
  logic [3:0]  upd_sc;
  logic        upd_first;
  logic        x2_valid;
  logic        upd_done;
  logic        coef_req;
  logic [3:0]  coef_req_sc;
  logic        coef_req_port;
  logic        coef_done;
  logic        pass_start;
  logic        pass_end;
  logic        skip;
  logic        engine_ready;
  logic        pass_active;

  block_sequencer #(
    .LANE_DRAIN (LANE_DRAIN)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .run           (run),
    .ready         (ready),
    .ready_half    (ready_half),
    .opened        (opened),
    .completed     (completed),
    .take          (take),
    .unlock        (unlock),
    .stream_start  (stream_start),
    .stream_sc     (stream_sc),
    .stream_half   (stream_half),
    .stream_done   (stream_done),
    .lane_clear    (lane_clear),
    .accum_start   (accum_start),
    .accum_done    (accum_done),
    .init_start    (init_start),
    .init_done     (init_done),
    .upd_start     (upd_start),
    .upd_sc        (upd_sc),
    .upd_first     (upd_first),
    .x2_valid      (x2_valid),
    .upd_done      (upd_done),
    .coef_req      (coef_req),
    .coef_req_sc   (coef_req_sc),
    .coef_req_port (coef_req_port),
    .coef_done     (coef_done),
    .pass_start    (pass_start),
    .pass_end      (pass_end),
    .skip          (skip),
    .engine_ready  (engine_ready),
    .pass_active   (pass_active)
  );

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // BLOCK WRITERS
  // start and complete are the writers' block events, opened and completed their registered copies.
  // Sets are counted here from the block starts, with ids that go on across resets.
  logic [15:0] start = '0;
  logic [15:0] complete = '0;
  logic [15:0] locked;
  logic [15:0] lock_half;
  int          set_count = 0;
  int          set_current = -1;
  int          set_open_cycle [int];
  int          set_first_done [int];
  int          open_set [16];
  int          ready_set [16];
  int          start_cycle [16];
  int          complete_cycle [16];
  int          take_lead [16];
  int          pass_set = -1;

  always @(posedge clk) begin
    if (rst) begin
      ready <= '0;
      ready_half <= '0;
      opened <= '0;
      completed <= '0;
      locked <= '0;
      lock_half <= '0;
      set_current = -1;
      for (int s = 0; s < 16; s++) begin
        open_set[s] = -1;
        ready_set[s] = -1;
        complete_cycle[s] = -10;
      end
    end else begin
      opened <= start;
      completed <= complete;
      if (pass_start) begin
        pass_set = -1;
      end

      // Every take of a pass is of one set, except that a block that completes one or two
      // cycles before the take is taken in place of the ready block that the sequencer checked.
      for (int s = 0; s < 16; s++) begin
        if (take[s]) begin
          take_lead[s] = complete[s] ? 0 : cycle - complete_cycle[s];
        end
        if (take[s] && (pass_set < 0)) begin
          pass_set = ready_set[s];
        end else if (take[s] && (ready_set[s] != pass_set) && (take_lead[s] != 1) && (take_lead[s] != 2)) begin
          fail($sformatf("take of subcarrier %0d from set %0d in a pass of set %0d", s, ready_set[s], pass_set));
        end
      end
      if ((start != '0) && ((set_current < 0) || (cycle - set_open_cycle[set_current] >= SET_GAP))) begin
        set_current = set_count;
        set_count++;
        set_open_cycle[set_current] = cycle;
      end

      for (int s = 0; s < 16; s++) begin
        if (start[s]) begin
          open_set[s] = set_current;
          start_cycle[s] = cycle;
        end
        if (complete[s]) begin
          ready_set[s] = open_set[s];
          complete_cycle[s] = cycle;
          if ((open_set[s] >= 0) && !set_first_done.exists(open_set[s])) begin
            set_first_done[open_set[s]] = cycle;
          end
        end
        if (take[s] && !ready[s]) begin
          fail($sformatf("take of subcarrier %0d without a ready block", s));
        end
        if (take[s] && locked[s]) begin
          fail($sformatf("take of subcarrier %0d while a half is locked", s));
        end
        if (unlock[s] && !locked[s]) begin
          fail($sformatf("unlock of subcarrier %0d without a lock", s));
        end
        if (complete[s]) begin
          ready[s] <= 1'b1;
          ready_half[s] <= !ready_half[s];
        end else if (take[s]) begin
          ready[s] <= 1'b0;
        end
        if (take[s]) begin
          locked[s] <= 1'b1;
          lock_half[s] <= ready_half[s];
        end else if (unlock[s]) begin
          locked[s] <= 1'b0;
        end
      end
    end
  end

  // STATE VERSION AND LANES' CORRECTION
  int version = 0;
  int x2_version [16];
  int lane_coef_sc = -1;
  int lane_coef_version = -1;

  // READ MUX
  logic stream_busy = 1'b0;
  int   stream_wait = 0;
  int   stream_words = 0;
  int   last_word_cycle = 0;
  int   stream_gaps = 0;
  int   stream_start_cycle [16];

  always @(posedge clk) begin
    stream_done <= 1'b0;
    if (stream_start) begin
      stream_start_cycle[stream_sc] = cycle;
      if (stream_busy) begin
        fail("stream start during a stream");
      end
      if (!lane_clear) begin
        fail("stream start without lane clear");
      end
      if (!locked[stream_sc] || (lock_half[stream_sc] != stream_half)) begin
        fail($sformatf("stream of subcarrier %0d from a half that is not locked", stream_sc));
      end
      if ((lane_coef_sc != int'(stream_sc)) || (lane_coef_version != version)) begin
        fail($sformatf("stream of subcarrier %0d with the lanes' correction of %0d", stream_sc, lane_coef_sc));
      end
      stream_busy <= 1'b1;
      stream_wait <= READ_LATENCY - 2;
      stream_words <= 0;
    end else if (lane_clear) begin
      fail("lane clear without stream start");
    end
    if (stream_busy) begin
      if (stream_wait > 0) begin
        stream_wait <= stream_wait - 1;
      end else if ((stream_gaps == 0) || ($urandom_range(0, stream_gaps) != 0)) begin
        stream_words <= stream_words + 1;
        if (stream_words == 127) begin
          stream_done <= 1'b1;
          stream_busy <= 1'b0;
          last_word_cycle <= cycle + 1;
        end
      end
    end
  end

  // The half is unlocked right after its last word
  always @(posedge clk) begin
    if ((unlock != '0) && ((unlock != 16'(1 << stream_sc)) || (cycle != last_word_cycle + 1))) begin
      fail($sformatf("unlock %04h after the last word of subcarrier %0d", unlock, stream_sc));
    end
  end

  // LANES AND ACCUMULATOR
  int accum_wait = -1;

  always @(posedge clk) begin
    accum_done <= 1'b0;
    if (accum_start) begin
      if (cycle != last_word_cycle + LANE_DRAIN) begin
        fail($sformatf("accumulation starts %0d cycles after the last word", cycle - last_word_cycle));
      end
      accum_wait <= ACCUM_LATENCY - 2;
    end else if (accum_wait > 0) begin
      accum_wait <= accum_wait - 1;
    end else if (accum_wait == 0) begin
      accum_done <= 1'b1;
      accum_wait <= -1;
    end
  end

  // UPDATE ENGINE
  int   engine_count = -1;
  logic engine_init = 1'b0;
  int   engine_sc = 0;
  int   pass_updates = 0;
  int   last_update_sc = -1;
  int   init_count = 0;
  int   done_cycle [16];

  always @(posedge clk) begin
    init_done <= 1'b0;
    x2_valid <= 1'b0;
    upd_done <= 1'b0;
    if (init_start) begin
      init_count++;
      if (engine_count >= 0) begin
        fail("initialization while the engine is busy");
      end
      if (pass_active) begin
        fail("initialization during a pass");
      end
      engine_init <= 1'b1;
      engine_count <= 0;
      version <= version + 1;
    end
    if (upd_start) begin
      if (engine_count >= 0) begin
        fail("update start while the engine is busy");
      end
      if (upd_first != (pass_updates == 0)) begin
        fail($sformatf("upd_first %0d on update %0d of the pass", upd_first, pass_updates));
      end
      if (int'(upd_sc) <= last_update_sc) begin
        fail($sformatf("update of subcarrier %0d after %0d", upd_sc, last_update_sc));
      end
      if (int'(upd_sc) != int'(stream_sc)) begin
        fail("update of another subcarrier than the one streamed");
      end
      pass_updates++;
      last_update_sc = int'(upd_sc);
      engine_init <= 1'b0;
      engine_sc <= int'(upd_sc);
      engine_count <= 0;
    end else if (engine_count >= 0) begin
      engine_count <= engine_count + 1;
      if (engine_init && (engine_count == INIT_LATENCY - 2)) begin
        init_done <= 1'b1;
        engine_count <= -1;
      end
      if (!engine_init && (engine_count == X2_LATENCY - 2)) begin
        x2_valid <= 1'b1;
        version <= version + 1;
        x2_version[engine_sc] <= version + 1;
      end
      if (!engine_init && (engine_count == UPDATE_LATENCY - 2)) begin
        upd_done <= 1'b1;
        engine_count <= -1;
        done_cycle[engine_sc] <= cycle + 1;
      end
    end
  end

  // COEFFICIENT WRITER
  int          coef_count = -1;
  int          coef_version = 0;
  logic        coef_port = 1'b0;
  int          coef_sc = 0;
  logic [15:0] port_written;
  logic [15:0] skipped;
  int          port_count = 0;
  int          last_port_sc = -1;

  always @(posedge clk) begin
    coef_done <= 1'b0;
    if (coef_req) begin
      if (coef_count >= 0) begin
        fail("coefficient request while busy");
      end
      if (coef_req_port) begin
        if (version != x2_version[coef_req_sc]) begin
          fail($sformatf("port correction of %0d not from its x''", coef_req_sc));
        end
        if (int'(coef_req_sc) <= last_port_sc) begin
          fail($sformatf("port correction of %0d after %0d", coef_req_sc, last_port_sc));
        end
        last_port_sc = int'(coef_req_sc);
      end
      coef_count <= COEF_LATENCY - 2;
      coef_version <= version;
      coef_port <= coef_req_port;
      coef_sc <= int'(coef_req_sc);
    end else if (coef_count > 0) begin
      coef_count <= coef_count - 1;
    end else if (coef_count == 0) begin
      coef_count <= -1;
      coef_done <= 1'b1;
      if (version != coef_version) begin
        fail("state changed during a coefficient request");
      end
      if (coef_port) begin
        port_written[coef_sc] <= 1'b1;
        port_count <= port_count + 1;
      end else begin
        lane_coef_sc <= coef_sc;
        lane_coef_version <= version;
      end
    end
  end

  // The lanes ask for the next subcarrier in the cycle after x2_valid
  always @(posedge clk) begin
    if (x2_valid && (engine_sc != 15)) begin
      @(posedge clk);
      if (!coef_req || coef_req_port || (int'(coef_req_sc) != engine_sc + 1)) begin
        fail("no lanes' request in the cycle after x2_valid");
      end
    end
  end

  // PASS RECORD
  int pass_start_cycle = 0;
  int pass_end_cycle = 0;
  int skip_cycle [16];
  int pass_count = 0;
  int turn = 0;
  int turn_cycle = 0;

  // Every pass, in order
  int          log_start [$];
  int          log_set [$];
  logic [15:0] log_written [$];
  logic [15:0] log_skipped [$];

  // Subcarriers are handled in order, each ending with a skip or with its update
  always @(posedge clk) begin
    if (pass_start) begin
      pass_start_cycle <= cycle;
      turn <= 0;
      turn_cycle <= cycle;
      pass_updates = 0;
      last_update_sc = -1;
      last_port_sc = -1;
      port_written <= '0;
      skipped <= '0;
      if (!engine_ready || !run) begin
        fail("pass start while not initialized or not running");
      end
    end
    // A skip is decided at the deadline, or at once when the turn comes later
    if (skip) begin
      if (cycle - 1 != max_int(pass_start_cycle + 256 + 264 * turn, turn_cycle)) begin
        fail($sformatf("skip of %0d at pass cycle %0d, turn from %0d", turn, cycle - 1 - pass_start_cycle,
                       turn_cycle - pass_start_cycle));
      end
      skipped[turn] <= 1'b1;
      skip_cycle[turn] <= cycle - pass_start_cycle;
      turn <= turn + 1;
      turn_cycle <= cycle;
    end
    if (upd_done) begin
      turn <= turn + 1;
      turn_cycle <= cycle + 1;
    end
    if (stream_start && (int'(stream_sc) != turn)) begin
      fail($sformatf("stream of subcarrier %0d on turn %0d", stream_sc, turn));
    end
    if (pass_end) begin
      foreach (log_set[entry]) begin
        if ((pass_set >= 0) && (log_set[entry] == pass_set)) begin
          fail($sformatf("set %0d served by a second pass", pass_set));
        end
      end
      pass_end_cycle <= cycle;
      pass_count <= pass_count + 1;
      log_start.push_back(pass_start_cycle);
      log_set.push_back(pass_set);
      log_written.push_back(port_written);
      log_skipped.push_back(skipped);
    end
  end

  function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // SCENARIO HELPERS
  task automatic tick(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic tick_until(input int target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  task automatic start_blocks(input logic [15:0] mask);
    start <= mask;
    @(posedge clk);
    start <= '0;
  endtask

  task automatic complete_blocks(input logic [15:0] mask);
    complete <= mask;
    @(posedge clk);
    complete <= '0;
  endtask

  task automatic wait_pass_end(input int limit);
    int waited;
    waited = 0;
    while (!pass_end && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (!pass_end) begin
      fail("pass does not end");
    end
    @(posedge clk);
  endtask

  task automatic check_pass(input string name, input logic [15:0] expected, input logic [15:0] exact_skips,
                            input int limit);
    int length;
    length = pass_end_cycle - pass_start_cycle;
    $display("%s: %0d cycles, written %04h, skipped %04h", name, length, port_written, skipped);
    if (port_written != expected) begin
      fail($sformatf("%s: coefficients written for %04h, expected %04h", name, port_written, expected));
    end
    if (skipped != ~expected) begin
      fail($sformatf("%s: skipped %04h, expected %04h", name, skipped, ~expected));
    end
    for (int s = 0; s < 16; s++) begin
      if (exact_skips[s] && (skip_cycle[s] != 256 + 264 * s + 1)) begin
        fail($sformatf("%s: skip of %0d at pass cycle %0d, deadline %0d", name, s, skip_cycle[s] - 1, 256 + 264 * s));
      end
    end
    if (length > limit) begin
      fail($sformatf("%s: pass takes %0d cycles", name, length));
    end
  endtask

  // TRAFFIC PLANS
  // Block starts and completions by cycle of a playback
  logic [15:0] plan_start [];
  logic [15:0] plan_complete [];
  int          skew_even [16];
  int          skew_split [16];
  int          skew_lag [16];
  int          case_sets = 0;
  int          case_passes = 0;

  task automatic plan_new(input int sets);
    plan_start = new [sets * SET_PERIOD + BLOCK_CYCLES + 256];
    plan_complete = new [plan_start.size()];
    foreach (plan_start[t]) begin
      plan_start[t] = '0;
      plan_complete[t] = '0;
    end
  endtask

  // Set n: subcarrier s starts at n x SET_PERIOD + skew[s] and completes BLOCK_CYCLES later
  task automatic plan_set(input int n, input logic [15:0] starts, input logic [15:0] completions, input int skew [16]);
    for (int s = 0; s < 16; s++) begin
      if (starts[s]) begin
        plan_start[n * SET_PERIOD + skew[s]][s] = 1'b1;
      end
      if (completions[s]) begin
        plan_complete[n * SET_PERIOD + skew[s] + BLOCK_CYCLES][s] = 1'b1;
      end
    end
  endtask

  task automatic play();
    for (int t = 0; t < plan_start.size(); t++) begin
      start <= plan_start[t];
      complete <= plan_complete[t];
      @(posedge clk);
    end
    start <= '0;
    complete <= '0;
  endtask

  // Reset between cases, with run low, so that set and pass numbers count from the case
  task automatic restart();
    run <= 1'b0;
    while (pass_active) begin
      @(posedge clk);
    end
    tick(20);
    rst <= 1'b1;
    tick(5);
    rst <= 1'b0;
    tick(5);
    case_sets = set_count;
    case_passes = log_set.size();
  endtask

  task automatic wait_passes_done();
    tick(20);
    while (pass_active) begin
      @(posedge clk);
    end
    tick(20);
  endtask

  // Pass index of the case serves set index of the case and writes the subcarriers of written.
  // A start of -2 is not checked, -1 means the set's first completion.
  task automatic check_logged(input string name, input int index, input int set, input logic [15:0] written,
                              input int start_at);
    int entry;
    int expected_start;
    entry = case_passes + index;
    if (entry >= log_set.size()) begin
      fail($sformatf("%s: no pass %0d", name, index));
      return;
    end
    $display("%s, pass %0d: set %0d, written %04h, skipped %04h, start %0d", name, index, log_set[entry] - case_sets,
             log_written[entry], log_skipped[entry], log_start[entry]);
    if (log_set[entry] != case_sets + set) begin
      fail($sformatf("%s: pass %0d serves set %0d, expected %0d", name, index, log_set[entry] - case_sets, set));
    end
    if (log_written[entry] != written) begin
      fail($sformatf("%s: pass %0d writes %04h, expected %04h", name, index, log_written[entry], written));
    end
    if (log_skipped[entry] != ~written) begin
      fail($sformatf("%s: pass %0d skips %04h, expected %04h", name, index, log_skipped[entry], ~written));
    end
    expected_start = start_at;
    if ((start_at == -1) && set_first_done.exists(case_sets + set)) begin
      expected_start = set_first_done[case_sets + set] + PASS_LATENCY;
    end
    if ((start_at != -2) && (log_start[entry] != expected_start)) begin
      fail($sformatf("%s: pass %0d starts at %0d, expected %0d", name, index, log_start[entry], expected_start));
    end
  endtask

  task automatic check_pass_total(input string name, input int expected);
    if (log_set.size() - case_passes != expected) begin
      fail($sformatf("%s: %0d passes, expected %0d", name, log_set.size() - case_passes, expected));
    end
  endtask

  // SCENARIOS
  initial begin
    int passes_before;
    int origin;
    int first_done;
    int rise_cycle;
    int rise_latency;
    logic [15:0] lane_starts;
    logic [15:0] lane_completions;

    tick(5);
    rst <= 1'b0;
    tick(5);

    // Initialization on run rising
    run <= 1'b1;
    start_blocks(16'h0001);
    complete_blocks(16'h0001);
    tick(INIT_LATENCY + 5);
    if (init_count != 1 || !engine_ready) begin
      fail("no initialization after run rises");
    end
    wait_pass_end(5000);
    check_pass("first pass, subcarrier 0 only", 16'h0001, 16'hfffe, 4400);

    // All subcarriers ready, skewed within 200 cycles
    start_blocks(16'hffff);
    for (int s = 0; s < 16; s++) begin
      complete_blocks(16'(1 << s));
      tick(10);
    end
    wait_pass_end(5000);
    check_pass("full pass", 16'hffff, 16'h0000, 4400);
    for (int s = 1; s < 16; s++) begin
      $display("subcarrier %0d: %0d cycles from the previous update's end to its own, stream start %0d after",
               s, done_cycle[s] - done_cycle[s - 1], stream_start_cycle[s] - done_cycle[s - 1]);
    end
    // Sequencer's own cycles beyond the stand-ins' latencies
    if (done_cycle[15] - done_cycle[14] != 3 + READ_LATENCY + 127 + LANE_DRAIN + ACCUM_LATENCY + UPDATE_LATENCY) begin
      fail($sformatf("loop of %0d cycles", done_cycle[15] - done_cycle[14]));
    end

    // Subcarrier 0 never ready, reads with retries
    stream_gaps = 6;
    start_blocks(16'hfffe);
    complete_blocks(16'hfffe);
    wait_pass_end(5000);
    check_pass("subcarrier 0 never ready", 16'hfffe, 16'h0001, 5000);
    stream_gaps = 0;

    // Stopped lane 2, subcarrier 5 late but before its deadline
    start_blocks(16'hf0ff);
    complete_blocks(16'hf0df);
    tick(1400);
    complete_blocks(16'h0020);
    wait_pass_end(5000);
    check_pass("lane 2 stopped", 16'hf0ff, 16'h0f00, 4400);

    // Only lane 0 running, the last subcarrier skipped
    start_blocks(16'h000f);
    complete_blocks(16'h000f);
    wait_pass_end(5000);
    check_pass("lanes 1 to 3 stopped", 16'h000f, 16'hfff0, 4400);

    // Run falling mid-pass finishes the pass, then no pass starts
    start_blocks(16'hffff);
    complete_blocks(16'hffff);
    tick(1000);
    run <= 1'b0;
    wait_pass_end(5000);
    check_pass("run falling mid-pass", 16'hffff, 16'h0000, 4400);
    passes_before = pass_count;
    start_blocks(16'hffff);
    complete_blocks(16'hffff);
    tick(2000);
    if (pass_count != passes_before || pass_active) begin
      fail("a pass runs while run is low");
    end

    // Run rising again initializes before the waiting blocks are taken
    run <= 1'b1;
    tick(5);
    if (init_count != 2) begin
      fail("no initialization on the second run rising");
    end
    wait_pass_end(5000);
    check_pass("pass after the second initialization", 16'hffff, 16'h0000, 4400);

    // Run falling and rising within a pass initializes only after that pass
    start_blocks(16'hffff);
    complete_blocks(16'hffff);
    tick(1000);
    run <= 1'b0;
    tick(500);
    run <= 1'b1;
    wait_pass_end(5000);
    check_pass("run toggled mid-pass", 16'hffff, 16'h0000, 4400);
    tick(5);
    if (init_count != 3) begin
      fail("no initialization after a pass with run toggled");
    end
    start_blocks(16'hffff);
    complete_blocks(16'hffff);
    wait_pass_end(5000);
    check_pass("pass after the third initialization", 16'hffff, 16'h0000, 4400);

    // BLOCK SETS
    // Starts 12 cycles apart in subcarrier order, or those of lanes 2 and 3 first, so that
    // subcarriers 0 to 7 complete just after the next set opens.
    for (int s = 0; s < 16; s++) begin
      skew_even[s] = 12 * s;
      skew_split[s] = (s < 8) ? 150 + 6 * s : 10 + 6 * (s - 8);
    end

    // Run rising 1/8, 3/8, 5/8 and 7/8 of a set period into running traffic, and cleared in
    // between: the set completed before each rise is discarded, and the first pass starts at
    // the first completion of the set in progress.
    restart();
    plan_new(12);
    for (int n = 0; n < 12; n++) begin
      plan_set(n, 16'hffff, 16'hffff, skew_even);
    end
    origin = cycle;
    fork
      play();
      begin
        tick_until(origin + SET_PERIOD + SET_PERIOD / 8);
        run <= 1'b1;
        tick_until(origin + 3 * SET_PERIOD + SET_PERIOD / 2);
        run <= 1'b0;
        tick_until(origin + 4 * SET_PERIOD + SET_PERIOD * 3 / 8);
        run <= 1'b1;
        tick_until(origin + 6 * SET_PERIOD + SET_PERIOD / 2);
        run <= 1'b0;
        tick_until(origin + 7 * SET_PERIOD + SET_PERIOD * 5 / 8);
        run <= 1'b1;
        tick_until(origin + 9 * SET_PERIOD + SET_PERIOD / 2);
        run <= 1'b0;
        tick_until(origin + 10 * SET_PERIOD + SET_PERIOD * 7 / 8);
        run <= 1'b1;
      end
    join
    wait_passes_done();
    check_logged("run rising 1/8 into set 1", 0, 1, 16'hffff, -1);
    check_logged("run rising 1/8 into set 1", 1, 2, 16'hffff, -1);
    check_logged("run rising 3/8 into set 4", 2, 4, 16'hffff, -1);
    check_logged("run rising 3/8 into set 4", 3, 5, 16'hffff, -1);
    check_logged("run rising 5/8 into set 7", 4, 7, 16'hffff, -1);
    check_logged("run rising 5/8 into set 7", 5, 8, 16'hffff, -1);
    check_logged("run rising 7/8 into set 10", 6, 10, 16'hffff, -1);
    check_logged("run rising 7/8 into set 10", 7, 11, 16'hffff, -1);
    check_pass_total("run rising in running traffic", 8);

    // Set 1 completes just before (subcarriers 8 to 15) and just after (0 to 7) set 2 opens,
    // and the engine is ready only after set 2 opens. One pass serves all of set 1, though
    // subcarrier 0 still holds the untaken block of set 0.
    restart();
    plan_new(4);
    for (int n = 0; n < 4; n++) begin
      plan_set(n, 16'hffff, 16'hffff, skew_split);
    end
    origin = cycle;
    fork
      play();
      begin
        tick_until(origin + 2 * SET_PERIOD - 10);
        run <= 1'b1;
      end
    join
    wait_passes_done();
    check_logged("set across the next opening", 0, 1, 16'hffff, -2);
    if (log_start[case_passes] < set_open_cycle[case_sets + 2]) begin
      fail("bench: the pass of set 1 starts before set 2 opens");
    end
    if (log_start[case_passes] > set_open_cycle[case_sets + 2] + WINDOW_LAST) begin
      fail("the pass of set 1 starts after its window");
    end
    check_logged("set across the next opening", 1, 2, 16'hffff, -2);
    check_logged("set across the next opening", 2, 3, 16'hffff, -2);
    check_pass_total("set across the next opening", 3);

    // Lane 0 opens its blocks of sets 1, 5 and 8 and stops each time. Its blocks complete out
    // of step: those of set 1 while the engine is idle, those of set 5 after their deadlines in
    // the pass of set 5, and those of set 8 just after the pass of set 9 starts. None starts a
    // pass or is taken, and lane 0 rejoins at sets 4, 7 and 10.
    restart();
    run <= 1'b1;
    tick(INIT_LATENCY + 10);
    plan_new(11);
    lane_starts = 16'b0000_0101_1011_0011;
    lane_completions = 16'b0000_0100_1001_0001;
    for (int n = 0; n < 11; n++) begin
      plan_set(n, lane_starts[n] ? 16'hffff : 16'hfff0, lane_completions[n] ? 16'hffff : 16'hfff0, skew_even);
    end
    first_done = skew_even[4] + BLOCK_CYCLES;
    plan_complete[3 * SET_PERIOD + first_done - 60] = 16'h000f;
    plan_complete[5 * SET_PERIOD + first_done + 1500] = 16'h000f;
    plan_complete[9 * SET_PERIOD + first_done + 20] = 16'h000f;
    origin = cycle;
    fork
      play();
      begin
        tick_until(origin + 3 * SET_PERIOD + first_done - 60);
        if (pass_active) begin
          fail("bench: a pass is in progress at the out-of-step completion");
        end
      end
    join
    wait_passes_done();
    for (int n = 0; n < 11; n++) begin
      check_logged("lane 0 restarted out of step", n, n, lane_completions[n] ? 16'hffff : 16'hfff0, -1);
    end
    check_pass_total("lane 0 restarted out of step", 11);

    // A block of the next set completes 0 to 3 cycles before the take of subcarrier 15. One or
    // two cycles before, it is the block taken, and its completion starts no pass. Three before,
    // the sequencer sees it first and skips subcarrier 15. In the same cycle, the older block is
    // taken and the new one waits for the next pass.
    restart();
    run <= 1'b1;
    tick(INIT_LATENCY + 10);
    for (int lead = 0; lead < 4; lead++) begin
      origin = cycle;
      start_blocks(16'hffff);
      tick(500);
      complete_blocks(16'hffff);
      tick_until(origin + SET_GAP + 50);
      start_blocks(16'hffff);
      take_lead[15] = -1;
      if (!pass_active || (turn > 13)) begin
        fail("bench: the next set opens after the pass is past subcarrier 13");
      end
      while (!(x2_valid && (engine_sc == 14))) begin
        @(posedge clk);
      end
      tick(TAKE_AFTER_X2 - lead);
      complete_blocks(16'h8000);
      wait_pass_end(5000);
      if ((lead < 3) && (take_lead[15] != lead)) begin
        fail($sformatf("bench: completion %0d cycles before the take, planned %0d", take_lead[15], lead));
      end
      tick(100);
      complete_blocks(16'h7fff);
      first_done = complete_cycle[0];
      wait_pass_end(5000);
      check_logged($sformatf("completion %0d cycles before the take", lead), 2 * lead, 2 * lead,
                   (lead == 3) ? 16'h7fff : 16'hffff, -1);
      check_logged($sformatf("completion %0d cycles before the take", lead), 2 * lead + 1, 2 * lead + 1,
                   (lead == 1 || lead == 2) ? 16'h7fff : 16'hffff, (lead == 1 || lead == 2) ? first_done + PASS_LATENCY : -2);
    end
    check_pass_total("completion before the take", 8);

    // Set 2 opens while the pass of set 0 goes on, because run rises only after set 1 opens and
    // the pass of set 0 starts late in its window. The untaken block of subcarrier 15 of set 0
    // is discarded, and is not taken by the pass of set 2 either, which has the same parity. A
    // block of set 2 that completes in the pass of set 0 is not taken by it.
    restart();
    for (int round = 0; round < 2; round++) begin
      run <= 1'b0;
      start_blocks((round == 0) ? 16'hffff : 16'h7fff);
      tick(300);
      complete_blocks((round == 0) ? 16'hffff : 16'h7fff);
      tick(SET_GAP);
      start_blocks(16'hffff);
      origin = start_cycle[0];
      tick(150);
      run <= 1'b1;
      tick_until(origin + SET_GAP + 10);
      start_blocks(16'hffff);
      if (round == 1) begin
        tick(10);
        complete_blocks(16'h8000);
      end
      if (!pass_active || (turn == 15)) begin
        fail("bench: the pass of set 0 is not before subcarrier 15 when set 2 opens");
      end
      wait_pass_end(5000);
      tick(100);
      complete_blocks(16'h7fff);
      wait_pass_end(5000);
      check_logged($sformatf("set opening two after a pass's set, round %0d", round), 2 * round, 3 * round, 16'h7fff, -2);
      check_logged($sformatf("set opening two after a pass's set, round %0d", round), 2 * round + 1, 3 * round + 2,
                   (round == 0) ? 16'h7fff : 16'hffff, (round == 0) ? -1 : -2);
    end
    check_pass_total("set opening two after a pass's set", 4);

    // Block starts SET_GAP - 1 cycles apart are of one set, and SET_GAP cycles apart of two,
    // which are served oldest first.
    restart();
    run <= 1'b1;
    tick(INIT_LATENCY + 10);
    for (int gap = SET_GAP - 1; gap <= SET_GAP; gap++) begin
      start_blocks(16'h0001);
      tick(gap - 1);
      start_blocks(16'h0002);
      if (start_cycle[1] - start_cycle[0] != gap) begin
        fail($sformatf("bench: block starts %0d cycles apart, planned %0d", start_cycle[1] - start_cycle[0], gap));
      end
      tick(50);
      complete_blocks(16'h0003);
      wait_passes_done();
      tick(SET_GAP);
    end
    wait_passes_done();
    check_logged("block starts SET_GAP - 1 apart", 0, 0, 16'h0003, -1);
    check_logged("block starts SET_GAP apart", 1, 1, 16'h0001, -1);
    check_logged("block starts SET_GAP apart", 2, 2, 16'h0002, -2);
    check_pass_total("block starts near SET_GAP", 3);

    // With run rising after the next set opens, a pass that starts WINDOW_LAST cycles after that
    // set's first block start serves the older set, and one a cycle later finds it discarded.
    // The first round measures the cycles from run rising to the pass start.
    restart();
    for (int round = 0; round < 3; round++) begin
      run <= 1'b0;
      tick(2 * SET_GAP);
      start_blocks(16'hffff);
      tick(300);
      complete_blocks(16'hffff);
      tick(SET_GAP);
      start_blocks(16'hffff);
      origin = start_cycle[0];
      if (round == 0) begin
        run <= 1'b1;
        rise_cycle = cycle;
        wait_pass_end(5000);
        rise_latency = log_start[log_start.size() - 1] - rise_cycle;
      end else begin
        tick_until(origin + WINDOW_LAST + round - 1 - rise_latency);
        run <= 1'b1;
        tick(SET_WINDOW + 100);
        if ((round == 1) && (!pass_active || (pass_start_cycle - origin != WINDOW_LAST))) begin
          fail($sformatf("bench: pass start %0d cycles after the set opens, planned %0d", pass_start_cycle - origin, WINDOW_LAST));
        end
        wait_passes_done();
        if (round == 2) begin
          complete_blocks(16'hffff);
        end
        wait_passes_done();
      end
    end
    check_logged("pass start in the window", 1, 2, 16'hffff, -2);
    check_logged("pass start after the window", 2, 5, 16'hffff, -1);
    check_pass_total("pass start near the window end", 3);

    // Lane 0 stops after set 0, and sets 0 and 1 complete with run low. Run rises 1/8 into
    // set 2, and every pass starts at its set's first completion and writes subcarriers 4 to 15.
    restart();
    plan_new(6);
    plan_set(0, 16'hffff, 16'hffff, skew_even);
    for (int n = 1; n < 6; n++) begin
      plan_set(n, 16'hfff0, 16'hfff0, skew_even);
    end
    origin = cycle;
    fork
      play();
      begin
        tick_until(origin + 2 * SET_PERIOD + SET_PERIOD / 8);
        run <= 1'b1;
      end
    join
    wait_passes_done();
    for (int n = 2; n < 6; n++) begin
      check_logged("lane 0 stopped", n - 2, n, 16'hfff0, -1);
    end
    check_pass_total("lane 0 stopped", 4);

    // Lane 3, then lane 0, starts its blocks LANE_LAG cycles after the other lanes. Its starts
    // join the set that the others opened, and every set gets one pass at its first completion.
    // Lane 3's blocks complete in the pass of their set before their turns and are taken. Lane
    // 0's complete after their deadlines, so its subcarriers are skipped and the blocks discarded.
    for (int lane = 3; lane >= 0; lane -= 3) begin
      restart();
      run <= 1'b1;
      tick(INIT_LATENCY + 10);
      for (int s = 0; s < 16; s++) begin
        skew_lag[s] = skew_even[s] + ((s / 4 == lane) ? LANE_LAG : 0);
      end
      plan_new(6);
      for (int n = 0; n < 6; n++) begin
        plan_set(n, 16'hffff, 16'hffff, skew_lag);
      end
      play();
      wait_passes_done();
      for (int n = 0; n < 6; n++) begin
        check_logged($sformatf("lane %0d lagging", lane), n, n, (lane == 0) ? 16'hfff0 : 16'hffff, -1);
      end
      check_pass_total($sformatf("lane %0d lagging", lane), 6);
    end

    tick(20);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #(PERIOD * 700000);
    $display("BENCH FAIL: time-out");
    $fatal(1);
  end

endmodule
