// Adds the lane sums and forms the innovation and Jacobian row of both measurements.
module meas_accum #(
  parameter int MEAS_LANES = 4,
  parameter int SUM_WIDTH = 22
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              start,
  input  logic [3:0]                        sc,
  input  logic [MEAS_LANES*8*SUM_WIDTH-1:0] lane_acc,
  output logic                              done,
  output logic [89:0]                       h1,
  output logic [89:0]                       h2,
  output logic [17:0]                       y1,
  output logic [17:0]                       y2
);

  // PIPELINE CONTROL
  logic [4:1] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], start};
    end
  end

  assign done = stage_valid[4];

  // Data stages below carry no reset because stage_valid qualifies them.

  // LANE TOTALS
  logic signed [23:0] total_next [8];
  logic signed [23:0] total [8];     // AXR, AXI, BXR, BXI, AYR, AYI, BYR, BYI
  logic [1:0]         residue [5];   // subcarrier mod 3 is 0, is 1; a copy per entry of row 2
  logic               reference;     // subcarrier 0

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      total_next[k] = '0;
      for (int lane = 0; lane < MEAS_LANES; lane++) begin
        total_next[k] = total_next[k] + 24'($signed(lane_acc[8*SUM_WIDTH*lane + SUM_WIDTH*k +: SUM_WIDTH]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      total <= total_next;
      for (int entry = 0; entry < 5; entry++) begin
        residue[entry] <= {sc % 4'd3 == 4'd1, sc % 4'd3 == 4'd0};
      end
      reference <= (sc == 4'd0);
    end
  end

  // ROWS
  logic signed [24:0] axr;
  logic signed [24:0] axi;
  logic signed [24:0] bxr;
  logic signed [24:0] bxi;
  logic signed [24:0] ayr;
  logic signed [24:0] ayi;
  logic signed [24:0] byr;
  logic signed [24:0] byi;

  assign axr = 25'(total[0]);
  assign axi = 25'(total[1]);
  assign bxr = 25'(total[2]);
  assign bxi = 25'(total[3]);
  assign ayr = 25'(total[4]);
  assign ayi = 25'(total[5]);
  assign byr = 25'(total[6]);
  assign byi = 25'(total[7]);

  function automatic logic signed [17:0] scale(input logic signed [24:0] value);
    logic signed [20:0] shifted;
    shifted = 21'(value >>> 4);
    if (shifted > 21'sd131071) begin
      scale = 18'sh1FFFF;
    end else if (shifted < -21'sd131072) begin
      scale = 18'sh20000;
    end else begin
      scale = shifted[17:0];
    end
  endfunction

  logic signed [24:0] row1 [4];       // theta1, theta2, theta3, phi
  logic signed [24:0] row2 [4];
  logic signed [25:0] innovation1;    // -g1
  logic signed [25:0] innovation2;    // -g2

  always_comb begin
    row1[0] = ayr - axr;
    row1[1] = -bxr - byr;
    row1[2] = byi - bxi;
    row1[3] = axr + ayr;
    innovation1 = -26'(axi) - 26'(ayi);
    if (residue[0][0]) begin
      row2[0] = ayr + axr;
    end else if (residue[0][1]) begin
      row2[0] = bxr - byr;
    end else begin
      row2[0] = -bxi - byi;
    end
    if (residue[1][0]) begin
      row2[1] = bxr - byr;
    end else if (residue[1][1]) begin
      row2[1] = -axr - ayr;
    end else begin
      row2[1] = axi - ayi;
    end
    if (residue[2][0]) begin
      row2[2] = bxi + byi;
    end else if (residue[2][1]) begin
      row2[2] = axi - ayi;
    end else begin
      row2[2] = axr + ayr;
    end
    if (residue[3][0]) begin
      row2[3] = ayr - axr;
    end else if (residue[3][1]) begin
      row2[3] = bxr + byr;
    end else begin
      row2[3] = byi - bxi;
    end
    if (residue[4][0]) begin
      innovation2 = 26'(axi) - 26'(ayi);
    end else if (residue[4][1]) begin
      innovation2 = -26'(bxi) - 26'(byi);
    end else begin
      innovation2 = 26'(byr) - 26'(bxr);
    end
  end

  logic signed [25:0] innovation1_q;
  logic signed [25:0] innovation2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      h1 <= '0;
      h2 <= '0;
    end else if (stage_valid[1]) begin
      for (int k = 0; k < 4; k++) begin
        h1[18*k +: 18] <= scale(row1[k]);
        h2[18*k +: 18] <= scale(row2[k]);
      end
      h1[89:72] <= reference ? 18'd0 : scale(row1[3]);
      h2[89:72] <= reference ? 18'd0 : scale(row2[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      innovation1_q <= innovation1;
      innovation2_q <= innovation2;
    end
  end

  // INNOVATIONS
  // 20861 = 2^14 + 2^12 + 2^8 + 2^7 - 2^2 + 1, summed in two halves of three terms
  function automatic logic signed [40:0] upper_terms(input logic signed [25:0] value);
    logic signed [40:0] wide;
    wide = 41'(value);
    upper_terms = (wide <<< 14) + (wide <<< 12) + (wide <<< 8);
  endfunction

  function automatic logic signed [40:0] lower_terms(input logic signed [25:0] value);
    logic signed [40:0] wide;
    wide = 41'(value);
    lower_terms = (wide <<< 7) - (wide <<< 2) + wide;
  endfunction

  function automatic logic signed [17:0] saturate_innovation(input logic signed [40:0] value);
    logic signed [23:0] shifted;
    shifted = 24'(value >>> 17);
    if (shifted > 24'sd131071) begin
      saturate_innovation = 18'sh1FFFF;
    end else if (shifted < -24'sd131072) begin
      saturate_innovation = 18'sh20000;
    end else begin
      saturate_innovation = shifted[17:0];
    end
  endfunction

  logic signed [40:0] upper1;
  logic signed [40:0] lower1;
  logic signed [40:0] upper2;
  logic signed [40:0] lower2;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      upper1 <= upper_terms(innovation1_q);
      lower1 <= lower_terms(innovation1_q);
      upper2 <= upper_terms(innovation2_q);
      lower2 <= lower_terms(innovation2_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      y1 <= '0;
      y2 <= '0;
    end else if (stage_valid[3]) begin
      y1 <= saturate_innovation(upper1 + lower1);
      y2 <= saturate_innovation(upper2 + lower2);
    end
  end

endmodule
