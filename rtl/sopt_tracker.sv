// Joint polarization and phase Kalman tracker, top level.
module sopt_tracker #(
  parameter int MEAS_LANES = 4
) (
  input  logic        lane_clk0,
  input  logic [31:0] lane0_sym,
  input  logic [1:0]  lane0_sc,
  input  logic        lane0_valid,
  input  logic        lane0_start,
  input  logic        lane_clk1,
  input  logic [31:0] lane1_sym,
  input  logic [1:0]  lane1_sc,
  input  logic        lane1_valid,
  input  logic        lane1_start,
  input  logic        lane_clk2,
  input  logic [31:0] lane2_sym,
  input  logic [1:0]  lane2_sc,
  input  logic        lane2_valid,
  input  logic        lane2_start,
  input  logic        lane_clk3,
  input  logic [31:0] lane3_sym,
  input  logic [1:0]  lane3_sc,
  input  logic        lane3_valid,
  input  logic        lane3_start,
  output logic [95:0] coef_data,
  output logic [3:0]  coef_index,
  output logic        coef_valid,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Fewer lanes take several slots of each word, so reads are spaced and the lanes drain later
  localparam int WORD_INTERVAL = (4 + MEAS_LANES - 1) / MEAS_LANES;
  localparam int LANE_DRAIN = 8 + WORD_INTERVAL - 1;

  // A lane sums 128 x WORD_INTERVAL symbols
  localparam int LANE_SUM_WIDTH = 22 + $clog2(WORD_INTERVAL);

  // RESETS AND APB CLOCK
  logic core_rst;
  logic apb_clock;
  logic apb_rst;

  sync_2ff u_core_reset_sync (
    .clk (core_clk),
    .d   (~core_rst_n),
    .q   (core_rst)
  );

  clock_mux u_apb_clock_mux (
    .clk0    (apb_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (apb_clock)
  );

  // Core reset copies, one register per unit, so that the synchronizer drives only these and
  // each unit's own tree starts at its copy. Every copy has the same depth, so all units
  // enter and leave reset in the same cycle.
  logic [3:0]            rx_reset;
  logic [3:0]            writer_reset;
  logic                  read_reset;
  logic                  sequencer_reset;
  logic                  slots_reset;
  logic [MEAS_LANES-1:0] lane_reset;
  logic                  accum_reset;
  logic                  engine_reset;
  logic                  coef_reset;
  logic                  config_reset;

  always_ff @(posedge core_clk) begin
    rx_reset <= {4{core_rst}};
    writer_reset <= {4{core_rst}};
    read_reset <= core_rst;
    sequencer_reset <= core_rst;
    slots_reset <= core_rst;
    lane_reset <= {MEAS_LANES{core_rst}};
    accum_reset <= core_rst;
    engine_reset <= core_rst;
    coef_reset <= core_rst;
    config_reset <= core_rst;
  end

  sync_2ff u_apb_reset_sync (
    .clk (apb_clock),
    .d   (~apb_rst_n),
    .q   (apb_rst)
  );

  // LANE PINS
  logic [3:0]  lane_clock;
  logic [31:0] lane_symbol [4];
  logic [1:0]  lane_subcarrier [4];
  logic [3:0]  lane_valid;
  logic [3:0]  lane_start;

  assign lane_clock = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_symbol[0] = lane0_sym;
  assign lane_symbol[1] = lane1_sym;
  assign lane_symbol[2] = lane2_sym;
  assign lane_symbol[3] = lane3_sym;
  assign lane_subcarrier[0] = lane0_sc;
  assign lane_subcarrier[1] = lane1_sc;
  assign lane_subcarrier[2] = lane2_sc;
  assign lane_subcarrier[3] = lane3_sc;
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_start = {lane3_start, lane2_start, lane1_start, lane0_start};

  // RECEIVERS AND BLOCK WRITERS
  logic [7:0]   overflow;
  logic [3:0]   drop;
  logic [15:0]  write_enable;
  logic [31:0]  write_addr;
  logic [511:0] write_data;
  logic [15:0]  ready;
  logic [15:0]  ready_half;
  logic [15:0]  take;
  logic [15:0]  unlock;
  logic [15:0]  opened;
  logic [15:0]  completed;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic        rx_valid;
    logic [31:0] rx_sym;
    logic [1:0]  rx_sc;
    logic        rx_start;

    lane_rx u_rx (
      .lane_clk    (lane_clock[k]),
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .rst         (rx_reset[k]),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .lane_sym    (lane_symbol[k]),
      .lane_sc     (lane_subcarrier[k]),
      .lane_valid  (lane_valid[k]),
      .lane_start  (lane_start[k]),
      .rx_valid    (rx_valid),
      .rx_sym      (rx_sym),
      .rx_sc       (rx_sc),
      .rx_start    (rx_start),
      .rx_overflow ({overflow[4 + k], overflow[k]})
    );

    buf_writer u_writer (
      .clk        (core_clk),
      .rst        (writer_reset[k]),
      .scan_en    (scan_en),
      .rx_valid   (rx_valid),
      .rx_sym     (rx_sym),
      .rx_sc      (rx_sc),
      .rx_start   (rx_start),
      .wr_en      (write_enable[4*k +: 4]),
      .wr_addr    (write_addr[8*k +: 8]),
      .wr_data    (write_data[128*k +: 128]),
      .ready      (ready[4*k +: 4]),
      .ready_half (ready_half[4*k +: 4]),
      .take       (take[4*k +: 4]),
      .unlock     (unlock[4*k +: 4]),
      .drop       (drop[k]),
      .opened     (opened[4*k +: 4]),
      .completed  (completed[4*k +: 4])
    );
  end

  // BUFFER SRAMS AND READ MUX
  logic [15:0]   sram_ce;
  logic [15:0]   sram_we;
  logic [127:0]  sram_addr;
  logic [511:0]  sram_wdata;
  logic [2047:0] sram_rdata;
  logic          stream_start;
  logic [3:0]    stream_sc;
  logic          stream_half;
  logic          word_valid;
  logic [127:0]  word_data;
  logic          stream_done;

  buf_read_mux #(
    .WORD_INTERVAL (WORD_INTERVAL)
  ) u_read_mux (
    .clk          (core_clk),
    .rst          (read_reset),
    .scan_en      (scan_en),
    .wr_en        (write_enable),
    .wr_addr      (write_addr),
    .wr_data      (write_data),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .sram_wdata   (sram_wdata),
    .sram_rdata   (sram_rdata),
    .stream_start (stream_start),
    .stream_sc    (stream_sc),
    .stream_half  (stream_half),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .stream_done  (stream_done)
  );

  for (genvar j = 0; j < 16; j++) begin : g_buffer
    buf_sram u_sram (
      .clk   (core_clk),
      .ce    (sram_ce[j]),
      .we    (sram_we[j]),
      .addr  (sram_addr[8*j +: 8]),
      .wdata (sram_wdata[128*(j/4) +: 128]),
      .rdata (sram_rdata[128*j +: 128])
    );
  end

  // SEQUENCER
  logic        run;
  logic        lane_clear;
  logic        accum_start;
  logic        accum_done;
  logic        init_start;
  logic        init_done;
  logic        upd_start;
  logic [3:0]  upd_sc;
  logic        upd_first;
  logic        x2_valid;
  logic        upd_done;
  logic        coef_req;
  logic [3:0]  coef_req_sc;
  logic        coef_req_port;
  logic        coef_done;
  logic        pass_start;
  logic        pass_end;
  logic        skip;
  logic        engine_ready;
  logic        pass_active;

  block_sequencer #(
    .LANE_DRAIN (LANE_DRAIN)
  ) u_sequencer (
    .clk           (core_clk),
    .rst           (sequencer_reset),
    .run           (run),
    .ready         (ready),
    .ready_half    (ready_half),
    .opened        (opened),
    .completed     (completed),
    .take          (take),
    .unlock        (unlock),
    .stream_start  (stream_start),
    .stream_sc     (stream_sc),
    .stream_half   (stream_half),
    .stream_done   (stream_done),
    .lane_clear    (lane_clear),
    .accum_start   (accum_start),
    .accum_done    (accum_done),
    .init_start    (init_start),
    .init_done     (init_done),
    .upd_start     (upd_start),
    .upd_sc        (upd_sc),
    .upd_first     (upd_first),
    .x2_valid      (x2_valid),
    .upd_done      (upd_done),
    .coef_req      (coef_req),
    .coef_req_sc   (coef_req_sc),
    .coef_req_port (coef_req_port),
    .coef_done     (coef_done),
    .pass_start    (pass_start),
    .pass_end      (pass_end),
    .skip          (skip),
    .engine_ready  (engine_ready),
    .pass_active   (pass_active)
  );

  // MEASUREMENT
  logic [MEAS_LANES-1:0]     slot_valid;
  logic [MEAS_LANES*32-1:0]  slot_sym;
  logic [MEAS_LANES*8*LANE_SUM_WIDTH-1:0] lane_acc;
  logic [95:0]               lane_coef;
  logic [89:0]               h1;
  logic [89:0]               h2;
  logic [17:0]               y1;
  logic [17:0]               y2;

  lane_slots #(
    .MEAS_LANES (MEAS_LANES)
  ) u_slots (
    .clk        (core_clk),
    .rst        (slots_reset),
    .word_valid (word_valid),
    .word_data  (word_data),
    .slot_valid (slot_valid),
    .slot_sym   (slot_sym)
  );

  for (genvar j = 0; j < MEAS_LANES; j++) begin : g_measure
    meas_lane #(
      .SUM_WIDTH (LANE_SUM_WIDTH)
    ) u_lane (
      .clk      (core_clk),
      .rst      (lane_reset[j]),
      .scan_en  (scan_en),
      .clear    (lane_clear),
      .in_valid (slot_valid[j]),
      .in_sym   (slot_sym[32*j +: 32]),
      .coef     (lane_coef),
      .acc      (lane_acc[8*LANE_SUM_WIDTH*j +: 8*LANE_SUM_WIDTH])
    );
  end

  meas_accum #(
    .MEAS_LANES (MEAS_LANES),
    .SUM_WIDTH  (LANE_SUM_WIDTH)
  ) u_accum (
    .clk      (core_clk),
    .rst      (accum_reset),
    .start    (accum_start),
    .sc       (stream_sc),
    .lane_acc (lane_acc),
    .done     (accum_done),
    .h1       (h1),
    .h2       (h2),
    .y1       (y1),
    .y2       (y2)
  );

  // UPDATE ENGINE AND COEFFICIENTS
  logic [17:0]  cfg_r;
  logic [359:0] cfg_q;
  logic [359:0] cfg_x0;
  logic [359:0] cfg_p0;
  logic [359:0] state_x;
  logic [31:0]  stat_abs_sum;
  logic [17:0]  stat_abs_max;
  logic [7:0]   stat_max_cycles;

  update_engine u_engine (
    .clk             (core_clk),
    .rst             (engine_reset),
    .scan_en         (scan_en),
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
    // The sequencer follows the engine by its done pulses
    /* verilator lint_off PINCONNECTEMPTY */
    .busy            (),
    /* verilator lint_on PINCONNECTEMPTY */
    .state_x         (state_x),
    .pass_start      (pass_start),
    .stat_abs_sum    (stat_abs_sum),
    .stat_abs_max    (stat_abs_max),
    .stat_max_cycles (stat_max_cycles)
  );

  coef_writer u_coef_writer (
    .clk        (core_clk),
    .rst        (coef_reset),
    .scan_en    (scan_en),
    .state_x    (state_x),
    .req        (coef_req),
    .req_sc     (coef_req_sc),
    .req_port   (coef_req_port),
    .done       (coef_done),
    .lane_coef  (lane_coef),
    .coef_data  (coef_data),
    .coef_index (coef_index),
    .coef_valid (coef_valid)
  );

  // CONFIGURATION CHANNEL
  logic        core_ready;
  logic        req;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;

  apb_regs u_apb (
    .clk              (apb_clock),
    .rst              (apb_rst),
    .scan_en          (scan_en),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .core_ready_async (core_ready),
    .req              (req),
    .req_addr         (req_addr),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .ack_async        (ack),
    .ack_rdata        (ack_rdata)
  );

  cfg_core u_config (
    .clk             (core_clk),
    .rst             (config_reset),
    .scan_en         (scan_en),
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

  // SCAN PORTS
  // The chains are stitched between these two after placement
  assign scan_out = scan_in & {8{test_mode}};

endmodule
