// Forwarded-clock lane receiver with a four-entry asynchronous FIFO into the core domain.
module lane_rx (
  input  logic        lane_clk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] lane_sym,
  input  logic [1:0]  lane_sc,
  input  logic        lane_valid,
  input  logic        lane_start,
  output logic        rx_valid,
  output logic [31:0] rx_sym,
  output logic [1:0]  rx_sc,
  output logic        rx_start,
  output logic [1:0]  rx_overflow
);

  localparam int ENTRY_WIDTH = 35;

  // LANE CLOCK AND RESET
  logic lane_clock;
  logic lane_rst_n;
  logic lane_rst;

  clock_mux u_lane_clock_mux (
    .clk0    (lane_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (lane_clock)
  );

  sync_2ff u_lane_reset_sync (
    .clk (lane_clock),
    .d   (core_rst_n),
    .q   (lane_rst_n)
  );

  assign lane_rst = ~lane_rst_n;

  // CAPTURE ROW
  // The pins go straight into these flops, so they carry no reset and see no gate.
  logic [31:0] capture_sym;
  logic [1:0]  capture_sc;
  logic        capture_valid;
  logic        capture_start;

  always_ff @(posedge lane_clock) begin
    capture_sym <= lane_sym;
    capture_sc <= lane_sc;
    capture_valid <= lane_valid;
    capture_start <= lane_start;
  end

  // WRITE SIDE
  logic [2:0] write_pointer;
  logic [2:0] write_gray;
  logic [2:0] write_pointer_next;
  logic [2:0] read_gray_synced;
  logic       full;
  logic       push;
  logic       overflow;
  logic       odd_cycle;
  logic [1:0] overflow_toggle;
  logic       write_ready;

  assign full = (write_gray == {~read_gray_synced[2:1], read_gray_synced[0]});
  assign push = capture_valid & ~full & ~lane_rst;
  assign overflow = capture_valid & full;
  assign write_pointer_next = write_pointer + 3'd1;

  // Overflows can come in consecutive lane cycles. Those of even and odd cycles flip separate
  // toggles, so each toggle holds every value for at least two lane cycles and its synchronizer
  // on core_clk, of the same period and any phase, sees every change.
  always_ff @(posedge lane_clock) begin
    if (lane_rst) begin
      write_pointer <= 3'd0;
      write_gray <= 3'd0;
      odd_cycle <= 1'b0;
      overflow_toggle <= 2'b00;
      write_ready <= 1'b0;
    end else begin
      write_ready <= 1'b1;
      odd_cycle <= ~odd_cycle;
      if (push) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (overflow && !odd_cycle) begin
        overflow_toggle[0] <= ~overflow_toggle[0];
      end
      if (overflow && odd_cycle) begin
        overflow_toggle[1] <= ~overflow_toggle[1];
      end
    end
  end

  // FIFO ENTRIES
  logic [ENTRY_WIDTH-1:0] entry [0:3];

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic                   entry_enable;
    logic                   entry_clock;
    logic [ENTRY_WIDTH-1:0] entry_data;

    assign entry_enable = (push && write_pointer[1:0] == index) | lane_rst;

    clock_gate u_entry_gate (
      .clk_in      (lane_clock),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .clk_out     (entry_clock)
    );

    // Entry data is read only behind the synchronized write pointer, so it has no reset.
    always_ff @(posedge entry_clock) begin
      entry_data <= {capture_start, capture_sc, capture_sym};
    end

    assign entry[index] = entry_data;
  end

  // CROSSINGS
  logic [2:0] write_gray_synced;
  logic       write_ready_synced;
  logic [1:0] overflow_toggle_synced;
  logic [2:0] read_gray;

  sync_2ff #(.WIDTH(3)) u_read_pointer_sync (
    .clk (lane_clock),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  sync_2ff #(.WIDTH(3)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  sync_2ff u_write_ready_sync (
    .clk (core_clk),
    .d   (write_ready),
    .q   (write_ready_synced)
  );

  sync_2ff u_overflow_even_sync (
    .clk (core_clk),
    .d   (overflow_toggle[0]),
    .q   (overflow_toggle_synced[0])
  );

  sync_2ff u_overflow_odd_sync (
    .clk (core_clk),
    .d   (overflow_toggle[1]),
    .q   (overflow_toggle_synced[1])
  );

  // READ SIDE
  logic [2:0]             read_pointer;
  logic [2:0]             read_pointer_next;
  logic                   empty;
  logic                   pop;
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic [1:0]             overflow_seen;

  assign empty = (read_gray == write_gray_synced);
  assign pop = write_ready_synced & ~empty;
  assign read_pointer_next = read_pointer + 3'd1;
  assign read_entry = entry[read_pointer[1:0]];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_pointer <= 3'd0;
      read_gray <= 3'd0;
      rx_valid <= 1'b0;
      rx_start <= 1'b0;
      overflow_seen <= 2'b00;
      rx_overflow <= 2'b00;
    end else begin
      rx_valid <= pop;
      rx_start <= pop & read_entry[34];
      if (pop) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      overflow_seen <= overflow_toggle_synced;
      rx_overflow <= overflow_toggle_synced ^ overflow_seen;
    end
  end

  // Output data is qualified by rx_valid, so it has no reset.
  always_ff @(posedge core_clk) begin
    if (pop) begin
      rx_sym <= read_entry[31:0];
      rx_sc <= read_entry[33:32];
    end
  end

endmodule
