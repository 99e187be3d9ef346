/* verilator lint_off INITIALDLY */
module apb_tb;

  localparam int CORE_PERIOD = 952;
  localparam int APB_PERIOD = 10000;
  localparam int TIMEOUT = 3000;
  localparam int CONFIG_COUNT = 62;
  localparam int RESET_LENGTH = 32;
  localparam int READ_PHASES = 8;
  localparam int READ_OFFSETS = 60;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic core_rst;
  logic apb_rst;
  int   errors = 0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3001;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  sync_2ff u_core_reset_sync (
    .clk (core_clk),
    .d   (!core_rst_n),
    .q   (core_rst)
  );

  sync_2ff u_apb_reset_sync (
    .clk (apb_clk),
    .d   (!apb_rst_n),
    .q   (apb_rst)
  );

  // DEVICES UNDER TEST
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         core_ready;
  logic         req;
  logic [11:0]  req_addr;
  logic         req_write;
  logic [31:0]  req_wdata;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic [17:0]  cfg_r;
  logic [359:0] cfg_q;
  logic [359:0] cfg_x0;
  logic [359:0] cfg_p0;
  logic         run;
  logic         pass_start = 1'b0;
  logic         init_start = 1'b0;
  logic         pass_end = 1'b0;
  logic         skip = 1'b0;
  logic         coef_valid = 1'b0;
  logic [3:0]   drop = '0;
  logic [7:0]   overflow = '0;
  logic         engine_ready = 1'b0;
  logic         pass_active = 1'b0;
  logic [31:0]  stat_abs_sum = '0;
  logic [17:0]  stat_abs_max = '0;
  logic [7:0]   stat_max_cycles = '0;
  logic [359:0] state_x = '0;

  apb_regs u_apb (
    .clk              (apb_clk),
    .rst              (apb_rst),
    .scan_en          (1'b0),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .core_ready_async (core_ready),
    .req              (req),
    .req_addr         (req_addr),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .ack_async        (ack),
    .ack_rdata        (ack_rdata)
  );

  cfg_core u_core (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (1'b0),
    .req_async       (req),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .core_ready      (core_ready),
    .cfg_r           (cfg_r),
    .cfg_q           (cfg_q),
    .cfg_x0          (cfg_x0),
    .cfg_p0          (cfg_p0),
    .run             (run),
    .pass_start      (pass_start),
    .init_start      (init_start),
    .pass_end        (pass_end),
    .skip            (skip),
    .coef_valid      (coef_valid),
    .drop            (drop),
    .overflow        (overflow),
    .engine_ready    (engine_ready),
    .pass_active     (pass_active),
    .stat_abs_sum    (stat_abs_sum),
    .stat_abs_max    (stat_abs_max),
    .stat_max_cycles (stat_max_cycles),
    .state_x         (state_x)
  );

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // CONFIGURATION MODEL
  // Index 0 is CTRL, 1 is R, then Q, X0 and P0 with 20 entries each
  logic [17:0] model [CONFIG_COUNT];

  function automatic int config_index(input logic [11:0] addr);
    if (addr == 12'h004) return 0;
    if (addr == 12'h00C) return 1;
    if ((addr >= 12'h040) && (addr < 12'h090) && (addr[1:0] == 2'b00)) return 2 + (int'(addr) - 'h040) / 4;
    if ((addr >= 12'h0C0) && (addr < 12'h110) && (addr[1:0] == 2'b00)) return 22 + (int'(addr) - 'h0C0) / 4;
    if ((addr >= 12'h140) && (addr < 12'h190) && (addr[1:0] == 2'b00)) return 42 + (int'(addr) - 'h140) / 4;
    return -1;
  endfunction

  function automatic logic [11:0] config_addr(input int index);
    if (index == 0) return 12'h004;
    if (index == 1) return 12'h00C;
    if (index < 22) return 12'h040 + 12'(4 * (index - 2));
    if (index < 42) return 12'h0C0 + 12'(4 * (index - 22));
    return 12'h140 + 12'(4 * (index - 42));
  endfunction

  task automatic model_defaults();
    model[0] = 18'd0;
    model[1] = 18'd256;
    for (int i = 0; i < 20; i++) begin
      model[2 + i] = (i == 4) ? 18'd0 : 18'd16;
      model[22 + i] = 18'd0;
      model[42 + i] = (i == 4) ? 18'd0 : 18'd4096;
    end
  endtask

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
    int index;
    index = config_index(addr);
    if (index == 0) begin
      model[0] = {17'd0, data[0]};
    end else if ((index > 0) && (index != 6) && (index != 46)) begin
      model[index] = data[17:0];
    end
  endtask

  function automatic logic [17:0] core_value(input int index);
    if (index == 0) return {17'd0, u_core.run};
    if (index == 1) return u_core.staged_r;
    if (index < 22) return u_core.staged_q[18 * (index - 2) +: 18];
    if (index < 42) return u_core.staged_x0[18 * (index - 22) +: 18];
    return u_core.staged_p0[18 * (index - 42) +: 18];
  endfunction

  task automatic check_core_matches(input string name);
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      if (core_value(i) != model[i]) begin
        fail($sformatf("%s: core copy of %03h is %0d, expected %0d", name, config_addr(i), core_value(i), model[i]));
      end
    end
  endtask

  // CHANNEL MONITOR
  int          request_count = 0;
  int          access_count = 0;
  logic        req_previous = 1'b0;
  logic [11:0] request_addr [$];
  logic [31:0] request_data [$];

  always @(posedge apb_clk) begin
    req_previous <= req;
    if (req && !req_previous) begin
      request_count++;
      request_addr.push_back(req_addr);
      request_data.push_back(req_wdata);
    end
  end

  always @(posedge core_clk) begin
    if (u_core.access) begin
      access_count++;
    end
  end

  // A request still high when the core leaves reset is never served
  logic stale_request = 1'b0;
  int   stale_count = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      stale_request <= 1'b1;
    end else if (!u_core.req_sync) begin
      stale_request <= 1'b0;
    end
    if (!core_rst && stale_request && u_core.req_sync && !u_core.armed) begin
      stale_count++;
    end
    if (stale_request && u_core.access) begin
      fail("core serves a request from before its reset");
    end
  end

  // Ready is never seen while the APB domain is in reset
  always @(posedge apb_clk) begin
    if (apb_rst && pready) begin
      fail("pready during APB reset");
    end
  end

  // APB MASTER
  logic [31:0] read_data;
  logic        error_flag;
  int          wait_count;

  // Inputs change at falling edges, so each rising edge samples them without a race
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    int waited;
    @(negedge apb_clk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= data;
    @(negedge apb_clk);
    penable <= 1'b1;
    waited = 0;
    #1;
    while (!pready && (waited < TIMEOUT)) begin
      waited++;
      @(negedge apb_clk);
      #1;
    end
    if (!pready) begin
      fail($sformatf("transfer to %03h never ends", addr));
    end
    read_data = prdata;
    error_flag = pslverr;
    wait_count = waited;
    @(negedge apb_clk);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    apb_access(1'b1, addr, data);
    model_write(addr, data);
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic error);
    apb_write(addr, data);
    if (error_flag != error) begin
      fail($sformatf("write %03h: pslverr %0d, expected %0d", addr, error_flag, error));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] data, input logic error);
    apb_access(1'b0, addr, 32'd0);
    if ((error_flag != error) || (read_data != data)) begin
      fail($sformatf("read %03h: %08h pslverr %0d, expected %08h pslverr %0d", addr, read_data, error_flag, data, error));
    end
  endtask

  task automatic check_model_reads(input string name);
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      apb_access(1'b0, config_addr(i), 32'd0);
      if (error_flag || (read_data != {14'd0, model[i]}) || (wait_count != 0)) begin
        fail($sformatf("%s: read %03h gives %08h pslverr %0d after %0d waits, expected %0d", name, config_addr(i),
                       read_data, error_flag, wait_count, model[i]));
      end
    end
  endtask

  // CORE SIDE HELPERS
  localparam int PASS_START = 0;
  localparam int PASS_END = 1;
  localparam int SKIP = 2;
  localparam int COEF_VALID = 3;

  task automatic set_event(input int which, input logic value);
    case (which)
      PASS_START: pass_start <= value;
      PASS_END: pass_end <= value;
      SKIP: skip <= value;
      default: coef_valid <= value;
    endcase
  endtask

  task automatic core_pulse(input int which);
    @(negedge core_clk);
    set_event(which, 1'b1);
    @(negedge core_clk);
    set_event(which, 1'b0);
  endtask

  task automatic apb_ticks(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // The APB side sees a core reset within a few of its cycles, so the wait starts after them
  task automatic wait_synced(input string name);
    int waited;
    apb_ticks(4);
    waited = 0;
    while (!(u_apb.synced && u_apb.channel_free) && (waited < TIMEOUT)) begin
      @(posedge apb_clk);
      waited++;
    end
    if (!u_apb.synced) begin
      fail($sformatf("%s: configuration never resent", name));
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic check_resend(input string name, input int first);
    if (request_addr.size() < first + CONFIG_COUNT) begin
      fail($sformatf("%s: %0d requests after the core reset", name, request_addr.size() - first));
      return;
    end
    for (int n = 0; n < CONFIG_COUNT; n++) begin
      logic [11:0] expected;
      expected = (n == CONFIG_COUNT - 1) ? 12'h004 : config_addr(n + 1);
      if (request_addr[first + n] != expected) begin
        fail($sformatf("%s: resend item %0d to %03h, expected %03h", name, n, request_addr[first + n], expected));
      end
    end
  endtask

  // CORE RESET AGAINST A READ
  // Core cycles are numbered so that the request, the acknowledge and the reset of one read can be
  // placed against each other. The reset is counted from the first edge at which the core flops see it.
  int     core_cycle = 0;
  longint core_rise_time = 0;
  int     request_cycle;
  int     ack_cycle;
  int     reset_cycle;
  longint ack_time;
  longint reset_time;
  longint complete_time;
  logic   ack_previous = 1'b0;
  logic   core_rst_previous = 1'b0;
  logic   trial_request = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_rise_time = longint'($time);
    if (trial_request && req && (request_cycle < 0)) begin
      request_cycle = core_cycle;
    end
    if (trial_request && ack && !ack_previous && (ack_cycle < 0)) begin
      ack_cycle = core_cycle - 1;
      ack_time = longint'($time) - 64'(CORE_PERIOD);
    end
    if (trial_request && core_rst && !core_rst_previous && (reset_cycle < 0)) begin
      reset_cycle = core_cycle;
      reset_time = longint'($time);
    end
    ack_previous = ack;
    core_rst_previous = core_rst;
  end

  always @(posedge apb_clk) begin
    if (trial_request && psel && penable && pready && (complete_time < 0)) begin
      complete_time = longint'($time);
    end
  end

  // Waits for the APB edge after which a request is raised with the given phase step between the
  // raising edge and the first core edge that samples it
  task automatic align_request(input int phase_step);
    int since_core;
    int lead;
    int waited;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      since_core = int'(longint'($time) - core_rise_time);
      lead = (CORE_PERIOD - (since_core + APB_PERIOD) % CORE_PERIOD) % CORE_PERIOD;
      if ((lead * READ_PHASES / CORE_PERIOD) == phase_step) begin
        break;
      end
      waited++;
      if (waited > 2 * TIMEOUT) begin
        fail($sformatf("phase step %0d never reached", phase_step));
        break;
      end
    end
  endtask

  // One read of a core register, with core_rst_n falling offset core cycles after req rises and
  // held for the shortest legal length
  localparam int READ_REFUSED = 0;
  localparam int READ_SERVED = 1;
  localparam int READ_WRONG = 2;

  task automatic read_across_reset(input logic [11:0] addr, input logic [31:0] value, input int phase_step,
                                   input int offset, output int outcome, output bit in_window);
    int landing;
    align_request(phase_step);
    request_cycle = -1;
    ack_cycle = -1;
    reset_cycle = -1;
    ack_time = -1;
    reset_time = -1;
    complete_time = -1;
    trial_request = 1'b1;
    fork
      apb_access(1'b0, addr, 32'd0);
      begin
        @(posedge req);
        repeat (offset) @(posedge core_clk);
        core_rst_n <= 1'b0;
        #(RESET_LENGTH * CORE_PERIOD);
        core_rst_n <= 1'b1;
      end
    join
    trial_request = 1'b0;

    landing = (ack_cycle < 0) ? -1 : reset_cycle - ack_cycle;
    in_window = (ack_time >= 0) && (reset_time > ack_time) && (reset_time < complete_time);
    if (error_flag) begin
      outcome = READ_REFUSED;
      if (read_data != 32'd0) begin
        fail($sformatf("read %03h refused with data %08h (offset %0d, phase step %0d)", addr, read_data, offset,
                       phase_step));
      end
    end else if (read_data == value) begin
      outcome = READ_SERVED;
    end else begin
      outcome = READ_WRONG;
      fail($sformatf("read %03h gives %08h without pslverr, expected %08h (reset %0d cycles after ack, %0d after the request reached the core, offset %0d, phase step %0d)",
                     addr, read_data, value, landing, reset_cycle - request_cycle, offset, phase_step));
    end
    wait_synced("core reset across a read");
    check_core_matches($sformatf("core reset %0d cycles into a read of %03h", offset, addr));
  endtask

  // SCENARIOS
  initial begin
    int first;
    int before_requests;
    int before_accesses;
    int refused;
    int served;
    logic [31:0] observed;

    model_defaults();
    #(APB_PERIOD * 5);
    core_rst_n <= 1'b1;
    apb_rst_n <= 1'b1;
    wait_synced("power-up");
    check_core_matches("power-up");

    // Local registers and defaults
    expect_read(12'h000, 32'h534F5054, 1'b0);
    if (wait_count != 0) begin
      fail("local read with wait states");
    end
    expect_read(12'h008, 32'd1, 1'b0);
    check_model_reads("defaults");

    // Unlisted addresses end with PSLVERR and zero data
    expect_read(12'h010, 32'd0, 1'b1);
    expect_read(12'h002, 32'd0, 1'b1);
    expect_read(12'h090, 32'd0, 1'b1);
    expect_read(12'h23C, 32'd0, 1'b1);
    expect_read(12'h2D0, 32'd0, 1'b1);
    expect_read(12'hFFC, 32'd0, 1'b1);
    expect_write(12'h110, 32'd5, 1'b1);
    expect_write(12'h001, 32'd5, 1'b1);

    // Writes to read-only registers are ignored without error
    expect_write(12'h000, 32'd5, 1'b0);
    expect_write(12'h204, 32'd5, 1'b0);
    expect_read(12'h000, 32'h534F5054, 1'b0);

    // Config writes cross once each
    before_requests = request_count;
    before_accesses = access_count;
    expect_write(12'h00C, 32'hFFFC_0123, 1'b0);
    expect_write(12'h04C, 32'd77, 1'b0);
    expect_write(12'h050, 32'd99, 1'b0);
    expect_write(12'h0C8, 32'h3FFFF, 1'b0);
    expect_write(12'h18C, 32'd12345, 1'b0);
    expect_write(12'h150, 32'd555, 1'b0);
    expect_read(12'h050, 32'd0, 1'b0);
    expect_read(12'h150, 32'd0, 1'b0);
    expect_read(12'h00C, 32'h0123, 1'b0);
    apb_ticks(5);
    if ((request_count - before_requests != 6) || (access_count - before_accesses != 6)) begin
      fail($sformatf("%0d requests and %0d core accesses for 6 writes", request_count - before_requests,
                     access_count - before_accesses));
    end
    check_core_matches("after writes");
    check_model_reads("after writes");

    // Staged values become active at pass start and at initialization
    if ((cfg_r != 18'd256) || (cfg_q[18 * 3 +: 18] != 18'd16) || (cfg_x0[18 * 2 +: 18] != 18'd0)) begin
      fail("staged values active before pass start");
    end
    core_pulse(PASS_START);
    #1;
    if ((cfg_r != 18'h0123) || (cfg_q[18 * 3 +: 18] != 18'd77) || (cfg_q[18 * 4 +: 18] != 18'd0)) begin
      fail("R and Q not active after pass start");
    end
    if ((cfg_x0[18 * 2 +: 18] != 18'd0) || (cfg_p0[18 * 19 +: 18] != 18'd4096)) begin
      fail("X0 or P0 active at pass start");
    end
    @(negedge core_clk);
    init_start <= 1'b1;
    #1;
    if ((cfg_x0[18 * 2 +: 18] != 18'h3FFFF) || (cfg_p0[18 * 19 +: 18] != 18'd12345)) begin
      fail("X0 and P0 not presented in the cycle of init_start");
    end
    @(negedge core_clk);
    init_start <= 1'b0;
    #1;
    if ((cfg_x0[18 * 2 +: 18] != 18'h3FFFF) || (cfg_p0[18 * 19 +: 18] != 18'd12345) || (cfg_p0[18 * 4 +: 18] != 18'd0)) begin
      fail("X0 and P0 not active after initialization");
    end
    expect_write(12'h00C, 32'd200, 1'b0);
    apb_ticks(2);
    if (cfg_r != 18'h0123) begin
      fail("R changed between pass starts");
    end
    core_pulse(PASS_START);
    #1;
    if (cfg_r != 18'd200) begin
      fail("R not active at the second pass start");
    end

    // Core registers through the channel
    core_pulse(SKIP);
    core_pulse(SKIP);
    core_pulse(SKIP);
    repeat (5) core_pulse(COEF_VALID);
    @(negedge core_clk);
    drop <= 4'b0100;
    overflow <= 8'b0000_1010;
    @(negedge core_clk);
    drop <= 4'b0000;
    overflow <= 8'b0000_0000;
    stat_abs_sum <= 32'hDEADBEEF;
    stat_abs_max <= 18'h2ABCD;
    stat_max_cycles <= 8'd57;
    engine_ready <= 1'b1;
    pass_active <= 1'b1;
    for (int i = 0; i < 20; i++) begin
      state_x[18 * i +: 18] <= 18'(1000 * i + 7);
    end
    core_pulse(PASS_END);
    stat_abs_sum <= 32'd1;
    expect_read(12'h200, 32'd3, 1'b0);
    expect_read(12'h204, 32'd1, 1'b0);
    expect_read(12'h208, 32'd5, 1'b0);
    expect_read(12'h20C, 32'd3, 1'b0);
    expect_read(12'h210, 32'd0, 1'b0);
    expect_read(12'h218, 32'd1, 1'b0);
    expect_read(12'h224, 32'd1, 1'b0);
    expect_read(12'h228, 32'd0, 1'b0);
    expect_read(12'h22C, 32'd1, 1'b0);
    expect_read(12'h230, 32'hDEADBEEF, 1'b0);
    expect_read(12'h234, 32'h2ABCD, 1'b0);
    expect_read(12'h238, 32'd57, 1'b0);
    for (int i = 0; i < 20; i++) begin
      expect_read(12'h280 + 12'(4 * i), 32'(1000 * i + 7), 1'b0);
    end

    // Overflows of even and odd lane cycles in one core cycle count two
    @(negedge core_clk);
    overflow <= 8'b0011_0001;
    @(negedge core_clk);
    overflow <= 8'b0000_0000;
    expect_read(12'h220, 32'd2, 1'b0);
    expect_read(12'h224, 32'd2, 1'b0);
    expect_read(12'h228, 32'd0, 1'b0);
    expect_read(12'h22C, 32'd1, 1'b0);

    // While the core is in reset: PSLVERR for core reads and config writes, local reads served
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    apb_ticks(4);
    expect_read(12'h204, 32'd0, 1'b1);
    expect_write(12'h0D0, 32'd4321, 1'b1);
    expect_read(12'h0D0, 32'd4321, 1'b0);
    expect_read(12'h008, 32'd0, 1'b0);
    expect_read(12'h000, 32'h534F5054, 1'b0);
    first = request_addr.size();

    // Resend after the core reset, with an access waiting from its start
    core_rst_n <= 1'b1;
    while (!u_apb.core_ready_sync) begin
      @(posedge apb_clk);
    end
    apb_access(1'b0, 12'h204, 32'd0);
    if (!u_apb.synced) begin
      fail("access served during the resend");
    end
    if (error_flag || (read_data != 32'd0)) begin
      fail("pass count not cleared by the core reset");
    end
    check_resend("core reset", first);
    check_core_matches("after the core reset");
    expect_read(12'h208, 32'd0, 1'b0);

    // Core reset in each cycle of a core read and of a config write
    refused = 0;
    served = 0;
    // Shortest legal core reset (32 core cycles, over 3 APB cycles) and a longer one
    for (int offset = 0; offset < 120; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        fork
          begin
            if (kind == 0) begin
              apb_access(1'b0, 12'h20C, 32'd0);
              if (read_data != 32'd0) begin
                fail("core read across a core reset returns data");
              end
            end else begin
              apb_write(12'h0C0 + 12'(4 * (offset % 20)), 32'(offset * 11 + 1));
            end
            if (error_flag) begin
              refused++;
            end else begin
              served++;
            end
          end
          begin
            @(posedge apb_clk);
            repeat (offset % 60) @(posedge core_clk);
            core_reset((offset < 60) ? 32 : 40);
          end
        join
        wait_synced("core reset mid-transfer");
        check_core_matches($sformatf("core reset %0d cycles into a transfer", offset));
      end
    end
    $display("core reset in a transfer: %0d refused, %0d completed, %0d cycles of a request from before the reset",
             refused, served, stale_count);
    if ((refused == 0) || (served == 0)) begin
      fail("core reset sweep misses one of the outcomes");
    end

    // An access in the first APB cycle after a core reset ends
    for (int offset = 0; offset < 4; offset++) begin
      core_reset(40);
      repeat (offset) @(posedge core_clk);
      @(posedge apb_clk);
      apb_write(12'h0C4, 32'(offset + 100));
      apb_access(1'b0, 12'h204, 32'd0);
      if (error_flag && (read_data != 32'd0)) begin
        fail("refused read with data");
      end
      wait_synced("access after a core reset");
      check_core_matches("access after a core reset");
      check_model_reads("access after a core reset");
    end

    // Core reset over every cycle of a read of a nonzero core register and at every phase step. A
    // read that completes without PSLVERR returns the value that the core sampled, and a refused
    // read returns 0.
    state_x[18 * 18 +: 18] <= 18'd78864;
    for (int target = 0; target < 2; target++) begin
      logic [11:0] addr;
      logic [31:0] value;
      int          tally [3];
      int          window_count;
      addr = (target == 0) ? 12'h208 : 12'h2C8;
      value = (target == 0) ? 32'd23 : 32'd78864;
      tally = '{0, 0, 0};
      window_count = 0;
      for (int phase_step = 0; phase_step < READ_PHASES; phase_step++) begin
        int first_wrong;
        int last_wrong;
        int step_wrong;
        first_wrong = -1;
        last_wrong = -1;
        step_wrong = 0;
        for (int offset = 0; offset < READ_OFFSETS; offset++) begin
          int outcome;
          bit in_window;
          if (target == 0) begin
            repeat (23) core_pulse(COEF_VALID);
          end
          expect_read(addr, value, 1'b0);
          read_across_reset(addr, value, phase_step, offset, outcome, in_window);
          tally[outcome]++;
          if ((outcome != READ_REFUSED) && in_window) begin
            window_count++;
          end
          if (outcome == READ_WRONG) begin
            if (first_wrong < 0) begin
              first_wrong = offset;
            end
            last_wrong = offset;
            step_wrong++;
          end
        end
        if (step_wrong != 0) begin
          $display("read of %03h, phase step %0d: %0d wrong reads at offsets %0d to %0d", addr, phase_step, step_wrong,
                   first_wrong, last_wrong);
        end
      end
      $display("core reset across a read of %03h: %0d refused, %0d completed with data, %0d completed with wrong data, %0d completed with the reset between ack and completion",
               addr, tally[READ_REFUSED], tally[READ_SERVED], tally[READ_WRONG], window_count);
      if ((tally[READ_REFUSED] == 0) || (window_count == 0)) begin
        fail($sformatf("core reset sweep across a read of %03h misses an outcome", addr));
      end
    end

    // APB reset in each cycle of a config write, the bus master abandons the transfer
    expect_write(12'h004, 32'd1, 1'b0);
    for (int offset = 0; offset < 8; offset++) begin
      @(negedge apb_clk);
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= 1'b1;
      paddr <= 12'h054;
      pwdata <= 32'(offset + 31);
      @(negedge apb_clk);
      penable <= 1'b1;
      repeat (offset) @(negedge apb_clk);
      apb_rst_n <= 1'b0;
      @(negedge apb_clk);
      psel <= 1'b0;
      penable <= 1'b0;
      apb_ticks(4);
      apb_rst_n <= 1'b1;
      model_defaults();
      wait_synced("APB reset");
      apb_ticks(5);
      check_core_matches($sformatf("APB reset %0d cycles into a write", offset));
      if (run) begin
        fail("run still set after an APB reset");
      end
      expect_write(12'h004, 32'd1, 1'b0);
    end

    // APB reset during a core read that waits for the channel
    @(negedge apb_clk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= 12'h200;
    @(negedge apb_clk);
    penable <= 1'b1;
    @(negedge apb_clk);
    apb_rst_n <= 1'b0;
    @(negedge apb_clk);
    psel <= 1'b0;
    penable <= 1'b0;
    apb_ticks(4);
    apb_rst_n <= 1'b1;
    model_defaults();
    wait_synced("APB reset in a read");
    check_core_matches("APB reset in a read");

    // An access in the first cycle after an APB reset ends waits for the resend
    @(posedge apb_clk);
    apb_rst_n <= 1'b0;
    apb_ticks(5);
    apb_rst_n <= 1'b1;
    model_defaults();
    first = request_addr.size();
    expect_write(12'h044, 32'd333, 1'b0);
    if (!u_apb.synced) begin
      fail("write served before the resend");
    end
    check_resend("APB reset", first);
    if (request_addr[first + CONFIG_COUNT] != 12'h044) begin
      fail("write after the APB reset not sent after the resend");
    end
    apb_ticks(5);
    check_core_matches("access after an APB reset");
    expect_read(12'h000, 32'h534F5054, 1'b0);

    // Both resets together, then a read in the first cycle after both
    @(posedge apb_clk);
    apb_rst_n <= 1'b0;
    core_rst_n <= 1'b0;
    apb_ticks(5);
    apb_rst_n <= 1'b1;
    core_rst_n <= 1'b1;
    model_defaults();
    expect_read(12'h00C, 32'd256, 1'b0);
    wait_synced("both resets");
    check_core_matches("both resets");

    apb_ticks(5);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #(64'(APB_PERIOD) * 800000);
    $display("BENCH FAIL: time-out");
    $fatal(1);
  end

endmodule
