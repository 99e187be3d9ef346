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
  logic [15:0] complete = '0;
  logic [15:0] locked;
  logic [15:0] lock_half;

  always @(posedge clk) begin
    if (rst) begin
      ready <= '0;
      ready_half <= '0;
      locked <= '0;
      lock_half <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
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
      pass_end_cycle <= cycle;
      pass_count <= pass_count + 1;
    end
  end

  function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // SCENARIO HELPERS
  task automatic tick(input int count);
    repeat (count) @(posedge clk);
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

  // SCENARIOS
  initial begin
    int passes_before;

    tick(5);
    rst <= 1'b0;
    tick(5);

    // Initialization on run rising
    run <= 1'b1;
    complete_blocks(16'h0001);
    tick(INIT_LATENCY + 5);
    if (init_count != 1 || !engine_ready) begin
      fail("no initialization after run rises");
    end
    wait_pass_end(5000);
    check_pass("first pass, subcarrier 0 only", 16'h0001, 16'hfffe, 4400);

    // All subcarriers ready, skewed within 200 cycles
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
    complete_blocks(16'hfffe);
    wait_pass_end(5000);
    check_pass("subcarrier 0 never ready", 16'hfffe, 16'h0001, 5000);
    stream_gaps = 0;

    // Stopped lane 2, subcarrier 5 late but before its deadline
    complete_blocks(16'hf0df);
    tick(1400);
    complete_blocks(16'h0020);
    wait_pass_end(5000);
    check_pass("lane 2 stopped", 16'hf0ff, 16'h0f00, 4400);

    // Only lane 0 running, the last subcarrier skipped
    complete_blocks(16'h000f);
    wait_pass_end(5000);
    check_pass("lanes 1 to 3 stopped", 16'h000f, 16'hfff0, 4400);

    // Run falling mid-pass finishes the pass, then no pass starts
    complete_blocks(16'hffff);
    tick(1000);
    run <= 1'b0;
    wait_pass_end(5000);
    check_pass("run falling mid-pass", 16'hffff, 16'h0000, 4400);
    passes_before = pass_count;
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
    complete_blocks(16'hffff);
    wait_pass_end(5000);
    check_pass("pass after the third initialization", 16'hffff, 16'h0000, 4400);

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
    #(PERIOD * 60000);
    $display("BENCH FAIL: time-out");
    $fatal(1);
  end

endmodule
