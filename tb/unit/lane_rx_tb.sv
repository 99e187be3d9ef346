module lane_rx_tb;

  localparam int PERIOD = 952;
  localparam int HALF_PERIOD = PERIOD / 2;
  localparam int PHASES = 12;

  localparam int MODE_IDLE = 0;
  localparam int MODE_BURST = 1;
  localparam int MODE_LEGAL = 2;
  localparam int MODE_ILLEGAL = 3;

  // CLOCKS
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  int   lane_shift = 0;
  int   lane_offset = 1;

  always #(HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    repeat (HALF_PERIOD + lane_offset) #1;
    forever begin
      lane_clk = 1'b1;
      #(HALF_PERIOD);
      lane_clk = 1'b0;
      #(HALF_PERIOD);
      if (lane_shift != 0) begin
        repeat (lane_shift) #1;
        lane_offset = (lane_offset + lane_shift) % PERIOD;
        lane_shift = 0;
      end
    end
  end

  // DEVICE UNDER TEST
  logic        core_rst_n = 1'b0;
  logic        core_rst_n_synced;
  logic        rst;
  logic [31:0] lane_sym = '0;
  logic [1:0]  lane_sc = '0;
  logic        lane_valid = 1'b0;
  logic        lane_start = 1'b0;
  logic        rx_valid;
  logic [31:0] rx_sym;
  logic [1:0]  rx_sc;
  logic        rx_start;
  logic        rx_overflow;

  sync_2ff u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_synced)
  );

  assign rst = ~core_rst_n_synced;

  lane_rx dut (
    .lane_clk    (lane_clk),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rst         (rst),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .lane_sym    (lane_sym),
    .lane_sc     (lane_sc),
    .lane_valid  (lane_valid),
    .lane_start  (lane_start),
    .rx_valid    (rx_valid),
    .rx_sym      (rx_sym),
    .rx_sc       (rx_sc),
    .rx_start    (rx_start),
    .rx_overflow (rx_overflow)
  );

  // TRAFFIC
  int          mode = MODE_IDLE;
  bit          record = 1'b0;
  int unsigned sequence_number = 0;
  int          burst_position = 0;
  bit [7:0]    history = '0;
  logic [34:0] expected [$];
  int          sent = 0;
  int          errors = 0;

  function automatic int count_ones(bit [7:0] value);
    int total = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      total += value[bit_index];
    end
    return total;
  endfunction

  always @(negedge lane_clk) begin
    bit valid;
    case (mode)
      MODE_BURST: begin
        valid = (burst_position < 4);
        burst_position = (burst_position + 1) % 8;
      end
      MODE_LEGAL: begin
        valid = ($urandom_range(0, 99) < 60) && count_ones({1'b0, history[6:0]}) < 4;
      end
      MODE_ILLEGAL: begin
        valid = ($urandom_range(0, 99) < 90);
      end
      default: begin
        valid = 1'b0;
      end
    endcase

    history = {history[6:0], valid};
    if (valid && mode != MODE_ILLEGAL && count_ones(history) > 4) begin
      $display("ERROR: generator broke the lane rule");
      errors++;
    end

    lane_valid = valid;
    if (valid) begin
      sequence_number++;
      lane_sym = sequence_number;
      lane_sc = 2'(sequence_number);
      lane_start = ($urandom_range(0, 15) == 0);
      if (record) begin
        expected.push_back({lane_start, lane_sc, lane_sym});
        sent++;
      end
    end else begin
      lane_sym = $urandom;
      lane_sc = 2'($urandom);
      lane_start = 1'($urandom);
    end
  end

  // SCOREBOARD
  int received = 0;
  int lost = 0;
  int overflow_count = 0;
  int maximum_occupancy = 0;

  function automatic int gray_to_binary(logic [2:0] gray);
    return int'({gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]});
  endfunction

  logic rst_delayed = 1'b0;
  bit   reset_applied = 1'b0;

  always @(posedge core_clk) begin
    rst_delayed <= rst;
    if (rst_delayed && (rx_valid || rx_overflow)) begin
      $display("ERROR: output active during reset");
      errors++;
    end
    if (reset_applied && rx_overflow) begin
      overflow_count++;
    end
    if (reset_applied && rx_valid) begin
      logic [34:0] word;
      word = {rx_start, rx_sc, rx_sym};
      while (expected.size() != 0 && expected[0] != word) begin
        void'(expected.pop_front());
        lost++;
      end
      if (expected.size() == 0) begin
        $display("ERROR: unexpected symbol %h at %0t", word, $time);
        errors++;
      end else begin
        void'(expected.pop_front());
        received++;
      end
    end
  end

  always @(posedge lane_clk) begin
    int occupancy;
    occupancy = (gray_to_binary(dut.write_gray) - gray_to_binary(dut.read_gray_synced)) & 7;
    if ((mode == MODE_BURST || mode == MODE_LEGAL) && core_rst_n && occupancy > maximum_occupancy) begin
      maximum_occupancy = occupancy;
    end
  end

  // SEQUENCE
  task automatic lane_cycles(int count);
    repeat (count) @(posedge lane_clk);
  endtask

  task automatic drain();
    lane_cycles(40);
  endtask

  task automatic check_counts(string name, bit legal);
    lost += expected.size();
    expected.delete();
    if (legal && lost != 0) begin
      $display("ERROR: %s: %0d symbols lost", name, lost);
      errors++;
    end
    if (lost != overflow_count) begin
      $display("ERROR: %s: %0d symbols lost, %0d overflow pulses", name, lost, overflow_count);
      errors++;
    end
  endtask

  task automatic clear_counts();
    sent = 0;
    received = 0;
    lost = 0;
    overflow_count = 0;
  endtask

  initial begin
    int total_lost_illegal;

    total_lost_illegal = 0;
    for (int round = 0; round < PHASES; round++) begin
      automatic int phase;
      case (round)
        0: phase = 1;
        1: phase = PERIOD - 1;
        2: phase = HALF_PERIOD;
        default: phase = $urandom_range(1, PERIOD - 1);
      endcase

      // Reset with traffic running, then move the lane clock phase
      mode = MODE_LEGAL;
      record = 1'b1;
      lane_cycles($urandom_range(5, 50));
      core_rst_n = 1'b0;
      record = 1'b0;
      lane_cycles(3);
      lane_shift = (phase - lane_offset + PERIOD) % PERIOD;
      if (lane_shift == 0) begin
        lane_shift = PERIOD;
      end
      lane_cycles(36);
      core_rst_n = 1'b1;
      reset_applied = 1'b1;
      mode = MODE_IDLE;
      repeat (4) @(posedge core_clk);
      if (expected.size() != 0) begin
        expected.delete();
      end
      if (lost != overflow_count) begin
        $display("ERROR: round %0d: %0d lost before reset", round, lost);
        errors++;
      end
      clear_counts();
      lane_cycles(10);
      $display("round %0d: lane clock %0d ps after core clock", round, lane_offset);

      // Worst legal burst
      record = 1'b1;
      burst_position = 0;
      mode = MODE_BURST;
      lane_cycles(2000);
      mode = MODE_IDLE;
      drain();
      check_counts("burst", 1'b1);
      if (received < 990) begin
        $display("ERROR: burst: only %0d symbols received", received);
        errors++;
      end
      clear_counts();

      // Random legal traffic
      mode = MODE_LEGAL;
      lane_cycles(2000);
      mode = MODE_IDLE;
      drain();
      check_counts("legal", 1'b1);
      clear_counts();

      // Illegal traffic
      mode = MODE_ILLEGAL;
      lane_cycles(300);
      mode = MODE_IDLE;
      drain();
      check_counts("illegal", 1'b0);
      total_lost_illegal += lost;
      clear_counts();
    end

    if (total_lost_illegal == 0) begin
      $display("ERROR: illegal traffic never overflowed");
      errors++;
    end
    $display("largest occupancy seen by the write side under legal traffic: %0d", maximum_occupancy);
    $display("symbols dropped under illegal traffic: %0d", total_lost_illegal);
    if (maximum_occupancy > 4) begin
      $display("ERROR: write side saw more than four entries");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
