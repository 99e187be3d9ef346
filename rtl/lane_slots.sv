// Hands the four symbols of each buffer word to the measurement lanes, over several cycles when there are fewer than four.
module lane_slots #(
  parameter int MEAS_LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     word_valid,
  input  logic [127:0]             word_data,
  output logic [MEAS_LANES-1:0]    slot_valid,
  output logic [MEAS_LANES*32-1:0] slot_sym
);

  localparam int ROUND_WIDTH = 32 * MEAS_LANES;

  if (MEAS_LANES == 4) begin : g_direct

    assign slot_valid = {4{word_valid}};
    assign slot_sym = word_data;

  end else begin : g_rounds

    // Slot j goes to lane j mod MEAS_LANES. The first round leaves straight from
    // the word, later rounds from the held rest of it, one round per cycle.
    logic [127-ROUND_WIDTH:0] held;       // no reset, remaining qualifies it
    logic [2:0]               remaining;  // slots still held

    always_ff @(posedge clk) begin
      if (word_valid) begin
        held <= word_data[127:ROUND_WIDTH];
      end else begin
        held <= held >> ROUND_WIDTH;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        remaining <= 3'd0;
      end else if (word_valid) begin
        remaining <= 3'(4 - MEAS_LANES);
      end else if (remaining > 3'(MEAS_LANES)) begin
        remaining <= remaining - 3'(MEAS_LANES);
      end else begin
        remaining <= 3'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(word_valid && remaining != 3'd0));
      end
    end

    for (genvar lane = 0; lane < MEAS_LANES; lane++) begin : g_lane
      if (32 * lane < 128 - ROUND_WIDTH) begin : g_later
        assign slot_valid[lane] = word_valid | (remaining > 3'(lane));
        assign slot_sym[32*lane +: 32] = word_valid ? word_data[32*lane +: 32] : held[32*lane +: 32];
      end else begin : g_first
        assign slot_valid[lane] = word_valid;
        assign slot_sym[32*lane +: 32] = word_data[32*lane +: 32];
      end
    end

  end

endmodule
