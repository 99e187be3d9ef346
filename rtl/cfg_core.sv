// Core side of the configuration channel with staged and active configuration and statistics.
module cfg_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         req_async,
  input  logic [11:0]  req_addr,
  input  logic         req_write,
  // Registers hold 18 bits at most
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         core_ready,
  output logic [17:0]  cfg_r,
  output logic [359:0] cfg_q,
  output logic [359:0] cfg_x0,
  output logic [359:0] cfg_p0,
  output logic         run,
  input  logic         pass_start,
  input  logic         init_start,
  input  logic         pass_end,
  input  logic         skip,
  input  logic         coef_valid,
  input  logic [3:0]   drop,
  input  logic [7:0]   overflow,
  input  logic         engine_ready,
  input  logic         pass_active,
  input  logic [31:0]  stat_abs_sum,
  input  logic [17:0]  stat_abs_max,
  input  logic [7:0]   stat_max_cycles,
  input  logic [359:0] state_x
);

  localparam int COUNTERS = 11;

  // CHANNEL HANDSHAKE
  logic        req_sync;
  logic        armed;
  logic        capture;
  logic        decode;
  logic        access;
  logic [11:0] access_addr;
  logic        access_write;
  logic [17:0] access_wdata;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req_sync)
  );

  // A request still high from before a core reset is not served
  assign capture = armed && req_sync && !decode && !access && !ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      decode <= 1'b0;
      access <= 1'b0;
      ack <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      decode <= capture;
      access <= decode;
      if (!req_sync) begin
        armed <= 1'b1;
      end
      if (access) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Request capture
  logic capture_clock;

  clock_gate u_capture_gate (
    .clk_in      (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .clk_out     (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (rst) begin
      access_addr <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
    end else begin
      access_addr <= req_addr;
      access_write <= req_write;
      access_wdata <= req_wdata[17:0];
    end
  end

  // ADDRESS DECODE
  logic [11:0] q_offset;
  logic [11:0] x0_offset;
  logic [11:0] p0_offset;
  logic [11:0] counter_offset;
  logic [11:0] state_offset;
  logic        word_aligned;
  logic        ctrl_hit;
  logic        r_hit;
  logic        q_hit;
  logic        x0_hit;
  logic        p0_hit;
  logic        counter_hit;
  logic        state_hit;
  logic [4:0]  q_index;
  logic [4:0]  x0_index;
  logic [4:0]  p0_index;
  logic [3:0]  counter_index;
  logic [4:0]  state_index;

  assign q_offset = access_addr - 12'h040;
  assign x0_offset = access_addr - 12'h0C0;
  assign p0_offset = access_addr - 12'h140;
  assign counter_offset = access_addr - 12'h204;
  assign state_offset = access_addr - 12'h280;
  assign word_aligned = access_addr[1:0] == 2'b00;

  assign ctrl_hit = access_addr == 12'h004;
  assign r_hit = access_addr == 12'h00C;
  assign q_hit = word_aligned && (q_offset < 12'd80);
  assign x0_hit = word_aligned && (x0_offset < 12'd80);
  assign p0_hit = word_aligned && (p0_offset < 12'd80);
  assign counter_hit = word_aligned && (counter_offset < 12'(4 * COUNTERS));
  assign state_hit = word_aligned && (state_offset < 12'd80);
  assign q_index = q_offset[6:2];
  assign x0_index = x0_offset[6:2];
  assign p0_index = p0_offset[6:2];
  assign counter_index = counter_offset[5:2];
  assign state_index = state_offset[6:2];

  // Write selects are registered so the wide register file sees no address decode
  logic        read_access;
  logic        write_ctrl;
  logic        write_r;
  logic [19:0] write_q;
  logic [19:0] write_x0;
  logic [19:0] write_p0;

  assign read_access = access && !access_write;

  always_ff @(posedge clk) begin
    if (rst || !(decode && access_write)) begin
      write_ctrl <= 1'b0;
      write_r <= 1'b0;
      write_q <= '0;
      write_x0 <= '0;
      write_p0 <= '0;
    end else begin
      write_ctrl <= ctrl_hit;
      write_r <= r_hit;
      for (int i = 0; i < 20; i++) begin
        write_q[i] <= q_hit && (q_index == 5'(i));
        write_x0[i] <= x0_hit && (x0_index == 5'(i));
        write_p0[i] <= p0_hit && (p0_index == 5'(i));
      end
    end
  end

  // STAGED CONFIGURATION
  logic [17:0]  staged_r;
  logic [359:0] staged_q;
  logic [359:0] staged_x0;
  logic [359:0] staged_p0;
  logic         control_clock;
  logic         q_clock;
  logic         x0_clock;
  logic         p0_clock;

  clock_gate u_control_gate (
    .clk_in      (clk),
    .enable      (write_ctrl | write_r | rst),
    .test_enable (scan_en),
    .clk_out     (control_clock)
  );

  clock_gate u_q_gate (
    .clk_in      (clk),
    .enable      ((write_q != '0) | rst),
    .test_enable (scan_en),
    .clk_out     (q_clock)
  );

  clock_gate u_x0_gate (
    .clk_in      (clk),
    .enable      ((write_x0 != '0) | rst),
    .test_enable (scan_en),
    .clk_out     (x0_clock)
  );

  clock_gate u_p0_gate (
    .clk_in      (clk),
    .enable      ((write_p0 != '0) | rst),
    .test_enable (scan_en),
    .clk_out     (p0_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      run <= 1'b0;
      staged_r <= 18'd256;
    end else begin
      if (write_ctrl) begin
        run <= access_wdata[0];
      end
      if (write_r) begin
        staged_r <= access_wdata[17:0];
      end
    end
  end

  // Subcarrier 0's offset keeps no Q and no P0
  for (genvar i = 0; i < 20; i++) begin : g_staged
    if (i == 4) begin : g_reference
      assign staged_q[18*i +: 18] = '0;
      assign staged_p0[18*i +: 18] = '0;
    end else begin : g_term
      always_ff @(posedge q_clock) begin
        if (rst) begin
          staged_q[18*i +: 18] <= 18'd16;
        end else if (write_q[i]) begin
          staged_q[18*i +: 18] <= access_wdata[17:0];
        end
      end

      always_ff @(posedge p0_clock) begin
        if (rst) begin
          staged_p0[18*i +: 18] <= 18'd4096;
        end else if (write_p0[i]) begin
          staged_p0[18*i +: 18] <= access_wdata[17:0];
        end
      end
    end

    always_ff @(posedge x0_clock) begin
      if (rst) begin
        staged_x0[18*i +: 18] <= '0;
      end else if (write_x0[i]) begin
        staged_x0[18*i +: 18] <= access_wdata[17:0];
      end
    end
  end

  // ACTIVE CONFIGURATION
  logic [17:0]  active_r;
  logic [359:0] active_q;
  logic [359:0] active_x0;
  logic [359:0] active_p0;
  logic         noise_clock;
  logic         initial_clock;

  clock_gate u_noise_gate (
    .clk_in      (clk),
    .enable      (pass_start | rst),
    .test_enable (scan_en),
    .clk_out     (noise_clock)
  );

  clock_gate u_initial_gate (
    .clk_in      (clk),
    .enable      (init_start | rst),
    .test_enable (scan_en),
    .clk_out     (initial_clock)
  );

  always_ff @(posedge noise_clock) begin
    if (rst) begin
      active_r <= 18'd256;
    end else begin
      active_r <= staged_r;
    end
  end

  for (genvar i = 0; i < 20; i++) begin : g_active
    if (i == 4) begin : g_reference
      assign active_q[18*i +: 18] = staged_q[18*i +: 18];
      assign active_p0[18*i +: 18] = staged_p0[18*i +: 18];
    end else begin : g_term
      always_ff @(posedge noise_clock) begin
        if (rst) begin
          active_q[18*i +: 18] <= 18'd16;
        end else begin
          active_q[18*i +: 18] <= staged_q[18*i +: 18];
        end
      end

      always_ff @(posedge initial_clock) begin
        if (rst) begin
          active_p0[18*i +: 18] <= 18'd4096;
        end else begin
          active_p0[18*i +: 18] <= staged_p0[18*i +: 18];
        end
      end
    end

    always_ff @(posedge initial_clock) begin
      if (rst) begin
        active_x0[18*i +: 18] <= '0;
      end else begin
        active_x0[18*i +: 18] <= staged_x0[18*i +: 18];
      end
    end
  end

  assign cfg_r = active_r;
  assign cfg_q = active_q;

  // The engine may load X0 and P0 in the cycle of init_start itself
  assign cfg_x0 = init_start ? staged_x0 : active_x0;
  assign cfg_p0 = init_start ? staged_p0 : active_p0;

  // EVENT COUNTERS
  // A lane's overflows of even and odd lane cycles arrive separately, so its counter can take two
  // in one cycle.
  logic [COUNTERS-1:0]    counter_event;
  logic [COUNTERS-1:0]    counter_second_event;
  logic [32*COUNTERS-1:0] counter_values;

  assign counter_event = {overflow[3:0], drop, skip, coef_valid, pass_end};
  assign counter_second_event = {overflow[7:4], 7'd0};

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic        counter_clock;
    logic [31:0] count;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (counter_event[n] | counter_second_event[n] | rst),
      .test_enable (scan_en),
      .clk_out     (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + 32'(counter_event[n]) + 32'(counter_second_event[n]);
      end
    end

    assign counter_values[32*n +: 32] = count;
  end

  // PASS STATISTICS
  logic [31:0] last_abs_sum;
  logic [17:0] last_abs_max;
  logic [7:0]  last_max_cycles;
  logic        statistics_clock;

  clock_gate u_statistics_gate (
    .clk_in      (clk),
    .enable      (pass_end | rst),
    .test_enable (scan_en),
    .clk_out     (statistics_clock)
  );

  always_ff @(posedge statistics_clock) begin
    if (rst) begin
      last_abs_sum <= '0;
      last_abs_max <= '0;
      last_max_cycles <= '0;
    end else begin
      last_abs_sum <= stat_abs_sum;
      last_abs_max <= stat_abs_max;
      last_max_cycles <= stat_max_cycles;
    end
  end

  // READ DATA
  // Sources are selected one-hot from registers loaded in the decode cycle
  logic [34:0] read_select;
  logic [31:0] read_value;
  logic        read_clock;

  always_ff @(posedge clk) begin
    if (rst || !(decode && !access_write)) begin
      read_select <= '0;
    end else begin
      read_select[0] <= access_addr == 12'h200;
      for (int n = 0; n < COUNTERS; n++) begin
        read_select[1 + n] <= counter_hit && (counter_index == 4'(n));
      end
      read_select[12] <= access_addr == 12'h230;
      read_select[13] <= access_addr == 12'h234;
      read_select[14] <= access_addr == 12'h238;
      for (int i = 0; i < 20; i++) begin
        read_select[15 + i] <= state_hit && (state_index == 5'(i));
      end
    end
  end

  always_comb begin
    read_value = {32{read_select[0]}} & {30'd0, pass_active, engine_ready};
    for (int n = 0; n < COUNTERS; n++) begin
      read_value = read_value | ({32{read_select[1 + n]}} & counter_values[32*n +: 32]);
    end
    read_value = read_value | ({32{read_select[12]}} & last_abs_sum);
    read_value = read_value | ({32{read_select[13]}} & {14'd0, last_abs_max});
    read_value = read_value | ({32{read_select[14]}} & {24'd0, last_max_cycles});
    for (int i = 0; i < 20; i++) begin
      read_value = read_value | ({32{read_select[15 + i]}} & {14'd0, state_x[18*i +: 18]});
    end
  end

  clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (read_access | rst),
    .test_enable (scan_en),
    .clk_out     (read_clock)
  );

  // Read data is qualified by ack and has no reset. The APB side still sees ack for two or three
  // of its cycles after a core reset and can take the data then, so it must hold through the reset.
  always_ff @(posedge read_clock) begin
    if (!rst) begin
      ack_rdata <= read_value;
    end
  end

endmodule
