module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;

  logic core_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [95:0] coef_data;
  logic [3:0] coef_index;
  logic coef_valid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  int chain_length [CHAINS];
  logic [2 * MAX_LENGTH - 1:0] pattern [CHAINS];
  int shifts;
  int checked [CHAINS];
  logic inverted [CHAINS];
  int errors = 0;

  // Lane and APB clocks are held low: in test mode the clock muxes take core_clk.
  sopt_tracker dut (
    .lane_clk0(1'b0),
    .lane0_sym(32'h0),
    .lane0_sc(2'h0),
    .lane0_valid(1'b0),
    .lane0_start(1'b0),
    .lane_clk1(1'b0),
    .lane1_sym(32'h0),
    .lane1_sc(2'h0),
    .lane1_valid(1'b0),
    .lane1_start(1'b0),
    .lane_clk2(1'b0),
    .lane2_sym(32'h0),
    .lane2_sc(2'h0),
    .lane2_valid(1'b0),
    .lane2_start(1'b0),
    .lane_clk3(1'b0),
    .lane3_sym(32'h0),
    .lane3_sc(2'h0),
    .lane3_valid(1'b0),
    .lane3_start(1'b0),
    .coef_data(coef_data),
    .coef_index(coef_index),
    .coef_valid(coef_valid),
    .apb_clk(1'b0),
    .apb_rst_n(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    int longest;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), chain_length[c])) begin
        $error("no length given for chain %0d", c);
        $finish;
      end
      if (chain_length[c] < 1 || chain_length[c] > MAX_LENGTH) begin
        $error("chain %0d length %0d is out of range", c, chain_length[c]);
        $finish;
      end
      if (chain_length[c] > longest) longest = chain_length[c];
      // The kit's scan flops have only an inverted output, and each passes the chain on from
      // it, so a chain inverts once per flop; lockup latches do not invert.
      inverted[c] = 1'(chain_length[c] % 2);
      checked[c] = 0;
    end
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < 2 * MAX_LENGTH; i++) pattern[c][i] = 1'($urandom);
    end
    // every flop carries a known bit out once
    shifts = 2 * longest;

    // Bit j enters before rising edge j and leaves a chain of length L between edges j + L - 1
    // and j + L, where the falling edge samples it.
    for (int j = 0; j < shifts; j++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (j >= chain_length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][j - chain_length[c]] ^ inverted[c])) begin
            errors++;
            if (errors <= 16) begin
              $display("SCAN FAIL chain %0d shift %0d: scan_out %b, expected %b (bit %0d)", c, j, scan_out[c],
                       pattern[c][j - chain_length[c]] ^ inverted[c], j - chain_length[c]);
            end
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][j];
    end

    for (int c = 0; c < CHAINS; c++) $display("chain %0d: length %0d, %0d bits compared", c, chain_length[c], checked[c]);
    if (errors == 0) $display("SCAN PASS");
    else $error("%0d scan bits differ", errors);
    $finish;
  end

endmodule
