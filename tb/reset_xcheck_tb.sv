module reset_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  localparam real PERIOD = 0.952;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_PHASE = 1.3;
  localparam real APB_DRIVE = 1.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam real CORE_RESET_APB_NS = 30.0;
  localparam int APB_RESET_CYCLES = 4;
  localparam int LANE_DEPTH = 1 << 15;
  localparam int TABLE_DEPTH = 1024;
  localparam int APB_TIMEOUT_CYCLES = 2000;
  localparam int POLL_LIMIT = 400;

  // REGISTER MAP
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ENGINE_STATUS = 12'h200;

  // DUT PINS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [3:0] lane_clk = '0;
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
  logic [7:0] scan_out;
  logic [35:0] lane_word [4];

  // RUN STATE
  string case_dir;
  int coef_target;
  int cycle_limit;
  int core_cycle = 0;
  int coef_writes = 0;
  int errors = 0;
  logic core_checking = 1'b0;
  logic apb_checking = 1'b0;
  logic lane_play = 1'b0;
  logic [35:0] lane_lines [4][LANE_DEPTH];
  int lane_count [4];
  int lane_pointer [4];
  logic [47:0] config_lines [TABLE_DEPTH];
  int config_count;

  sopt_tracker dut (
    .lane_clk0(lane_clk[0]),
    .lane0_sym(lane_word[0][31:0]),
    .lane0_sc(lane_word[0][33:32]),
    .lane0_valid(lane_word[0][34]),
    .lane0_start(lane_word[0][35]),
    .lane_clk1(lane_clk[1]),
    .lane1_sym(lane_word[1][31:0]),
    .lane1_sc(lane_word[1][33:32]),
    .lane1_valid(lane_word[1][34]),
    .lane1_start(lane_word[1][35]),
    .lane_clk2(lane_clk[2]),
    .lane2_sym(lane_word[2][31:0]),
    .lane2_sc(lane_word[2][33:32]),
    .lane2_valid(lane_word[2][34]),
    .lane2_start(lane_word[2][35]),
    .lane_clk3(lane_clk[3]),
    .lane3_sym(lane_word[3][31:0]),
    .lane3_sc(lane_word[3][33:32]),
    .lane3_valid(lane_word[3][34]),
    .lane3_start(lane_word[3][35]),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  task automatic fail(input string text);
    $display("RESET FAIL at %0.3f ns: %s", $realtime, text);
    errors++;
    if (errors >= 10) begin
      $error("reset check failed");
      $finish;
    end
  endtask

  // CLOCKS
  always #(PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE);
    forever begin
      apb_clk = ~apb_clk;
      #(APB_PERIOD / 2.0);
    end
  end

  // lanes of unknown phase to the core
  localparam real LANE_PHASE [4] = '{0.11, 0.29, 0.53, 0.77};

  for (genvar k = 0; k < 4; k++) begin : lane
    initial begin
      lane_word[k] = '0;
      #(LANE_PHASE[k]);
      forever begin
        lane_clk[k] = ~lane_clk[k];
        #(PERIOD / 2.0);
      end
    end

    // pins change half a period away from the capture edge
    always @(negedge lane_clk[k]) begin
      if (lane_play && lane_pointer[k] < lane_count[k]) begin
        lane_word[k] <= lane_lines[k][lane_pointer[k]];
        lane_pointer[k]++;
      end else begin
        lane_word[k] <= '0;
      end
    end
  end

  always @(posedge core_clk) core_cycle++;

  // OUTPUT CHECKS
  always @(negedge core_clk) begin
    if (core_checking) begin
      if ($isunknown(coef_valid)) fail("coef_valid is unknown");
      if ($isunknown(coef_index)) fail($sformatf("coef_index is %b", coef_index));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if (coef_valid === 1'b1) begin
        coef_writes++;
        if ($isunknown(coef_data)) fail($sformatf("coef_data of index %0d is %h", coef_index, coef_data));
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checking) begin
      if ($isunknown(apb_pready)) fail("apb_pready is unknown");
      if ($isunknown(apb_pslverr)) fail("apb_pslverr is unknown");
    end
  end

  // APB MASTER
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    int waited;
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited > APB_TIMEOUT_CYCLES) begin
        fail($sformatf("APB access to %h gets no PREADY", address));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    #(APB_DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input string what);
    logic [31:0] rdata;
    logic slverr;
    for (int i = 0; i <= POLL_LIMIT; i++) begin
      apb_transfer(1'b0, address, '0, rdata, slverr);
      if (!slverr && (rdata & mask) == mask) return;
    end
    fail($sformatf("%s never shows", what));
  endtask

  // STIMULUS FILES
  task automatic load_case();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < LANE_DEPTH; i++) lane_lines[k][i] = 'x;
      $readmemh($sformatf("%s/lane%0d.hex", case_dir, k), lane_lines[k]);
      lane_count[k] = 0;
      while (lane_count[k] < LANE_DEPTH && !$isunknown(lane_lines[k][lane_count[k]])) lane_count[k]++;
      lane_pointer[k] = 0;
    end
    for (int i = 0; i < TABLE_DEPTH; i++) config_lines[i] = 'x;
    $readmemh({case_dir, "/config.hex"}, config_lines);
    config_count = 0;
    while (config_count < TABLE_DEPTH && !$isunknown(config_lines[config_count])) config_count++;
    if (config_count == 0 || lane_count[0] == 0) fail($sformatf("no stimulus read from %s", case_dir));
  endtask

  // RESETS
  initial begin
    #(CORE_RESET_CYCLES * PERIOD > CORE_RESET_APB_NS ? CORE_RESET_CYCLES * PERIOD : CORE_RESET_APB_NS);
    core_rst_n = 1'b1;
    core_checking = 1'b1;
  end

  initial begin
    #(APB_RESET_CYCLES * APB_PERIOD);
    apb_rst_n = 1'b1;
    apb_checking = 1'b1;
  end

  // SEQUENCE
  initial begin
    logic [31:0] rdata;
    logic slverr;
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/workload";
    if (!$value$plusargs("coef_writes=%d", coef_target)) coef_target = 16;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 20000;
    load_case();
    wait (core_rst_n && apb_rst_n);

    poll(ADDR_STATUS, 32'h1, "core_ready");
    for (int i = 0; i < config_count; i++) begin
      apb_transfer(1'b1, config_lines[i][43:32], config_lines[i][31:0], rdata, slverr);
      if (slverr !== 1'b0) fail($sformatf("write to %h ends with PSLVERR %b", config_lines[i][43:32], slverr));
    end
    poll(ADDR_ENGINE_STATUS, 32'h1, "engine initialization");
    $display("configured at core cycle %0d", core_cycle);
    lane_play = 1'b1;

    wait (coef_writes >= coef_target || core_cycle >= cycle_limit);
    if (coef_writes < coef_target) fail($sformatf("%0d coefficient writes by core cycle %0d, expected %0d", coef_writes, core_cycle, coef_target));
    $display("%0d coefficient writes checked by core cycle %0d", coef_writes, core_cycle);
    if (errors == 0) $display("RESET PASS");
    else $error("reset check failed");
    $finish;
  end

endmodule
