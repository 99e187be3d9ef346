module lane_rx_tb;

  localparam int PERIOD = 952;
  localparam int HALF_PERIOD = PERIOD / 2;
  localparam int PHASES = 12;

  localparam int MODE_IDLE = 0;
  localparam int MODE_BURST = 1;
  localparam int MODE_LEGAL = 2;
  localparam int MODE_ILLEGAL = 3;
  localparam int MODE_FLOOD = 4;

  // LANE TO CORE CROSSINGS
  // Flops of the receiver that the core samples through a synchronizer. Every bit must hold each
  // value for at least two lane cycles, or the first synchronizer stage can miss a change when the
  // clocks are close in phase. Names that the receiver does not have are skipped, but at least one
  // overflow crossing must be found.
  localparam int CROSSINGS = 7;
  localparam string CROSSING_NAMES [CROSSINGS] = '{
    "write_gray",
    "write_ready",
    "overflow_toggle",
    "overflow_toggle_even",
    "overflow_toggle_odd",
    "overflow_gray",
    "overflow_count_gray"
  };
  localparam bit CROSSING_OVERFLOW [CROSSINGS] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};

  // Crossing flops by name, read through VPI
`systemc_header
#include "verilated_vpi.h"

inline uint64_t crossing_handle(const std::string& name) {
  std::string path = "lane_rx_tb.dut." + name;
  return reinterpret_cast<uint64_t>(vpi_handle_by_name(const_cast<PLI_BYTE8*>(path.c_str()), nullptr));
}

inline uint32_t crossing_width(uint64_t handle) {
  return vpi_get(vpiSize, reinterpret_cast<vpiHandle>(handle));
}

inline uint32_t crossing_value(uint64_t handle) {
  s_vpi_value value;
  value.format = vpiVectorVal;
  vpi_get_value(reinterpret_cast<vpiHandle>(handle), &value);
  return value.value.vector[0].aval;
}
`verilog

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
  logic [1:0]  rx_overflow;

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
  int          flood_percent = 100;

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
      MODE_FLOOD: begin
        valid = ($urandom_range(0, 99) < flood_percent);
      end
      default: begin
        valid = 1'b0;
      end
    endcase

    history = {history[6:0], valid};
    if (valid && mode != MODE_ILLEGAL && mode != MODE_FLOOD && count_ones(history) > 4) begin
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
    if (rst_delayed && (rx_valid || (rx_overflow != '0))) begin
      $display("ERROR: output active during reset");
      errors++;
    end
    if (reset_applied) begin
      overflow_count += $countones(rx_overflow);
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

  // Symbols lost in the lane domain, from the FIFO state that the capture row meets
  bit lane_running = 1'b0;
  bit valid_in_row = 1'b0;
  bit lost_before = 1'b0;
  int lane_lost = 0;
  int lane_lost_consecutive = 0;

  always @(posedge lane_clk) begin
    int occupancy;
    bit lost_now;
    occupancy = (gray_to_binary(dut.write_gray) - gray_to_binary(dut.read_gray_synced)) & 7;
    lost_now = reset_applied && lane_running && valid_in_row && (occupancy == 4);
    if (lost_now) begin
      lane_lost++;
      if (lost_before) begin
        lane_lost_consecutive++;
      end
    end
    lost_before = lost_now;
    valid_in_row = lane_valid;
    lane_running = core_rst_n;
  end

  // Crossing values are read at the falling lane edge, half a cycle away from every lane flop
  longint unsigned crossing_handles [CROSSINGS];
  logic [31:0]     crossing_previous [CROSSINGS];
  logic [31:0]     crossing_changed [CROSSINGS];
  int              crossing_changes [CROSSINGS];
  int              crossing_misses [CROSSINGS];
  int              overflow_crossings = 0;

  initial begin
    for (int index = 0; index < CROSSINGS; index++) begin
      crossing_handles[index] = $c64("crossing_handle(", CROSSING_NAMES[index], ")");
      crossing_previous[index] = '0;
      crossing_changed[index] = '0;
      crossing_changes[index] = 0;
      crossing_misses[index] = 0;
      if (crossing_handles[index] != 0) begin
        if ($c32("crossing_width(", crossing_handles[index], ")") > 32) begin
          $display("ERROR: crossing %s is wider than 32 bits", CROSSING_NAMES[index]);
          errors++;
          crossing_handles[index] = 0;
        end else if (CROSSING_OVERFLOW[index]) begin
          overflow_crossings++;
        end
      end
    end
  end

  always @(negedge lane_clk) begin
    for (int index = 0; index < CROSSINGS; index++) begin
      logic [31:0] value;
      logic [31:0] changed;
      if (crossing_handles[index] == 0) begin
        continue;
      end
      value = $c32("crossing_value(", crossing_handles[index], ")");
      changed = lane_running ? (value ^ crossing_previous[index]) : '0;
      if ((changed & crossing_changed[index]) != '0) begin
        crossing_misses[index]++;
        if (crossing_misses[index] <= 5) begin
          $display("ERROR: %s changes on consecutive lane cycles at %0t, lane clock %0d ps after core clock",
                   CROSSING_NAMES[index], $time, lane_offset);
        end
        errors++;
      end
      crossing_changes[index] += $countones(changed);
      crossing_changed[index] = changed;
      crossing_previous[index] = value;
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
    if (lane_lost != overflow_count) begin
      $display("ERROR: %s: %0d symbols lost in the lane domain, %0d overflow pulses", name, lane_lost, overflow_count);
      errors++;
    end
  endtask

  task automatic clear_counts();
    sent = 0;
    received = 0;
    lost = 0;
    overflow_count = 0;
    lane_lost = 0;
    lane_lost_consecutive = 0;
  endtask

  initial begin
    int total_lost_illegal;
    int overflow_changes;
    int flood_phases [6];
    int flood_percents [4];

    total_lost_illegal = 0;
    overflow_changes = 0;
    flood_phases = '{0, 1, 238, HALF_PERIOD, 714, PERIOD - 1};
    flood_percents = '{85, 90, 95, 100};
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

    // Flood traffic at 85 to 100% valid at six lane clock phases. With the lane clock rising
    // together with the core clock, symbols find the FIFO full on consecutive lane cycles.
    foreach (flood_phases[phase_index]) begin
      lane_shift = (flood_phases[phase_index] - lane_offset + PERIOD) % PERIOD;
      if (lane_shift == 0) begin
        lane_shift = PERIOD;
      end
      lane_cycles(4);
      foreach (flood_percents[percent_index]) begin
        string name;
        flood_percent = flood_percents[percent_index];
        name = $sformatf("flood at %0d%%, lane clock %0d ps after core clock", flood_percent, lane_offset);
        record = 1'b1;
        mode = MODE_FLOOD;
        lane_cycles(700);
        mode = MODE_IDLE;
        lane_cycles(200);
        $display("%s: %0d sent, %0d received, %0d lost in the lane domain (%0d on the cycle after another), %0d overflow pulses",
                 name, sent, received, lane_lost, lane_lost_consecutive, overflow_count);
        if (lane_lost == 0) begin
          $display("ERROR: %s: no symbol lost", name);
          errors++;
        end
        if ((lane_offset == 0) && (lane_lost_consecutive == 0)) begin
          $display("ERROR: %s: no overflow on consecutive lane cycles", name);
          errors++;
        end
        check_counts(name, 1'b0);
        clear_counts();
      end
    end

    for (int index = 0; index < CROSSINGS; index++) begin
      if (crossing_handles[index] != 0) begin
        $display("crossing %s: %0d bit changes, %0d on consecutive lane cycles", CROSSING_NAMES[index],
                 crossing_changes[index], crossing_misses[index]);
        if (CROSSING_OVERFLOW[index]) begin
          overflow_changes += crossing_changes[index];
        end
      end
    end
    if (overflow_crossings == 0) begin
      $display("ERROR: none of the listed overflow crossings exists in the receiver");
      errors++;
    end else if (overflow_changes == 0) begin
      $display("ERROR: the overflow crossings never changed");
      errors++;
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
