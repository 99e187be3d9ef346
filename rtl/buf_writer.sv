// Block writer of one lane: packs four symbols per buffer word and tracks the halves of its four SRAMs.
module buf_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rx_valid,
  input  logic [31:0]  rx_sym,
  input  logic [1:0]   rx_sc,
  input  logic         rx_start,
  output logic [3:0]   wr_en,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic [3:0]   ready,
  output logic [3:0]   ready_half,
  input  logic [3:0]   take,
  input  logic [3:0]   unlock,
  output logic         drop,
  output logic [3:0]   opened,
  output logic [3:0]   completed
);

  logic [3:0]  word_write;
  logic [3:0]  drop_event;
  logic [3:0]  open_event;
  logic [3:0]  complete_event;
  logic [7:0]  packer_address [0:3];
  logic [95:0] packer_data [0:3];

  // SUBCARRIER PACKERS
  for (genvar index = 0; index < 4; index++) begin : g_packer
    logic        hit;
    logic        half_locked;
    logic        accept_start;
    logic        accept_data;
    logic [8:0]  position;
    logic        complete;
    logic        packer_clock;
    logic        open;
    logic [8:0]  count;
    logic        half;
    logic [95:0] data;
    logic        locked;
    logic        lock_half;

    assign hit = rx_valid && rx_sc == index;
    assign half_locked = locked && lock_half == half;
    assign accept_start = hit & rx_start & (open | ~half_locked);
    assign accept_data = hit & ~rx_start & open;
    assign position = rx_start ? 9'd0 : count;
    assign complete = accept_data && count == 9'd511;
    assign word_write[index] = accept_data && count[1:0] == 2'd3;
    assign drop_event[index] = hit & rx_start & (open | half_locked);
    assign open_event[index] = accept_start;
    assign complete_event[index] = complete;
    assign packer_address[index] = {half, count[8:2]};
    assign packer_data[index] = data;

    clock_gate u_packer_gate (
      .clk_in      (clk),
      .enable      (hit | rst),
      .test_enable (scan_en),
      .clk_out     (packer_clock)
    );

    // Block position
    always_ff @(posedge packer_clock) begin
      if (rst) begin
        open <= 1'b0;
        count <= 9'd0;
        half <= 1'b0;
      end else begin
        if (accept_start) begin
          open <= 1'b1;
        end else if (complete) begin
          open <= 1'b0;
        end
        if (accept_start || accept_data) begin
          count <= position + 9'd1;
        end
        if (complete) begin
          half <= ~half;
        end
      end
    end

    // Symbols of a partial word have no reset because a block writes slots 0 to 2 before its first word.
    always_ff @(posedge packer_clock) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (position[1:0] == 2'(slot)) begin
          data[32*slot +: 32] <= rx_sym;
        end
      end
    end

    // Ready block and lock
    always_ff @(posedge clk) begin
      if (rst) begin
        ready[index] <= 1'b0;
        ready_half[index] <= 1'b0;
        locked <= 1'b0;
        lock_half <= 1'b0;
      end else begin
        if (complete) begin
          ready[index] <= 1'b1;
          ready_half[index] <= half;
        end else if (take[index]) begin
          ready[index] <= 1'b0;
        end
        if (take[index]) begin
          locked <= 1'b1;
        end else if (unlock[index]) begin
          locked <= 1'b0;
        end
        // The sequencer never takes a locked block, so the half that an unlocked packer
        // follows is the one it locks on take, and take stays off this register's path.
        if (!locked) begin
          lock_half <= ready_half[index];
        end
      end
    end
  end

  // WRITE PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 4'd0;
      drop <= 1'b0;
    end else begin
      wr_en <= word_write;
      drop <= |drop_event;
    end
  end

  // Address and data are qualified by wr_en, so they have no reset.
  always_ff @(posedge clk) begin
    if (|word_write) begin
      wr_addr <= packer_address[rx_sc];
      wr_data <= {rx_sym, packer_data[rx_sc]};
    end
  end

  // BLOCK EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      opened <= 4'd0;
      completed <= 4'd0;
    end else begin
      opened <= open_event;
      completed <= complete_event;
    end
  end

endmodule
