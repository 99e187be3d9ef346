// Sequential Kalman update engine over the covariance triangle in two SRAM banks.
module update_engine #(
  parameter int MAX_UPDATE_CYCLES = 60
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [17:0]  cfg_r,
  input  logic [359:0] cfg_q,
  input  logic [359:0] cfg_x0,
  input  logic [359:0] cfg_p0,
  input  logic         init_start,
  output logic         init_done,
  input  logic         upd_start,
  input  logic [3:0]   upd_sc,
  input  logic         upd_first,
  input  logic [89:0]  h1,
  input  logic [89:0]  h2,
  input  logic [17:0]  y1,
  input  logic [17:0]  y2,
  output logic         x2_valid,
  output logic         upd_done,
  output logic         busy,
  output logic [359:0] state_x,
  input  logic         pass_start,
  output logic [31:0]  stat_abs_sum,
  output logic [17:0]  stat_abs_max,
  output logic [7:0]   stat_max_cycles
);

  localparam int STATES = 20;
  localparam int TERMS = 5;
  localparam int WORDS = 21;
  localparam int SLOTS = 10;
  localparam int ENTRIES = 210;
  localparam int SUBCARRIERS = 16;
  localparam int LAST_WORD = WORDS - 1;
  localparam int GATHER_WORDS = 11;
  localparam int LANES = 20;

  // SCHEDULE
  // Steps count core cycles from the first covariance read of update 1. Reads of a pass take
  // words 0 to 20 in consecutive steps from the first step named here.
  localparam int GATHER_READ = 0;
  localparam int PSI_LOAD_1 = 21;
  localparam int U_SUM_1 = 23;
  localparam int S_SUM_1 = 25;
  localparam int R_LOAD_1 = 29;
  localparam int K_SHIFT_1 = 31;
  localparam int WRITE_READ_1 = 31;
  localparam int C_LOAD = 32;
  localparam int X_ADD_1 = 33;
  localparam int C_SUM = 34;
  localparam int Y_LOAD = 45;
  localparam int Y_SATURATE = 47;
  localparam int SECOND_HALF = 49;
  localparam int STATISTICS = 49;
  localparam int PSI_LOAD_2 = 54;
  localparam int U_SUM_2 = 56;
  localparam int S_SUM_2 = 58;
  localparam int R_LOAD_2 = 62;
  localparam int K_SHIFT_2 = 64;
  localparam int WRITE_READ_2 = 64;
  localparam int X_ADD_2 = 66;

  localparam logic [1:0] KIND_GATHER = 2'd0;
  localparam logic [1:0] KIND_WRITE_1 = 2'd1;
  localparam logic [1:0] KIND_WRITE_2 = 2'd2;
  localparam logic [1:0] KIND_INIT = 2'd3;

  // TRIANGLE TABLES
  typedef int entry_table_t [ENTRIES];
  typedef int psi_table_t [SUBCARRIERS * STATES];
  typedef int word_table_t [ENTRIES];

  function automatic int entry_index(input int row, input int column);
    return row * STATES - (row * (row - 1)) / 2 + (column - row);
  endfunction

  function automatic entry_table_t make_rows();
    entry_table_t table_value;
    for (int row = 0; row < STATES; row++) begin
      for (int column = row; column < STATES; column++) begin
        table_value[entry_index(row, column)] = row;
      end
    end
    return table_value;
  endfunction

  function automatic entry_table_t make_columns();
    entry_table_t table_value;
    for (int row = 0; row < STATES; row++) begin
      for (int column = row; column < STATES; column++) begin
        table_value[entry_index(row, column)] = column;
      end
    end
    return table_value;
  endfunction

  localparam entry_table_t ROW_OF = make_rows();
  localparam entry_table_t COLUMN_OF = make_columns();

  // Word or slot of P(t, 4 + s), the psi row of the symmetric matrix, at s * STATES + t.
  function automatic psi_table_t make_psi_positions(input logic word);
    psi_table_t table_value;
    int psi;
    int position;
    for (int s = 0; s < SUBCARRIERS; s++) begin
      psi = 4 + s;
      for (int t = 0; t < STATES; t++) begin
        if (t <= psi) begin
          position = entry_index(t, psi);
        end else begin
          position = entry_index(psi, t);
        end
        table_value[s * STATES + t] = word ? position / SLOTS : position % SLOTS;
      end
    end
    return table_value;
  endfunction

  // Gather products: words 0 to 7 hold rows 0 to 3, where each entry P(a, j) adds h[a] P(a, j)
  // to u[j]. Words 8 to 10 carry no such rows, so their slots multiply the six saved
  // off-diagonal entries of the 4 x 4 block for the mirrored terms h[j] P(a, j) of u[a].
  function automatic word_table_t make_gather_destinations();
    word_table_t table_value;
    int n;
    for (int w = 0; w < WORDS; w++) begin
      for (int k = 0; k < SLOTS; k++) begin
        n = w * SLOTS + k;
        table_value[n] = -1;
        if (w < 8 && ROW_OF[n] <= 3) begin
          table_value[n] = COLUMN_OF[n];
        end
        if (w >= 8 && w < GATHER_WORDS && k + 1 + (w - 8) <= 3) begin
          table_value[n] = k;
        end
      end
    end
    return table_value;
  endfunction

  function automatic word_table_t make_gather_terms();
    word_table_t table_value;
    int n;
    for (int w = 0; w < WORDS; w++) begin
      for (int k = 0; k < SLOTS; k++) begin
        n = w * SLOTS + k;
        table_value[n] = -1;
        if (w < 8 && ROW_OF[n] <= 3) begin
          table_value[n] = ROW_OF[n];
        end
        if (w >= 8 && w < GATHER_WORDS && k + 1 + (w - 8) <= 3) begin
          table_value[n] = k + 1 + (w - 8);
        end
      end
    end
    return table_value;
  endfunction

  localparam psi_table_t PSI_WORD = make_psi_positions(1'b1);
  localparam psi_table_t PSI_SLOT = make_psi_positions(1'b0);
  localparam word_table_t GATHER_DESTINATION = make_gather_destinations();
  localparam word_table_t GATHER_TERM = make_gather_terms();

  function automatic int term_index(input int w, input int k);
    return (GATHER_TERM[w * SLOTS + k] < 0) ? 0 : GATHER_TERM[w * SLOTS + k];
  endfunction

  // ARITHMETIC HELPERS
  function automatic logic signed [17:0] saturate18(input logic signed [47:0] value);
    if (value > 48'sd131071) begin
      return 18'sd131071;
    end
    if (value < -48'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [17:0] predict_entry(input logic signed [17:0] entry,
                                                       input logic [17:0] noise);
    logic signed [19:0] total;
    total = 20'(entry) + 20'(noise);
    if (total < 0) begin
      return '0;
    end
    if (total > 20'sd131071) begin
      return 18'sd131071;
    end
    return total[17:0];
  endfunction

  function automatic logic [17:0] magnitude(input logic signed [17:0] value);
    if (value < 0) begin
      return 18'(-19'(value));
    end
    return value;
  endfunction

  // Datapath registers (operands, products, sums, entries, u, k, x', s, c and y2) carry no
  // reset, because every update writes them before it reads them.

  // CONFIGURATION TERMS
  // Q and R are copied into the engine, so that the wires from the configuration registers end
  // at flops and not in the predict adders and the s sum. Both change only at a pass start,
  // long before their first use.
  logic        [17:0] q_copy [STATES];
  logic        [17:0] r_floor;
  logic        [17:0] q_term [STATES];
  logic        [17:0] x0_term [STATES];
  logic        [17:0] p0_term [STATES];
  logic        [17:0] x_state [STATES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < STATES; i++) begin
      q_copy[i] <= cfg_q[18 * i +: 18];
    end
    r_floor <= (cfg_r == 18'd0) ? 18'd1 : cfg_r;
  end

  always_comb begin
    for (int i = 0; i < STATES; i++) begin
      q_term[i] = (i == 4) ? 18'd0 : q_copy[i];
      x0_term[i] = (i == 4) ? 18'd0 : cfg_x0[18 * i +: 18];
      p0_term[i] = cfg_p0[18 * i +: 18];
      state_x[18 * i +: 18] = x_state[i];
    end
  end

  // CONTROL
  logic       upd_done_next;
  logic       running;
  logic [6:0] step;
  logic [6:0] step_next;
  logic       running_next;
  logic [3:0] subcarrier;
  logic       predict_enable;
  logic       init_running;
  logic [SLOTS-1:0] init_select;
  logic [4:0] init_word;
  logic [SUBCARRIERS-1:0] psi_select;

  assign step_next = upd_start ? 7'd0 : step + 7'd1;
  assign running_next = upd_start | running;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
      subcarrier <= '0;
      psi_select <= '0;
      predict_enable <= 1'b0;
    end else begin
      if (upd_start) begin
        subcarrier <= upd_sc;
        psi_select <= SUBCARRIERS'(1) << upd_sc;
        predict_enable <= upd_first;
      end
      if (upd_start || running) begin
        step <= step_next;
      end
      if (upd_start) begin
        running <= 1'b1;
      end else if (upd_done_next) begin
        running <= 1'b0;
      end
    end
  end

  function automatic logic at_step(input logic [6:0] value, input int target);
    return value == 7'(target);
  endfunction

  // Stage strobes are decoded one cycle ahead and registered.
  logic phase_psi_load;
  logic phase_u_sum;
  logic phase_s_sum;
  logic phase_k_shift;
  logic phase_c_load;
  logic phase_x_add_1;
  logic phase_x_add_2;
  logic phase_c_sum;
  logic phase_y_load;
  logic phase_y_saturate;
  logic phase_statistics;
  logic second_half;
  logic [LANES-1:0] gain_load;   // copies of phase_k_shift, one per lane
  logic [STATES-1:0] x_second;   // copies of second_half for the state adders

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_psi_load <= 1'b0;
      phase_u_sum <= 1'b0;
      phase_s_sum <= 1'b0;
      phase_k_shift <= 1'b0;
      phase_c_load <= 1'b0;
      phase_x_add_1 <= 1'b0;
      phase_x_add_2 <= 1'b0;
      phase_c_sum <= 1'b0;
      phase_y_load <= 1'b0;
      phase_y_saturate <= 1'b0;
      phase_statistics <= 1'b0;
      second_half <= 1'b0;
      x_second <= '0;
      gain_load <= '0;
    end else begin
      phase_psi_load <= running_next && (at_step(step_next, PSI_LOAD_1) || at_step(step_next, PSI_LOAD_2));
      phase_u_sum <= running_next && (at_step(step_next, U_SUM_1) || at_step(step_next, U_SUM_2));
      phase_s_sum <= running_next && (at_step(step_next, S_SUM_1) || at_step(step_next, S_SUM_2));
      phase_k_shift <= running_next && (at_step(step_next, K_SHIFT_1) || at_step(step_next, K_SHIFT_2));
      gain_load <= {LANES{running_next && (at_step(step_next, K_SHIFT_1) || at_step(step_next, K_SHIFT_2))}};
      phase_c_load <= running_next && at_step(step_next, C_LOAD);
      phase_x_add_1 <= running_next && at_step(step_next, X_ADD_1);
      phase_x_add_2 <= running_next && at_step(step_next, X_ADD_2);
      phase_c_sum <= running_next && at_step(step_next, C_SUM);
      phase_y_load <= running_next && at_step(step_next, Y_LOAD);
      phase_y_saturate <= running_next && at_step(step_next, Y_SATURATE);
      phase_statistics <= running_next && at_step(step_next, STATISTICS);
      // u2, s2, k2 and x'' belong to the second half of the schedule
      second_half <= step_next >= 7'(SECOND_HALF);
      x_second <= {STATES{step_next >= 7'(SECOND_HALF)}};
    end
  end

  // CLOCK GATES
  logic clock_read;
  logic clock_write;
  logic clock_gather;
  logic clock_multiply;
  logic clock_vector;
  logic enable_read;
  logic enable_write;
  logic enable_gather;
  logic enable_multiply;
  logic enable_vector;

  clock_gate u_gate_read (
    .clk_in      (clk),
    .enable      (enable_read | rst),
    .test_enable (scan_en),
    .clk_out     (clock_read)
  );

  clock_gate u_gate_write (
    .clk_in      (clk),
    .enable      (enable_write | rst),
    .test_enable (scan_en),
    .clk_out     (clock_write)
  );

  clock_gate u_gate_gather (
    .clk_in      (clk),
    .enable      (enable_gather | rst),
    .test_enable (scan_en),
    .clk_out     (clock_gather)
  );

  clock_gate u_gate_multiply (
    .clk_in      (clk),
    .enable      (enable_multiply | rst),
    .test_enable (scan_en),
    .clk_out     (clock_multiply)
  );

  clock_gate u_gate_vector (
    .clk_in      (clk),
    .enable      (enable_vector | rst),
    .test_enable (scan_en),
    .clk_out     (clock_vector)
  );

  // MEASUREMENT REGISTERS
  logic signed [17:0]      h1_term [TERMS];
  logic signed [17:0]      h2_term [TERMS];
  logic signed [17:0]      y1_value;
  logic signed [17:0]      y2_value;

  // The inputs are followed while idle and frozen from upd_start on, so upd_start itself drives
  // only the control flops.
  always_ff @(posedge clk) begin
    if (!running) begin
      for (int j = 0; j < TERMS; j++) begin
        h1_term[j] <= h1[18 * j +: 18];
        h2_term[j] <= h2[18 * j +: 18];
      end
      y1_value <= y1;
      y2_value <= y2;
    end
  end

  // word and slot of P(t, 4 + s) for the subcarrier of this update
  logic [4:0]       psi_word [STATES];
  logic [SLOTS-1:0] psi_slot [STATES];

  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      psi_word[t] = '0;
      psi_slot[t] = '0;
      for (int s = 0; s < SUBCARRIERS; s++) begin
        if (subcarrier == 4'(s)) begin
          psi_word[t] = 5'(PSI_WORD[s * STATES + t]);
          psi_slot[t] = SLOTS'(1) << PSI_SLOT[s * STATES + t];
        end
      end
    end
  end

  // The measurement row of the running half is registered, a cycle after second_half, which
  // leads every use by several steps.
  logic signed [17:0] h_active [TERMS];
  logic signed [17:0] h_psi;

  always_ff @(posedge clk) begin
    for (int j = 0; j < TERMS; j++) begin
      h_active[j] <= second_half ? h2_term[j] : h1_term[j];
    end
  end

  assign h_psi = h_active[4];

  // READ REQUESTS
  logic       read_next;
  logic [1:0] read_kind_next;
  logic [4:0] read_word_next;
  logic       read_request;
  logic [1:0] read_kind;

  always_comb begin
    read_next = 1'b0;
    read_kind_next = KIND_GATHER;
    read_word_next = '0;
    if (running_next) begin
      if (step_next <= 7'(GATHER_READ + LAST_WORD)) begin
        read_next = 1'b1;
        read_kind_next = KIND_GATHER;
        read_word_next = 5'(step_next - 7'(GATHER_READ));
      end else if (step_next >= 7'(WRITE_READ_1) && step_next <= 7'(WRITE_READ_1 + LAST_WORD)) begin
        read_next = 1'b1;
        read_kind_next = KIND_WRITE_1;
        read_word_next = 5'(step_next - 7'(WRITE_READ_1));
      end else if (step_next >= 7'(WRITE_READ_2) && step_next <= 7'(WRITE_READ_2 + LAST_WORD)) begin
        read_next = 1'b1;
        read_kind_next = KIND_WRITE_2;
        read_word_next = 5'(step_next - 7'(WRITE_READ_2));
      end
    end
  end

  // SRAM PINS
  logic         write_next;
  logic [1:0]   write_kind_next;
  logic [4:0]   write_word_next;
  logic [179:0] write_data_next;
  logic         write_next_bank_b;
  logic         read_next_bank_b;
  logic         write_request;
  logic [1:0]   write_kind;
  logic [4:0]   write_word;
  logic [179:0] write_data;
  logic         bank_a_ce;
  logic         bank_a_we;
  logic [5:0]   bank_a_addr;
  logic         bank_b_ce;
  logic         bank_b_we;
  logic [5:0]   bank_b_addr;
  logic [255:0] bank_a_rdata;
  logic [255:0] bank_b_rdata;
  logic [4:0]   read_word_issued;

  assign read_next_bank_b = read_kind_next == KIND_WRITE_2;
  assign write_next_bank_b = write_kind_next == KIND_WRITE_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_a_ce <= 1'b0;
      bank_a_we <= 1'b0;
      bank_a_addr <= '0;
      bank_b_ce <= 1'b0;
      bank_b_we <= 1'b0;
      bank_b_addr <= '0;
      read_request <= 1'b0;
      read_kind <= KIND_GATHER;
      read_word_issued <= '0;
      write_request <= 1'b0;
      write_kind <= KIND_GATHER;
      write_word <= '0;
    end else begin
      bank_a_ce <= (read_next && !read_next_bank_b) || (write_next && !write_next_bank_b);
      bank_a_we <= write_next && !write_next_bank_b;
      bank_a_addr <= (write_next && !write_next_bank_b) ? 6'(write_word_next) : 6'(read_word_next);
      bank_b_ce <= (read_next && read_next_bank_b) || (write_next && write_next_bank_b);
      bank_b_we <= write_next && write_next_bank_b;
      bank_b_addr <= (write_next && write_next_bank_b) ? 6'(write_word_next) : 6'(read_word_next);
      read_request <= read_next;
      read_kind <= read_kind_next;
      read_word_issued <= read_word_next;
      write_request <= write_next;
      write_kind <= write_kind_next;
      write_word <= write_word_next;
    end
  end

  // The banks take write_data only in a cycle after write_next, so the flops load on every
  // edge of their gated clock.
  always_ff @(posedge clock_write) begin
    write_data <= write_data_next;
  end

  cov_sram u_bank_a (
    .clk   (clk),
    .ce    (bank_a_ce),
    .we    (bank_a_we),
    .addr  (bank_a_addr),
    .wdata ({76'd0, write_data}),
    .rdata (bank_a_rdata)
  );

  cov_sram u_bank_b (
    .clk   (clk),
    .ce    (bank_b_ce),
    .we    (bank_b_we),
    .addr  (bank_b_addr),
    .wdata ({76'd0, write_data}),
    .rdata (bank_b_rdata)
  );

  // READ ARRIVAL
  logic       arrive_valid;
  logic [1:0] arrive_kind;
  logic [4:0] arrive_word;
  logic signed [17:0] arrive_entry [SLOTS];
  logic signed [17:0] arrive_bank_entry [SLOTS];

  // The write pass loads ten lanes from a word, so each lane has its own copy of the load flag
  // and of the word.
  logic [SLOTS-1:0] arrive_write_lane;
  logic [4:0]       arrive_word_lane [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
      arrive_kind <= KIND_GATHER;
      arrive_word <= '0;
      arrive_write_lane <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        arrive_word_lane[k] <= '0;
      end
    end else begin
      arrive_valid <= read_request;
      arrive_kind <= read_kind;
      arrive_word <= read_word_issued;
      for (int k = 0; k < SLOTS; k++) begin
        arrive_write_lane[k] <= read_request && read_kind != KIND_GATHER;
        arrive_word_lane[k] <= read_word_issued;
      end
    end
  end

  // Predict step: the diagonal of bank A reads as usat17(P + Q) in the first update of a pass.
  // The gather predicts the words as they arrive. The write pass registers the raw word and
  // predicts it one stage later, in the operand stage.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      arrive_entry[k] = bank_a_rdata[18 * k +: 18];
      for (int w = 0; w < WORDS; w++) begin
        if (ROW_OF[w * SLOTS + k] == COLUMN_OF[w * SLOTS + k]) begin
          if (arrive_word == 5'(w) && predict_enable) begin
            arrive_entry[k] = predict_entry(bank_a_rdata[18 * k +: 18], q_term[ROW_OF[w * SLOTS + k]]);
          end
        end
      end
      if (arrive_kind == KIND_WRITE_2) begin
        arrive_bank_entry[k] = bank_b_rdata[18 * k +: 18];
      end else begin
        arrive_bank_entry[k] = bank_a_rdata[18 * k +: 18];
      end
    end
  end

  // WRITE PASS OPERANDS
  // Entry (i, j) of the word meets k[i] and u[j].
  logic signed [17:0]      u_value [STATES];
  logic signed [17:0]      k_value [STATES];
  logic signed [17:0]      gain_select [SLOTS];
  logic signed [17:0]      vector_select [SLOTS];
  logic        [SLOTS-1:0] diagonal_select;
  logic                    arrive_write;
  logic                    operand_valid;
  logic [1:0]              operand_kind;
  logic [4:0]              operand_word;
  logic signed [17:0]      operand_entry [SLOTS];
  logic        [SLOTS-1:0] operand_diagonal;

  assign arrive_write = arrive_valid && arrive_kind != KIND_GATHER;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      gain_select[k] = '0;
      vector_select[k] = '0;
      diagonal_select[k] = 1'b0;
      for (int w = 0; w < WORDS; w++) begin
        if (arrive_word_lane[k] == 5'(w)) begin
          gain_select[k] = k_value[ROW_OF[w * SLOTS + k]];
          vector_select[k] = u_value[COLUMN_OF[w * SLOTS + k]];
          diagonal_select[k] = ROW_OF[w * SLOTS + k] == COLUMN_OF[w * SLOTS + k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_kind <= KIND_GATHER;
      operand_word <= '0;
    end else begin
      operand_valid <= arrive_write;
      operand_kind <= arrive_kind;
      operand_word <= arrive_word;
    end
  end

  // clock_read runs only in the cycles of arrive_write
  always_ff @(posedge clock_read) begin
    operand_entry <= arrive_bank_entry;
    operand_diagonal <= diagonal_select;
  end

  logic signed [17:0] operand_predicted [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      operand_predicted[k] = operand_entry[k];
      for (int w = 0; w < WORDS; w++) begin
        if (ROW_OF[w * SLOTS + k] == COLUMN_OF[w * SLOTS + k]) begin
          if (operand_word == 5'(w) && operand_kind == KIND_WRITE_1 && predict_enable) begin
            operand_predicted[k] = predict_entry(operand_entry[k], q_term[ROW_OF[w * SLOTS + k]]);
          end
        end
      end
    end
  end

  // WRITE PASS PIPELINE
  logic       product_valid;
  logic [1:0] product_kind;
  logic [4:0] product_word;
  logic signed [17:0]      product_entry [SLOTS];
  logic        [SLOTS-1:0] product_diagonal;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_kind <= KIND_GATHER;
      product_word <= '0;
    end else begin
      product_valid <= operand_valid;
      product_kind <= operand_kind;
      product_word <= operand_word;
    end
  end

  always_ff @(posedge clock_write) begin
    if (operand_valid) begin
      product_entry <= operand_predicted;
      product_diagonal <= operand_diagonal;
    end
  end

  // NEW ENTRIES
  logic signed [36:0] product [LANES];
  logic        [LANES-1:0] gain_sign;   // copy of the top product bit for the gain shifter
  logic signed [17:0] new_entry [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      new_entry[k] = saturate18(48'(product_entry[k]) - 48'(product[SLOTS + k] >>> 14));
      if (product_diagonal[k] && new_entry[k] < 0) begin
        new_entry[k] = '0;
      end
    end
  end

  // INITIAL COVARIANCE
  logic [179:0] init_data;

  always_comb begin
    init_data = '0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (init_word == 5'(w) && ROW_OF[w * SLOTS + k] == COLUMN_OF[w * SLOTS + k]
            && ROW_OF[w * SLOTS + k] != 4) begin
          init_data[18 * k +: 18] = (p0_term[ROW_OF[w * SLOTS + k]] > 18'd131071) ? 18'd131071
                                    : p0_term[ROW_OF[w * SLOTS + k]];
        end
      end
    end
  end

  always_comb begin
    write_next = init_running || product_valid;
    write_kind_next = init_running ? KIND_INIT : product_kind;
    write_word_next = init_running ? init_word : product_word;
    write_data_next = init_data;
    for (int k = 0; k < SLOTS; k++) begin
      if (!init_select[k]) begin
        write_data_next[18 * k +: 18] = new_entry[k];
      end
    end
  end

  // INITIALIZATION
  // init_select holds one copy of init_running per slot of the write data.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_running <= 1'b0;
      init_select <= '0;
      init_word <= '0;
    end else begin
      if (init_start) begin
        init_running <= 1'b1;
        init_select <= '1;
        init_word <= '0;
      end else if (init_running) begin
        init_word <= init_word + 5'd1;
        if (init_word == 5'(LAST_WORD)) begin
          init_running <= 1'b0;
          init_select <= '0;
        end
      end
    end
  end

  // COMPLETION PULSES
  // busy is the registered OR of the next values of running, init_running and write_request.
  logic busy_next;

  assign busy_next = upd_start || (running && !upd_done_next)
                     || init_start || (init_running && init_word != 5'(LAST_WORD)) || write_next;

  assign upd_done_next = write_request && write_kind == KIND_WRITE_2 && write_word == 5'(LAST_WORD);

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
      upd_done <= 1'b0;
      x2_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
      init_done <= write_request && write_kind == KIND_INIT && write_word == 5'(LAST_WORD);
      upd_done <= upd_done_next;
      x2_valid <= phase_x_add_2;
    end
  end

  // GATHER CAPTURE
  // u1 gathers the predicted words of bank A as they arrive; u2 gathers the new words of
  // update 1 as they are written to bank B.
  logic       capture_valid;
  logic [4:0] capture_word;
  logic       capture_second;
  logic signed [17:0] capture_entry [SLOTS];
  logic signed [17:0] h_capture [TERMS];

  always_comb begin
    if (product_valid && product_kind == KIND_WRITE_1) begin
      capture_valid = 1'b1;
      capture_word = product_word;
      capture_second = 1'b1;
      capture_entry = new_entry;
    end else begin
      capture_valid = arrive_valid && arrive_kind == KIND_GATHER;
      capture_word = arrive_word;
      capture_second = 1'b0;
      capture_entry = arrive_entry;
    end
    for (int j = 0; j < TERMS; j++) begin
      h_capture[j] = capture_second ? h2_term[j] : h1_term[j];
    end
  end

  // psi row P(t, 4 + s) and the off-diagonal entries of the 4 x 4 block
  logic signed [17:0] psi_entry [STATES];
  logic signed [17:0] psi_next [STATES];
  logic signed [17:0] block_entry [4][4];

  // The word of each psi entry is matched one stage ahead, on the word that the next capture
  // takes, so that only the slot select follows the arriving data.
  logic [STATES-1:0] psi_hit;
  logic signed [17:0] psi_capture [STATES];

  always_ff @(posedge clk) begin
    if (rst) begin
      psi_hit <= '0;
    end else begin
      for (int t = 0; t < STATES; t++) begin
        if (operand_valid && operand_kind == KIND_WRITE_1) begin
          psi_hit[t] <= operand_word == psi_word[t];
        end else begin
          psi_hit[t] <= read_request && read_kind == KIND_GATHER && read_word_issued == psi_word[t];
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      psi_capture[t] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (psi_slot[t][k]) begin
          psi_capture[t] = psi_capture[t] | capture_entry[k];
        end
      end
      psi_next[t] = psi_hit[t] ? psi_capture[t] : psi_entry[t];
    end
  end

  always_ff @(posedge clock_gather) begin
    psi_entry <= psi_next;
    if (capture_valid) begin
      for (int a = 0; a < 3; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          if (capture_word == 5'(entry_index(a, b) / SLOTS)) begin
            block_entry[a][b] <= capture_entry[entry_index(a, b) % SLOTS];
          end
        end
      end
    end
  end

  // GATHER OPERANDS
  logic       capture_gather;
  logic       gather_operand_valid;
  logic [4:0] gather_operand_word;
  logic signed [17:0] gather_entry_select [SLOTS];
  logic signed [17:0] gather_term_select [SLOTS];

  assign capture_gather = capture_valid && capture_word < 5'(GATHER_WORDS);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      gather_entry_select[k] = capture_entry[k];
      gather_term_select[k] = '0;
      for (int w = 0; w < GATHER_WORDS; w++) begin
        if (capture_word == 5'(w) && GATHER_TERM[w * SLOTS + k] >= 0) begin
          gather_term_select[k] = h_capture[term_index(w, k)];
          if (w >= 8) begin
            gather_entry_select[k] = block_entry[k % 4][term_index(w, k)];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_operand_valid <= 1'b0;
      gather_operand_word <= '0;
    end else begin
      gather_operand_valid <= capture_gather;
      gather_operand_word <= capture_word;
    end
  end

  // GATHER PRODUCT TAGS
  // Each sum has its own copy of the word flags, so that no flag drives more than one sum.
  logic                    gather_product_valid;
  logic [GATHER_WORDS-1:0] gather_product_hot [STATES];
  logic [STATES-1:0]       gather_product_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_product_valid <= 1'b0;
      gather_product_first <= '0;
      for (int t = 0; t < STATES; t++) begin
        gather_product_hot[t] <= '0;
      end
    end else begin
      gather_product_valid <= gather_operand_valid;
      for (int t = 0; t < STATES; t++) begin
        gather_product_first[t] <= gather_operand_valid && gather_operand_word == 5'd0;
        for (int w = 0; w < GATHER_WORDS; w++) begin
          gather_product_hot[t][w] <= gather_operand_valid && gather_operand_word == 5'(w);
        end
      end
    end
  end

  // COMMON SUMS
  // Each word adds at most one product to each sum. Without a valid product the addend is
  // zero, so the sums hold through the other cycles of the gather clock.
  logic signed [38:0] common_sum [STATES];
  logic signed [38:0] common_addend [STATES];
  logic signed [38:0] common_total [STATES];
  logic signed [38:0] common_next [STATES];

  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      common_addend[t] = '0;
      for (int w = 0; w < GATHER_WORDS; w++) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (GATHER_DESTINATION[w * SLOTS + k] == t && gather_product_hot[t][w]) begin
            common_addend[t] = common_addend[t] | 39'(product[k]);
          end
        end
      end
      common_total[t] = common_sum[t] + common_addend[t];
      common_next[t] = gather_product_first[t] ? common_addend[t] : common_total[t];
    end
  end

  always_ff @(posedge clock_gather) begin
    common_sum <= common_next;
  end

  // U VECTOR
  // The u step adds the psi products to the finished sums. The sum of u[4 + s] is selected and
  // registered ahead, and its product is selected before the adder.
  logic signed [17:0] u_next [STATES];
  logic signed [17:0] u_psi_next;
  logic signed [38:0] psi_common;
  logic signed [36:0] psi_product;

  // subcarrier 0 has no offset, so its sum and product select zero
  always_ff @(posedge clk) begin
    psi_common <= (subcarrier == 4'd0) ? 39'sd0 : common_sum[4 + subcarrier];
  end

  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      if (t == 4) begin
        u_next[t] = '0;
      end else begin
        u_next[t] = saturate18(48'(common_sum[t] + 39'(product[t])) >>> 14);
      end
    end
    psi_product = '0;
    for (int s = 1; s < SUBCARRIERS; s++) begin
      if (psi_select[s]) begin
        psi_product = psi_product | product[4 + s];
      end
    end
    u_psi_next = saturate18(48'(psi_common + 39'(psi_product)) >>> 14);
  end

  always_ff @(posedge clock_vector) begin
    if (phase_u_sum) begin
      u_value <= u_next;
    end
  end

  // INNOVATION VARIANCE
  logic signed [39:0] q_total;
  logic signed [39:0] q_total_noise;
  logic signed [25:0] q_noise_shift;
  logic        [23:0] s_next;
  logic        [23:0] s_value;
  logic               s_valid;


  // max(q, 0) + max(R, 1): both sums take the products in their own adders, and the sign of
  // the first picks
  always_comb begin
    q_total = '0;
    q_total_noise = $signed(40'({r_floor, 14'd0}));
    for (int j = 0; j < TERMS; j++) begin
      q_total = q_total + 40'(product[j]);
      q_total_noise = q_total_noise + 40'(product[j]);
    end
    q_noise_shift = q_total_noise[39:14];
    if (q_total < 0) begin
      s_next = 24'(r_floor);
    end else if (q_noise_shift > 26'sd16777215) begin
      s_next = 24'hFFFFFF;
    end else begin
      s_next = q_noise_shift[23:0];
    end
  end

  always_ff @(posedge clock_vector) begin
    if (phase_s_sum) begin
      s_value <= s_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= phase_s_sum;
    end
  end

  // RECIPROCAL
  logic        [17:0] recip_r;
  logic        [4:0]  recip_n;
  logic               recip_valid;

  recip u_recip (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (s_valid),
    .s         (s_value),
    .out_valid (recip_valid),
    .r         (recip_r),
    .n         (recip_n)
  );

  // GAINS
  // k = sat18((u r) >> (n + 2)). The saturation test looks at the product bits from n + 19 up,
  // through a mask set with the shift, so that it runs beside the shifter and not behind it.
  // Each lane has its own copy of the shift and each group of five lanes its own mask, to keep
  // the fanout of these flops low.
  localparam int GAIN_GROUP = 5;

  logic        [5:0]  gain_shift [STATES];
  logic        [36:0] saturation_mask [STATES / GAIN_GROUP];
  logic signed [36:0] k_source [STATES];
  logic signed [36:0] k_shifted [STATES];
  logic signed [17:0] k_next [STATES];

  // The sign comes from a copy of the product's top flop, which fills the shifter.
  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      k_source[t] = {gain_sign[t], product[t][35:0]};
      k_shifted[t] = k_source[t] >>> gain_shift[t];
      if (t == 4) begin
        k_next[t] = '0;
      end else if (!gain_sign[t] && |(k_source[t] & saturation_mask[t / GAIN_GROUP])) begin
        k_next[t] = 18'sd131071;
      end else if (gain_sign[t] && |(~k_source[t] & saturation_mask[t / GAIN_GROUP])) begin
        k_next[t] = -18'sd131072;
      end else begin
        k_next[t] = k_shifted[t][17:0];
      end
    end
  end

  always_ff @(posedge clock_vector) begin
    if (recip_valid) begin
      for (int t = 0; t < STATES; t++) begin
        gain_shift[t] <= 6'(recip_n) + 6'd2;
      end
      for (int g = 0; g < STATES / GAIN_GROUP; g++) begin
        for (int i = 0; i < 37; i++) begin
          saturation_mask[g][i] <= i >= int'(recip_n) + 19;
        end
      end
    end
    if (phase_k_shift) begin
      k_value <= k_next;
    end
  end

  // INNOVATION CORRECTION
  logic signed [17:0] c_value;
  logic signed [17:0] y2_corrected;
  logic signed [17:0] y_active;

  always_ff @(posedge clk) begin
    y_active <= second_half ? y2_corrected : y1_value;
  end

  always_ff @(posedge clock_vector) begin
    if (phase_c_sum) begin
      c_value <= saturate18(48'(q_total) >>> 14);
    end
    if (phase_y_saturate) begin
      y2_corrected <= saturate18(48'(y2_value) - 48'(product[0] >>> 14));
    end
  end

  // MULTIPLIER LANES
  // Twenty lanes serve, in turn: the gather of u (lanes 0 to 9), the write pass k[i] u[j]
  // (lanes 10 to 19), h_psi P(t, 4 + s), h^T u, u r, k y, h2^T k1 and c y1. Every operand and
  // every product is registered.
  logic signed [17:0]      operand_a [LANES];
  logic signed [18:0]      operand_b [LANES];
  logic signed [17:0]      operand_a_next [LANES];
  logic signed [18:0]      operand_b_next [LANES];
  logic        [LANES-1:0] operand_load;
  logic        [LANES-1:0] product_load;
  logic        [LANES-1:0] late_load;
  logic signed [36:0]      product_next [LANES];
  logic signed [17:0]      late_a [LANES];
  logic signed [18:0]      late_b [LANES];

  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      operand_load[t] = 1'b0;
      operand_a_next[t] = '0;
      operand_b_next[t] = '0;
      if (recip_valid && t != 4) begin
        operand_load[t] = 1'b1;
        operand_a_next[t] = u_value[t];
        operand_b_next[t] = $signed({1'b0, recip_r});
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (capture_gather) begin
        operand_load[k] = 1'b1;
        operand_a_next[k] = gather_entry_select[k];
        operand_b_next[k] = 19'(gather_term_select[k]);
      end
      if (arrive_write_lane[k]) begin
        operand_load[SLOTS + k] = 1'b1;
        operand_a_next[SLOTS + k] = gain_select[k];
        operand_b_next[SLOTS + k] = 19'(vector_select[k]);
      end
    end
    for (int j = 0; j < TERMS; j++) begin
      if (phase_c_load) begin
        operand_load[j] = 1'b1;
        operand_a_next[j] = h2_term[j];
        operand_b_next[j] = 19'((j == 4) ? k_value[4 + subcarrier] : k_value[j]);
      end
    end
    if (phase_y_load) begin
      operand_load[0] = 1'b1;
      operand_a_next[0] = c_value;
      operand_b_next[0] = 19'(y1_value);
    end

    // late operands
    // No other load meets the psi, u and k steps, so these three take an AND-OR select of
    // their own, last before the flops.
    for (int t = 0; t < LANES; t++) begin
      late_load[t] = 1'b0;
      late_a[t] = '0;
      late_b[t] = '0;
      if (phase_psi_load && t != 4) begin
        late_load[t] = 1'b1;
        late_a[t] = late_a[t] | psi_next[t];
        late_b[t] = late_b[t] | 19'(h_psi);
      end
      if (phase_u_sum && t < TERMS) begin
        late_load[t] = 1'b1;
        late_a[t] = late_a[t] | ((t == 4) ? u_psi_next : u_next[t]);
        late_b[t] = late_b[t] | 19'(h_active[t]);
      end
      if (gain_load[t] && t != 4) begin
        late_load[t] = 1'b1;
        late_a[t] = late_a[t] | k_next[t];
        late_b[t] = late_b[t] | 19'(y_active);
      end
      if (late_load[t]) begin
        operand_load[t] = 1'b1;
        operand_a_next[t] = late_a[t];
        operand_b_next[t] = late_b[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_load <= '0;
    end else begin
      product_load <= operand_load;
    end
  end

  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      product_next[t] = operand_a[t] * operand_b[t];
    end
  end

  always_ff @(posedge clock_multiply) begin
    for (int t = 0; t < LANES; t++) begin
      if (operand_load[t]) begin
        operand_a[t] <= operand_a_next[t];
        operand_b[t] <= operand_b_next[t];
      end
      // The operands change only in the cycle before a product load, so a lane that is not
      // loaded forms the product it already holds, and the product flops need no enable.
      product[t] <= product_next[t];
      gain_sign[t] <= product_next[t][36];
    end
  end

  // STATE
  logic [17:0] x_middle [STATES];
  logic [17:0] x_sum [STATES];

  always_comb begin
    for (int t = 0; t < STATES; t++) begin
      if (t == 4) begin
        x_sum[t] = x_second[t] ? x_middle[t] : x_state[t];
      end else begin
        x_sum[t] = (x_second[t] ? x_middle[t] : x_state[t]) + 18'(product[t] >>> 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < STATES; t++) begin
        x_state[t] <= '0;
      end
    end else if (init_start) begin
      for (int t = 0; t < STATES; t++) begin
        x_state[t] <= x0_term[t];
      end
    end else if (phase_x_add_2) begin
      x_state <= x_sum;
    end
  end

  always_ff @(posedge clock_vector) begin
    if (phase_x_add_1) begin
      x_middle <= x_sum;
    end
  end

  // STATISTICS
  logic [17:0] y1_magnitude;
  logic [17:0] y2_magnitude;
  logic [32:0] abs_sum_next;
  logic [17:0] abs_max_next;

  always_ff @(posedge clk) begin
    y1_magnitude <= magnitude(y1_value);
    y2_magnitude <= magnitude(y2_corrected);
  end

  assign abs_sum_next = 33'(stat_abs_sum) + 33'(y1_magnitude) + 33'(y2_magnitude);

  always_comb begin
    abs_max_next = stat_abs_max;
    if (y1_magnitude > abs_max_next) begin
      abs_max_next = y1_magnitude;
    end
    if (y2_magnitude > abs_max_next) begin
      abs_max_next = y2_magnitude;
    end
  end

  // UPDATE LENGTH
  // Update 1 runs from its first read of bank A to the last of: its last write to bank B, x'
  // registered and s2 registered. Update 2 runs from its first read of bank B to the last of:
  // its last write to bank A and x'' registered. A cycle counts if any of these happens in it.
  logic       first_read_1;
  logic       first_read_2;
  logic [2:0] end_events_1;
  logic [2:0] end_events_2;
  logic       open_1;
  logic       open_2;
  logic [2:0] seen_1;
  logic [2:0] seen_2;
  logic [6:0] elapsed_1;
  logic [6:0] elapsed_2;
  logic       close_1;
  logic       close_2;
  logic [7:0] length_1;
  logic [7:0] length_2;

  assign first_read_1 = read_request && read_kind == KIND_GATHER && read_word_issued == 5'd0;
  assign first_read_2 = read_request && read_kind == KIND_WRITE_2 && read_word_issued == 5'd0;
  assign end_events_1 = {write_request && write_kind == KIND_WRITE_1 && write_word == 5'(LAST_WORD),
                         phase_x_add_1,
                         phase_s_sum && second_half};
  assign end_events_2 = {upd_done_next, phase_x_add_2, 1'b1};
  assign close_1 = open_1 && ((seen_1 | end_events_1) == 3'b111);
  assign close_2 = open_2 && ((seen_2 | end_events_2) == 3'b111);
  assign length_1 = 8'(elapsed_1) + 8'd1;
  assign length_2 = 8'(elapsed_2) + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_1 <= 1'b0;
      open_2 <= 1'b0;
      seen_1 <= '0;
      seen_2 <= '0;
      elapsed_1 <= '0;
      elapsed_2 <= '0;
    end else begin
      if (first_read_1) begin
        open_1 <= 1'b1;
        seen_1 <= '0;
        elapsed_1 <= 7'd1;
      end else if (open_1) begin
        open_1 <= !close_1;
        seen_1 <= seen_1 | end_events_1;
        elapsed_1 <= (elapsed_1 == 7'h7F) ? elapsed_1 : elapsed_1 + 7'd1;
      end
      if (first_read_2) begin
        open_2 <= 1'b1;
        seen_2 <= '0;
        elapsed_2 <= 7'd1;
      end else if (open_2) begin
        open_2 <= !close_2;
        seen_2 <= seen_2 | end_events_2;
        elapsed_2 <= (elapsed_2 == 7'h7F) ? elapsed_2 : elapsed_2 + 7'd1;
      end
    end
  end

  logic [7:0] max_cycles_next;

  always_comb begin
    max_cycles_next = stat_max_cycles;
    if (close_1 && length_1 > max_cycles_next) begin
      max_cycles_next = length_1;
    end
    if (close_2 && length_2 > max_cycles_next) begin
      max_cycles_next = length_2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      stat_abs_sum <= '0;
      stat_abs_max <= '0;
      stat_max_cycles <= '0;
    end else begin
      if (phase_statistics) begin
        stat_abs_sum <= abs_sum_next[32] ? 32'hFFFF_FFFF : abs_sum_next[31:0];
        stat_abs_max <= abs_max_next;
      end
      stat_max_cycles <= max_cycles_next;
    end
  end

  // UPDATE LENGTH LIMIT
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!open_1 || length_1 <= 8'(MAX_UPDATE_CYCLES))
        else $error("update 1 longer than %0d cycles", MAX_UPDATE_CYCLES);
      assert (!open_2 || length_2 <= 8'(MAX_UPDATE_CYCLES))
        else $error("update 2 longer than %0d cycles", MAX_UPDATE_CYCLES);
    end
  end

  // One port per bank: a read and a write never meet.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_next && write_next && read_next_bank_b == write_next_bank_b))
        else $error("read and write on one bank");
    end
  end

  // The lanes take one set of operands at a time, and the reciprocal returns in the steps that
  // the write passes are timed to.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(capture_gather && (phase_psi_load || phase_u_sum || recip_valid || phase_k_shift
                                   || phase_c_load || phase_y_load)))
        else $error("gather operands meet another use of the lanes");
      assert (!(arrive_write && (phase_psi_load || recip_valid || phase_k_shift)))
        else $error("write operands meet another use of the lanes");
      assert (!recip_valid || (running && (at_step(step, R_LOAD_1) || at_step(step, R_LOAD_2))))
        else $error("reciprocal out of schedule");
    end
  end

  // GATE ENABLES
  assign enable_read = arrive_write;
  assign enable_write = operand_valid || write_next;
  assign enable_gather = capture_valid || gather_product_valid;
  assign enable_multiply = (|operand_load) || (|product_load);
  assign enable_vector = phase_u_sum || phase_s_sum || recip_valid || phase_k_shift || phase_c_sum
                         || phase_y_saturate || phase_x_add_1;

endmodule
