`timescale 1ns / 1ps

module datapath_tb;

  localparam int LANE_DRAIN = 8;
  localparam int ACCUM_LIMIT = 5;
  localparam int COEF_LIMIT = 20;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_WORDS = 131072;
  localparam int MAX_CASES = 4096;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.476 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // VECTORS
  string        case_dir;
  logic [31:0]  counts [4];
  logic [111:0] lane_block [MAX_BLOCKS];
  logic [127:0] lane_word [MAX_WORDS];
  logic [175:0] lane_sums1 [MAX_BLOCKS];
  logic [351:0] lane_sums2 [MAX_BLOCKS];
  logic [527:0] lane_sums3 [MAX_BLOCKS];
  logic [703:0] lane_sums4 [MAX_BLOCKS];
  logic [215:0] lane_rows [MAX_BLOCKS];
  logic [707:0] accum_case [MAX_CASES];
  logic [215:0] accum_rows [MAX_CASES];
  logic [367:0] coef_case [MAX_CASES];
  logic [95:0]  coef_expect [MAX_CASES];
  int           block_first_word [MAX_BLOCKS];

  int failures = 0;
  int finished = 0;
  int lane_drain_max [4] = '{default: 0};
  int accum_latency_max = 0;
  int coef_latency_min = 1000;
  int coef_latency_max = 0;
  int checks = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/unit_datapath";
    end
    $readmemh({case_dir, "/counts.hex"}, counts);
    $readmemh({case_dir, "/lane_blocks.hex"}, lane_block, 0, counts[0] - 1);
    $readmemh({case_dir, "/lane_words.hex"}, lane_word, 0, counts[1] - 1);
    $readmemh({case_dir, "/lane_sums1.hex"}, lane_sums1, 0, counts[0] - 1);
    $readmemh({case_dir, "/lane_sums2.hex"}, lane_sums2, 0, counts[0] - 1);
    $readmemh({case_dir, "/lane_sums3.hex"}, lane_sums3, 0, counts[0] - 1);
    $readmemh({case_dir, "/lane_sums4.hex"}, lane_sums4, 0, counts[0] - 1);
    $readmemh({case_dir, "/lane_rows.hex"}, lane_rows, 0, counts[0] - 1);
    $readmemh({case_dir, "/accum_cases.hex"}, accum_case, 0, counts[2] - 1);
    $readmemh({case_dir, "/accum_rows.hex"}, accum_rows, 0, counts[2] - 1);
    $readmemh({case_dir, "/coef_cases.hex"}, coef_case, 0, counts[3] - 1);
    $readmemh({case_dir, "/coef_expect.hex"}, coef_expect, 0, counts[3] - 1);
    if (counts[0] == 0 || counts[2] == 0 || counts[3] == 0) begin
      $fatal(1, "empty vector set in %s", case_dir);
    end
    block_first_word[0] = 0;
    for (int b = 1; b < int'(counts[0]); b++) begin
      block_first_word[b] = block_first_word[b - 1] + int'(lane_block[b - 1][103:96]);
    end
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 10) begin
      $display("MISMATCH %s", message);
    end
  endtask

  // MEASUREMENT LANES, ONE SET PER LANE COUNT
  // Each set streams every block through lane_slots, its lanes and meas_accum,
  // with the word spacing of its lane count plus random gaps.
  for (genvar set = 0; set < 4; set++) begin : g_set
    localparam int LANES = set + 1;
    localparam int INTERVAL = (4 + LANES - 1) / LANES;

    logic                  word_valid = 1'b0;
    logic [127:0]          word_data = '0;
    logic [LANES-1:0]      slot_valid;
    logic [LANES*32-1:0]   slot_sym;
    logic                  clear = 1'b0;
    logic [95:0]           coef = '0;
    logic [LANES*176-1:0]  lane_acc;
    logic [LANES*176-1:0]  accum_input;
    logic [LANES*176-1:0]  direct_acc = '0;
    logic                  direct = 1'b0;
    logic                  start = 1'b0;
    logic [3:0]            sc = '0;
    logic                  done;
    logic [89:0]           h1;
    logic [89:0]           h2;
    logic [17:0]           y1;
    logic [17:0]           y2;
    int                    last_word_cycle = 0;

    lane_slots #(.MEAS_LANES(LANES)) u_slots (
      .clk        (clk),
      .rst        (rst),
      .word_valid (word_valid),
      .word_data  (word_data),
      .slot_valid (slot_valid),
      .slot_sym   (slot_sym)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      meas_lane u_lane (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (1'b0),
        .clear    (clear),
        .in_valid (slot_valid[lane]),
        .in_sym   (slot_sym[32*lane +: 32]),
        .coef     (coef),
        .acc      (lane_acc[176*lane +: 176])
      );
    end

    assign accum_input = direct ? direct_acc : lane_acc;

    meas_accum #(.MEAS_LANES(LANES)) u_accum (
      .clk      (clk),
      .rst      (rst),
      .start    (start),
      .sc       (sc),
      .lane_acc (accum_input),
      .done     (done),
      .h1       (h1),
      .h2       (h2),
      .y1       (y1),
      .y2       (y2)
    );

    task automatic run_accum(input logic [3:0] subcarrier, input logic [215:0] expected, input string label);
      int latency;
      sc = subcarrier;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      sc = 4'(~subcarrier);
      latency = 1;
      while (!done && latency < 20) begin
        @(negedge clk);
        latency++;
      end
      if (latency > accum_latency_max) begin
        accum_latency_max = latency;
      end
      if (!done || latency > ACCUM_LIMIT) begin
        fail($sformatf("%s lanes %0d accum latency %0d", label, LANES, latency));
      end
      checks++;
      if ({y2, y1, h2, h1} != expected) begin
        fail($sformatf("%s lanes %0d rows %h expected %h", label, LANES, {y2, y1, h2, h1}, expected));
      end
      @(negedge clk);
      if (done) begin
        fail($sformatf("%s lanes %0d done longer than one cycle", label, LANES));
      end
      if ({y2, y1, h2, h1} != expected) begin
        fail($sformatf("%s lanes %0d rows not held", label, LANES));
      end
    endtask

    initial begin : drive
      logic [LANES*176-1:0] expected_acc;
      logic [LANES*176-1:0] previous_acc;
      int drain;
      wait (!rst);
      @(negedge clk);
      for (int b = 0; b < int'(counts[0]); b++) begin
        if (LANES < 4 && !lane_block[b][108]) begin
          continue;
        end
        coef = lane_block[b][95:0];
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        repeat ($urandom_range(0, 1)) @(negedge clk);
        for (int w = 0; w < int'(lane_block[b][103:96]); w++) begin
          word_valid = 1'b1;
          word_data = lane_word[block_first_word[b] + w];
          last_word_cycle = cycle;
          @(negedge clk);
          word_valid = 1'b0;
          word_data = {4{32'hDEADBEEF}};
          repeat (INTERVAL - 1) @(negedge clk);
          if ($urandom_range(0, 7) == 0) begin
            repeat ($urandom_range(1, 3)) @(negedge clk);
          end
        end

        // accum_start LANE_DRAIN cycles after the last word, noting when the sums last moved
        drain = 0;
        previous_acc = lane_acc;
        while (cycle - last_word_cycle < LANE_DRAIN) begin
          @(negedge clk);
          if (lane_acc != previous_acc) begin
            drain = cycle - last_word_cycle;
          end
          previous_acc = lane_acc;
        end
        if (drain > lane_drain_max[set]) begin
          lane_drain_max[set] = drain;
        end
        case (LANES)
          1: expected_acc = (LANES * 176)'(lane_sums1[b]);
          2: expected_acc = (LANES * 176)'(lane_sums2[b]);
          3: expected_acc = (LANES * 176)'(lane_sums3[b]);
          default: expected_acc = (LANES * 176)'(lane_sums4[b]);
        endcase
        checks++;
        if (lane_acc != expected_acc) begin
          fail($sformatf("block %0d lanes %0d sums %h expected %h", b, LANES, lane_acc, expected_acc));
        end
        run_accum(lane_block[b][107:104], lane_rows[b], $sformatf("block %0d", b));
      end

      // Lane sums given directly, four lanes only
      if (LANES == 4) begin
        direct = 1'b1;
        for (int k = 0; k < int'(counts[2]); k++) begin
          direct_acc = (LANES * 176)'(accum_case[k][703:0]);
          run_accum(accum_case[k][707:704], accum_rows[k], $sformatf("accum case %0d", k));
          repeat ($urandom_range(0, 2)) @(negedge clk);
        end
        direct = 1'b0;
      end
      finished++;
    end
  end

  // COEFFICIENT WRITER
  logic [359:0] state_x = '0;
  logic         req = 1'b0;
  logic [3:0]   req_sc = '0;
  logic         req_port = 1'b0;
  logic         coef_done;
  logic [95:0]  lane_coef;
  logic [95:0]  coef_data;
  logic [3:0]   coef_index;
  logic         coef_valid;
  int           valid_count = 0;

  coef_writer u_coef (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .state_x    (state_x),
    .req        (req),
    .req_sc     (req_sc),
    .req_port   (req_port),
    .done       (coef_done),
    .lane_coef  (lane_coef),
    .coef_data  (coef_data),
    .coef_index (coef_index),
    .coef_valid (coef_valid)
  );

  always @(posedge clk) begin
    if (coef_valid) begin
      valid_count <= valid_count + 1;
    end
  end

  task automatic coef_request(input int k);
    int latency;
    logic [95:0] lane_before;
    logic [95:0] data_before;
    logic [3:0]  index_before;
    logic        port;
    port = coef_case[k][364];
    lane_before = lane_coef;
    data_before = coef_data;
    index_before = coef_index;
    state_x = coef_case[k][359:0];
    req_sc = coef_case[k][363:360];
    req_port = port;
    req = 1'b1;
    @(negedge clk);
    req = 1'b0;
    req_sc = 4'(~req_sc);
    req_port = ~port;
    latency = 1;
    while (!coef_done && latency < 40) begin
      if (coef_valid) begin
        fail($sformatf("coef case %0d coef_valid before done", k));
      end
      @(negedge clk);
      latency++;
    end
    if (latency < coef_latency_min) begin
      coef_latency_min = latency;
    end
    if (latency > coef_latency_max) begin
      coef_latency_max = latency;
    end
    if (!coef_done || latency > COEF_LIMIT) begin
      fail($sformatf("coef case %0d latency %0d", k, latency));
    end
    checks++;
    if (port) begin
      if (!coef_valid || coef_data != coef_expect[k] || coef_index != coef_case[k][363:360]) begin
        fail($sformatf("coef case %0d port valid %b data %h index %h expected %h index %h", k, coef_valid, coef_data, coef_index, coef_expect[k], coef_case[k][363:360]));
      end
      if (lane_coef != lane_before) begin
        fail($sformatf("coef case %0d port request changed lane_coef", k));
      end
    end else begin
      if (coef_valid || lane_coef != coef_expect[k]) begin
        fail($sformatf("coef case %0d lanes valid %b data %h expected %h", k, coef_valid, lane_coef, coef_expect[k]));
      end
      if (coef_data != data_before || coef_index != index_before) begin
        fail($sformatf("coef case %0d lanes request changed the port", k));
      end
    end
  endtask

  initial begin : coef_drive
    int expected_valid;
    int gap;
    wait (!rst);
    @(negedge clk);
    expected_valid = 0;
    for (int k = 0; k < int'(counts[3]); k++) begin
      coef_request(k);
      expected_valid += int'(coef_case[k][364]);
      // The next request may come in the done cycle or later
      gap = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 4) : 0;
      repeat (gap) @(negedge clk);
    end
    @(negedge clk);
    if (valid_count != expected_valid) begin
      fail($sformatf("coef_valid pulses %0d expected %0d", valid_count, expected_valid));
    end

    // Reset in the middle of a request, then one more request
    wait (finished == 4);
    state_x = coef_case[0][359:0];
    req_sc = coef_case[0][363:360];
    req_port = 1'b1;
    req = 1'b1;
    @(negedge clk);
    req = 1'b0;
    repeat (6) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    repeat (20) begin
      if (coef_valid || coef_done || coef_data != '0 || lane_coef != '0) begin
        fail("coef_writer output after reset");
      end
      @(negedge clk);
    end
    coef_request(1);
    finished++;
  end

  // END OF TEST
  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait (finished == 5);
    for (int set = 0; set < 4; set++) begin
      $display("lanes %0d drain cycles %0d", set + 1, lane_drain_max[set]);
    end
    $display("meas_accum latency %0d", accum_latency_max);
    $display("coef_writer latency %0d to %0d", coef_latency_min, coef_latency_max);
    $display("checks %0d", checks);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d", failures);
    end
  end

  initial begin
    #2000000;
    $fatal(1, "BENCH FAIL timeout");
  end

endmodule
