// APB3 slave with the register file and the request side of the configuration channel.
module apb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        psel,
  // Every transfer is taken in its setup phase or while it waits, so the phase is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_ready_async,
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_async,
  input  logic [31:0] ack_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h534F5054;
  localparam logic [5:0] RESEND_LAST = 6'd61;

  // CROSSINGS FROM THE CORE
  logic core_ready_sync;
  logic ack_sync;

  sync_2ff #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (clk),
    .d   ({core_ready_async, ack_async}),
    .q   ({core_ready_sync, ack_sync})
  );

  // REGISTER FILE
  logic         run;
  logic [17:0]  r_value;
  logic [359:0] q_values;
  logic [359:0] x0_values;
  logic [359:0] p0_values;

  // RESEND SEQUENCE
  // After core_ready rises every configuration register goes to the core again,
  // R first and CTRL last, before any APB access is served.
  logic       synced;
  logic       resend;
  logic [5:0] resend_index;
  logic [11:0] resend_addr;

  assign resend = core_ready_sync && !synced;

  always_comb begin
    if (resend_index == 6'd0) begin
      resend_addr = 12'h00C;
    end else if (resend_index <= 6'd20) begin
      resend_addr = 12'h040 + {4'd0, resend_index - 6'd1, 2'b00};
    end else if (resend_index <= 6'd40) begin
      resend_addr = 12'h0C0 + {4'd0, resend_index - 6'd21, 2'b00};
    end else if (resend_index <= 6'd60) begin
      resend_addr = 12'h140 + {4'd0, resend_index - 6'd41, 2'b00};
    end else begin
      resend_addr = 12'h004;
    end
  end

  // ADDRESS DECODE
  logic [11:0] lookup_addr;
  logic [11:0] q_offset;
  logic [11:0] x0_offset;
  logic [11:0] p0_offset;
  logic [11:0] counter_offset;
  logic [11:0] state_offset;
  logic        word_aligned;
  logic        id_hit;
  logic        ctrl_hit;
  logic        status_hit;
  logic        r_hit;
  logic        q_hit;
  logic        x0_hit;
  logic        p0_hit;
  logic        core_hit;
  logic        config_hit;
  logic [4:0]  q_index;
  logic [4:0]  x0_index;
  logic [4:0]  p0_index;

  assign lookup_addr = resend ? resend_addr : paddr;

  assign q_offset = lookup_addr - 12'h040;
  assign x0_offset = lookup_addr - 12'h0C0;
  assign p0_offset = lookup_addr - 12'h140;
  assign counter_offset = lookup_addr - 12'h200;
  assign state_offset = lookup_addr - 12'h280;
  assign word_aligned = lookup_addr[1:0] == 2'b00;

  assign id_hit = lookup_addr == 12'h000;
  assign ctrl_hit = lookup_addr == 12'h004;
  assign status_hit = lookup_addr == 12'h008;
  assign r_hit = lookup_addr == 12'h00C;
  assign q_hit = word_aligned && (q_offset < 12'd80);
  assign x0_hit = word_aligned && (x0_offset < 12'd80);
  assign p0_hit = word_aligned && (p0_offset < 12'd80);
  assign core_hit = word_aligned && ((counter_offset < 12'd60) || (state_offset < 12'd80));
  assign config_hit = ctrl_hit || r_hit || q_hit || x0_hit || p0_hit;
  assign q_index = q_offset[6:2];
  assign x0_index = x0_offset[6:2];
  assign p0_index = p0_offset[6:2];

  // Local read data
  logic [31:0] local_value;

  always_comb begin
    local_value = '0;
    if (id_hit) begin
      local_value = IDENTIFIER;
    end
    if (ctrl_hit) begin
      local_value = {31'd0, run};
    end
    if (status_hit) begin
      local_value = {31'd0, core_ready_sync};
    end
    if (r_hit) begin
      local_value = {14'd0, r_value};
    end
    if (q_hit) begin
      local_value = {14'd0, q_values[18*q_index +: 18]};
    end
    if (x0_hit) begin
      local_value = {14'd0, x0_values[18*x0_index +: 18]};
    end
    if (p0_hit) begin
      local_value = {14'd0, p0_values[18*p0_index +: 18]};
    end
  end

  // TRANSFER CONTROL
  logic channel_free;
  logic waiting;
  logic remote;
  logic start;
  logic start_local;
  logic start_refused;
  logic start_channel;
  logic file_write;
  logic respond;
  logic [31:0] response_data;
  logic        response_error;
  logic load_request;
  logic resend_issue;
  logic resend_acked;
  logic transfer_acked;
  logic transfer_aborted;
  logic pready_flop;

  assign channel_free = !req && !ack_sync;

  // Config writes and core reads cross to the core, everything else is answered here
  assign remote = (config_hit && pwrite) || (core_hit && !pwrite);

  // A transfer is taken once, in its setup or access phase, and answered one cycle later
  assign start = psel && !pready_flop && !waiting && !resend;
  assign start_local = start && !remote;
  assign start_refused = start && remote && !core_ready_sync;
  assign start_channel = start && remote && core_ready_sync && channel_free;
  assign file_write = (start_refused || start_channel) && pwrite;

  assign resend_issue = resend && channel_free;
  assign resend_acked = resend && req && ack_sync;
  assign transfer_acked = waiting && ack_sync;
  assign transfer_aborted = waiting && !ack_sync && !core_ready_sync;
  assign load_request = start_channel || resend_issue;
  assign respond = start_local || start_refused || transfer_acked || transfer_aborted;

  always_comb begin
    response_data = '0;
    response_error = 1'b0;
    if (start_local) begin
      response_error = !(config_hit || core_hit || id_hit || status_hit);
      if (!pwrite) begin
        response_data = local_value;
      end
    end
    if (start_refused) begin
      response_error = 1'b1;
    end
    if (transfer_acked && !req_write) begin
      response_data = ack_rdata;
    end
    if (transfer_aborted) begin
      response_error = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pready_flop <= 1'b0;
      pslverr <= 1'b0;
      waiting <= 1'b0;
      req <= 1'b0;
      synced <= 1'b0;
      resend_index <= '0;
    end else begin
      pready_flop <= respond;
      if (respond) begin
        pslverr <= response_error;
      end

      if (start_channel) begin
        waiting <= 1'b1;
      end else if (transfer_acked || transfer_aborted) begin
        waiting <= 1'b0;
      end

      if (load_request) begin
        req <= 1'b1;
      end else if (ack_sync || !core_ready_sync) begin
        req <= 1'b0;
      end

      if (!core_ready_sync) begin
        synced <= 1'b0;
        resend_index <= '0;
      end else if (resend_acked) begin
        resend_index <= resend_index + 6'd1;
        if (resend_index == RESEND_LAST) begin
          synced <= 1'b1;
        end
      end
    end
  end

  // The bus sees no ready while the domain is held in reset
  assign pready = pready_flop && !rst;

  // Response data
  logic response_clock;

  clock_gate u_response_gate (
    .clk_in      (clk),
    .enable      (respond | rst),
    .test_enable (scan_en),
    .clk_out     (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (rst) begin
      prdata <= '0;
    end else begin
      prdata <= response_data;
    end
  end

  // Request holding registers
  logic request_clock;

  clock_gate u_request_gate (
    .clk_in      (clk),
    .enable      (load_request | rst),
    .test_enable (scan_en),
    .clk_out     (request_clock)
  );

  // Request words are qualified by req and have no reset. They hold through an APB reset because
  // the core still sees req for a few of its cycles after it.
  always_ff @(posedge request_clock) begin
    if (!rst) begin
      req_addr <= lookup_addr;
      if (resend) begin
        req_write <= 1'b1;
        req_wdata <= local_value;
      end else begin
        req_write <= pwrite;
        req_wdata <= pwdata;
      end
    end
  end

  // REGISTER FILE WRITES
  logic control_clock;
  logic q_clock;
  logic x0_clock;
  logic p0_clock;

  clock_gate u_control_gate (
    .clk_in      (clk),
    .enable      ((file_write && (ctrl_hit || r_hit)) | rst),
    .test_enable (scan_en),
    .clk_out     (control_clock)
  );

  clock_gate u_q_gate (
    .clk_in      (clk),
    .enable      ((file_write && q_hit) | rst),
    .test_enable (scan_en),
    .clk_out     (q_clock)
  );

  clock_gate u_x0_gate (
    .clk_in      (clk),
    .enable      ((file_write && x0_hit) | rst),
    .test_enable (scan_en),
    .clk_out     (x0_clock)
  );

  clock_gate u_p0_gate (
    .clk_in      (clk),
    .enable      ((file_write && p0_hit) | rst),
    .test_enable (scan_en),
    .clk_out     (p0_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      run <= 1'b0;
      r_value <= 18'd256;
    end else begin
      if (ctrl_hit) begin
        run <= pwdata[0];
      end
      if (r_hit) begin
        r_value <= pwdata[17:0];
      end
    end
  end

  // Q[4] and P0[4] read as zero and ignore writes
  for (genvar i = 0; i < 20; i++) begin : g_file
    if (i == 4) begin : g_reference
      assign q_values[18*i +: 18] = '0;
      assign p0_values[18*i +: 18] = '0;
    end else begin : g_term
      always_ff @(posedge q_clock) begin
        if (rst) begin
          q_values[18*i +: 18] <= 18'd16;
        end else if (q_index == 5'(i)) begin
          q_values[18*i +: 18] <= pwdata[17:0];
        end
      end

      always_ff @(posedge p0_clock) begin
        if (rst) begin
          p0_values[18*i +: 18] <= 18'd4096;
        end else if (p0_index == 5'(i)) begin
          p0_values[18*i +: 18] <= pwdata[17:0];
        end
      end
    end

    always_ff @(posedge x0_clock) begin
      if (rst) begin
        x0_values[18*i +: 18] <= '0;
      end else if (x0_index == 5'(i)) begin
        x0_values[18*i +: 18] <= pwdata[17:0];
      end
    end
  end

endmodule
