// Buffer SRAM port arbitration, per-group read sequencers and the registered read mux along the strip.
module buf_read_mux #(
  parameter int WORD_INTERVAL = 1
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [15:0]   wr_en,
  input  logic [31:0]   wr_addr,
  input  logic [511:0]  wr_data,
  output logic [15:0]   sram_ce,
  output logic [15:0]   sram_we,
  output logic [127:0]  sram_addr,
  output logic [511:0]  sram_wdata,
  input  logic [2047:0] sram_rdata,
  input  logic          stream_start,
  input  logic [3:0]    stream_sc,
  input  logic          stream_half,
  output logic          word_valid,
  output logic [127:0]  word_data,
  output logic          stream_done
);

  logic [1:0]   pair_command_valid;
  logic [1:0]   pair_command_group;
  logic [1:0]   pair_command_index [0:1];
  logic [1:0]   pair_command_half;
  logic [3:0]   group_valid;
  logic [7:0]   group_select [0:3];  // copies of group_valid, one per 16 bits of the pair mux
  logic [3:0]   group_last;
  logic [127:0] group_data [0:3];
  logic [1:0]   pair_valid;
  logic [7:0]   pair_select;         // copies of pair_valid[0], one per 16 bits of the centre mux
  logic [1:0]   pair_last;
  logic [127:0] pair_data [0:1];

  // COMMAND REGISTERS PER PAIR OF GROUPS
  for (genvar pair = 0; pair < 2; pair++) begin : g_command
    always_ff @(posedge clk) begin
      if (rst) begin
        pair_command_valid[pair] <= 1'b0;
        pair_command_group[pair] <= 1'b0;
        pair_command_index[pair] <= 2'd0;
        pair_command_half[pair] <= 1'b0;
      end else begin
        pair_command_valid[pair] <= stream_start && stream_sc[3] == pair;
        if (stream_start) begin
          pair_command_group[pair] <= stream_sc[2];
          pair_command_index[pair] <= stream_sc[1:0];
          pair_command_half[pair] <= stream_half;
        end
      end
    end
  end

  // GROUP READ SEQUENCERS AND FIRST MUX STAGE
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic         command;
    logic         active;
    logic [6:0]   address;
    logic [1:0]   index;
    logic         half;
    logic         paced;
    logic         blocked;
    logic         issue;
    logic         read_valid;
    logic         read_last;
    logic [3:0]   read_select [8];  // one-hot read_index, a copy per 16 bits of the word
    logic         stage_clock;
    logic [127:0] read_word;
    logic [127:0] stage_data;

    assign command = pair_command_valid[group / 2] && pair_command_group[group / 2] == 1'(group % 2);
    assign blocked = wr_en[4 * group + index];
    assign issue = active & paced & ~blocked;

    // Read position
    always_ff @(posedge clk) begin
      if (rst) begin
        active <= 1'b0;
        address <= 7'd0;
        index <= 2'd0;
        half <= 1'b0;
      end else if (command) begin
        active <= 1'b1;
        address <= 7'd0;
        index <= pair_command_index[group / 2];
        half <= pair_command_half[group / 2];
      end else if (issue) begin
        address <= address + 7'd1;
        if (address == 7'd127) begin
          active <= 1'b0;
        end
      end
    end

    // Read pacing
    if (WORD_INTERVAL > 1) begin : g_pacing
      localparam int WAIT_WIDTH = $clog2(WORD_INTERVAL);

      logic [WAIT_WIDTH-1:0] wait_count;

      always_ff @(posedge clk) begin
        if (rst) begin
          wait_count <= '0;
        end else if (issue) begin
          wait_count <= WAIT_WIDTH'(WORD_INTERVAL - 1);
        end else if (wait_count != 0) begin
          wait_count <= wait_count - 1'b1;
        end
      end

      assign paced = (wait_count == 0);
    end else begin : g_no_pacing
      assign paced = 1'b1;
    end

    // A write wins the port, and the sequencer repeats the read next cycle
    for (genvar local_index = 0; local_index < 4; local_index++) begin : g_port
      localparam int SRAM = 4 * group + local_index;

      assign sram_ce[SRAM] = wr_en[SRAM] | (issue && index == local_index);
      assign sram_we[SRAM] = wr_en[SRAM];
      assign sram_addr[8*SRAM +: 8] = wr_en[SRAM] ? wr_addr[8*group +: 8] : {half, address};
    end

    assign sram_wdata[128*group +: 128] = wr_data[128*group +: 128];

    // Read tags
    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid <= 1'b0;
        read_last <= 1'b0;
        for (int slice = 0; slice < 8; slice++) begin
          read_select[slice] <= 4'b0001;
        end
        group_valid[group] <= 1'b0;
        group_last[group] <= 1'b0;
      end else begin
        read_valid <= issue;
        read_last <= issue && address == 7'd127;
        for (int slice = 0; slice < 8; slice++) begin
          read_select[slice] <= 4'b0001 << index;
        end
        group_valid[group] <= read_valid;
        group_last[group] <= read_last;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        group_select[group] <= '0;
      end else begin
        group_select[group] <= {8{read_valid}};
      end
    end

    always_comb begin
      read_word = '0;
      for (int slice = 0; slice < 8; slice++) begin
        for (int sram = 0; sram < 4; sram++) begin
          read_word[16*slice +: 16] = read_word[16*slice +: 16] | ({16{read_select[slice][sram]}} & sram_rdata[512*group + 128*sram + 16*slice +: 16]);
        end
      end
    end

    clock_gate u_group_gate (
      .clk_in      (clk),
      .enable      (read_valid | rst),
      .test_enable (scan_en),
      .clk_out     (stage_clock)
    );

    // Stage data is qualified by its valid bit, so it has no reset.
    always_ff @(posedge stage_clock) begin
      stage_data <= read_word;
    end

    assign group_data[group] = stage_data;
  end

  // PAIR STAGE
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic         stage_clock;
    logic [127:0] stage_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        pair_valid[pair] <= 1'b0;
        pair_last[pair] <= 1'b0;
      end else begin
        pair_valid[pair] <= group_valid[2*pair] | group_valid[2*pair + 1];
        pair_last[pair] <= group_last[2*pair] | group_last[2*pair + 1];
      end
    end

    if (pair == 0) begin : g_select
      always_ff @(posedge clk) begin
        if (rst) begin
          pair_select <= '0;
        end else begin
          pair_select <= {8{group_valid[0] | group_valid[1]}};
        end
      end
    end

    clock_gate u_pair_gate (
      .clk_in      (clk),
      .enable      (group_valid[2*pair] | group_valid[2*pair + 1] | rst),
      .test_enable (scan_en),
      .clk_out     (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      for (int slice = 0; slice < 8; slice++) begin
        stage_data[16*slice +: 16] <= group_select[2*pair][slice] ? group_data[2*pair][16*slice +: 16] : group_data[2*pair + 1][16*slice +: 16];
      end
    end

    assign pair_data[pair] = stage_data;
  end

  // CENTRE STAGE
  logic centre_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      word_valid <= pair_valid[0] | pair_valid[1];
      stream_done <= pair_last[0] | pair_last[1];
    end
  end

  clock_gate u_centre_gate (
    .clk_in      (clk),
    .enable      (pair_valid[0] | pair_valid[1] | rst),
    .test_enable (scan_en),
    .clk_out     (centre_clock)
  );

  always_ff @(posedge centre_clock) begin
    for (int slice = 0; slice < 8; slice++) begin
      word_data[16*slice +: 16] <= pair_select[slice] ? pair_data[0][16*slice +: 16] : pair_data[1][16*slice +: 16];
    end
  end

endmodule
