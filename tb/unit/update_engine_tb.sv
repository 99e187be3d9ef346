// Unit testbench of the update engine against the reference model's vectors.
`timescale 1ps / 1ps

module update_engine_tb #(
  parameter int ENGINE_LIMIT = 60
);

  localparam int MAX_PASSES = 64;
  localparam int MAX_SEGMENTS = 8;
  localparam int PASS_FIELDS = 25;
  localparam int MAX_UPDATES = 1024;
  localparam int WORDS = 21;
  localparam int LIMIT = 60;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [17:0]  cfg_r = '0;
  logic [359:0] cfg_q = '0;
  logic [359:0] cfg_x0 = '0;
  logic [359:0] cfg_p0 = '0;
  logic         init_start = 1'b0;
  logic         init_done;
  logic         upd_start = 1'b0;
  logic [3:0]   upd_sc = '0;
  logic         upd_first = 1'b0;
  logic [89:0]  h1 = '0;
  logic [89:0]  h2 = '0;
  logic [17:0]  y1 = '0;
  logic [17:0]  y2 = '0;
  logic         x2_valid;
  logic         upd_done;
  logic         busy;
  logic [359:0] state_x;
  logic         pass_start = 1'b0;
  logic [31:0]  stat_abs_sum;
  logic [17:0]  stat_abs_max;
  logic [7:0]   stat_max_cycles;

  always #476 clk = ~clk;

  update_engine #(
    .MAX_UPDATE_CYCLES (ENGINE_LIMIT)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .cfg_r           (cfg_r),
    .cfg_q           (cfg_q),
    .cfg_x0          (cfg_x0),
    .cfg_p0          (cfg_p0),
    .init_start      (init_start),
    .init_done       (init_done),
    .upd_start       (upd_start),
    .upd_sc          (upd_sc),
    .upd_first       (upd_first),
    .h1              (h1),
    .h2              (h2),
    .y1              (y1),
    .y2              (y2),
    .x2_valid        (x2_valid),
    .upd_done        (upd_done),
    .busy            (busy),
    .state_x         (state_x),
    .pass_start      (pass_start),
    .stat_abs_sum    (stat_abs_sum),
    .stat_abs_max    (stat_abs_max),
    .stat_max_cycles (stat_max_cycles)
  );

  // VECTORS
  logic [31:0]  counts [3];
  logic [17:0]  config_values [MAX_SEGMENTS * 40];
  logic [179:0] init_words [MAX_SEGMENTS * WORDS];
  logic [31:0]  pass_values [MAX_PASSES * PASS_FIELDS];
  logic [220:0] update_values [MAX_UPDATES];
  logic [359:0] state_values [MAX_UPDATES];
  logic [179:0] cov_values [MAX_UPDATES * WORDS];

  string case_folder;
  int errors = 0;

  task automatic load_vectors();
    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = "tests/cases/unit_update_engine";
    end
    $readmemh({case_folder, "/counts.hex"}, counts);
    $readmemh({case_folder, "/config.hex"}, config_values);
    $readmemh({case_folder, "/init.hex"}, init_words);
    $readmemh({case_folder, "/passes.hex"}, pass_values);
    $readmemh({case_folder, "/updates.hex"}, update_values);
    $readmemh({case_folder, "/state.hex"}, state_values);
    $readmemh({case_folder, "/cov.hex"}, cov_values);
    if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0 || counts[0] > MAX_PASSES
        || counts[1] > MAX_UPDATES || counts[2] > MAX_SEGMENTS) begin
      $display("ERROR: no usable vectors in %s", case_folder);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // UPDATE LENGTH MONITOR
  // Update 1: first read of bank A to the last write of bank B. Update 2: first read of bank B
  // to the later of the last write of bank A and the cycle that registers x''.
  int cycle = 0;
  int read_a_first = -1;
  int write_b_last = -1;
  int read_b_first = -1;
  int write_a_last = -1;
  int x2_cycle = -1;
  int longest = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.u_bank_a.ce && !dut.u_bank_a.we && read_a_first < 0) begin
      read_a_first <= cycle;
    end
    if (dut.u_bank_b.ce && dut.u_bank_b.we) begin
      write_b_last <= cycle;
    end
    if (dut.u_bank_b.ce && !dut.u_bank_b.we && read_b_first < 0) begin
      read_b_first <= cycle;
    end
    if (dut.u_bank_a.ce && dut.u_bank_a.we) begin
      write_a_last <= cycle;
    end
    if (x2_valid) begin
      x2_cycle <= cycle - 1;
    end
  end

  function automatic int later(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // CHECKS
  task automatic wait_for(ref logic signal, input int limit, input string what);
    int waited = 0;
    while (signal !== 1'b1) begin
      @(posedge clk);
      #1;
      waited++;
      if (waited > limit) begin
        $display("ERROR: no %s after %0d cycles", what, limit);
        $fatal(1, "BENCH FAIL");
      end
    end
  endtask

  task automatic check_bank_a(input int base, input string what);
    logic [255:0] word;
    for (int w = 0; w < WORDS; w++) begin
      word = dut.u_bank_a.u_macro.mem[w];
      if (word[179:0] !== cov_values[base + w] || word[255:180] !== '0) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR: %s word %0d is %h, expected %h", what, w, word[179:0], cov_values[base + w]);
        end
      end
    end
  endtask

  task automatic initialize(input int segment);
    logic [255:0] word;
    for (int i = 0; i < 20; i++) begin
      cfg_x0[18 * i +: 18] = config_values[40 * segment + i];
      cfg_p0[18 * i +: 18] = config_values[40 * segment + 20 + i];
    end
    init_start = 1'b1;
    @(posedge clk);
    #1;
    init_start = 1'b0;
    wait_for(init_done, 100, "init_done");
    @(posedge clk);
    #1;
    for (int w = 0; w < WORDS; w++) begin
      word = dut.u_bank_a.u_macro.mem[w];
      if (word[179:0] !== init_words[WORDS * segment + w] || word[255:180] !== '0) begin
        errors++;
        $display("ERROR: segment %0d initial word %0d is %h, expected %h", segment, w, word[179:0],
                 init_words[WORDS * segment + w]);
      end
    end
    for (int i = 0; i < 20; i++) begin
      if (state_x[18 * i +: 18] !== ((i == 4) ? 18'd0 : config_values[40 * segment + i])) begin
        errors++;
        $display("ERROR: segment %0d initial x[%0d] is %h", segment, i, state_x[18 * i +: 18]);
      end
    end
  endtask


  task automatic run_update(input int index);
    logic [220:0] fields;
    int length_1;
    int length_2;
    fields = update_values[index];
    h2 = fields[89:0];
    h1 = fields[179:90];
    y2 = fields[197:180];
    y1 = fields[215:198];
    upd_sc = fields[219:216];
    upd_first = fields[220];
    read_a_first = -1;
    read_b_first = -1;
    upd_start = 1'b1;
    @(posedge clk);
    #1;
    upd_start = 1'b0;
    if (!busy) begin
      errors++;
      $display("ERROR: update %0d not busy after its start", index);
    end

    wait_for(x2_valid, 200, "x2_valid");
    if (state_x !== state_values[index]) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR: update %0d subcarrier %0d state %h, expected %h", index, fields[219:216],
                 state_x, state_values[index]);
      end
    end

    wait_for(upd_done, 200, "upd_done");
    @(posedge clk);
    #1;
    check_bank_a(index * WORDS, $sformatf("update %0d subcarrier %0d", index, fields[219:216]));

    length_1 = write_b_last - read_a_first + 1;
    length_2 = later(write_a_last, x2_cycle) - read_b_first + 1;
    if (read_a_first < 0 || read_b_first < 0 || length_1 > LIMIT || length_2 > LIMIT) begin
      errors++;
      $display("ERROR: update %0d took %0d and %0d cycles", index, length_1, length_2);
    end
    longest = later(longest, later(length_1, length_2));
    if (index == 0) begin
      $display("update 1 took %0d cycles and update 2 %0d by the SRAM pins and x2_valid", length_1,
               length_2);
    end
  endtask

  // SEQUENCE
  initial begin
    int update_index;
    int segment;
    int base;
    load_vectors();

    repeat (8) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (3) @(posedge clk);
    #1;

    update_index = 0;
    segment = 0;
    for (int pass = 0; pass < int'(counts[0]); pass++) begin
      base = pass * PASS_FIELDS;
      if (pass_values[base][0]) begin
        initialize(segment);
        segment++;
      end
      base++;
      cfg_r = pass_values[base][17:0];
      for (int i = 0; i < 20; i++) begin
        cfg_q[18 * i +: 18] = pass_values[base + 1 + i][17:0];
      end
      pass_start = 1'b1;
      @(posedge clk);
      #1;
      pass_start = 1'b0;
      longest = 0;
      for (int u = 0; u < int'(pass_values[base + 23]); u++) begin
        repeat ((update_index % 3 == 0) ? 0 : update_index % 5) @(posedge clk);
        #1;
        run_update(update_index);
        update_index++;
      end
      if (stat_abs_sum !== pass_values[base + 21] || 32'(stat_abs_max) !== pass_values[base + 22]) begin
        errors++;
        $display("ERROR: pass %0d statistics %0d %0d, expected %0d %0d", pass, stat_abs_sum, stat_abs_max,
                 pass_values[base + 21], pass_values[base + 22]);
      end
      if (int'(stat_max_cycles) > LIMIT || int'(stat_max_cycles) < longest) begin
        errors++;
        $display("ERROR: pass %0d longest update %0d cycles, pins show %0d", pass, stat_max_cycles,
                 longest);
      end
    end

    $display("%0d updates in %0d passes, longest update %0d cycles, %0d errors", update_index,
             counts[0], stat_max_cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL");
    end
  end

endmodule
