// Measurement lane that derotates its symbols, slices them and sums the error and Jacobian parts.
module meas_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         in_valid,
  input  logic [31:0]  in_sym,
  input  logic [95:0]  coef,
  output logic [175:0] acc
);

  // CLOCK GATE
  logic       lane_clock;
  logic [4:1] stage_valid;
  logic       gate_enable;

  assign gate_enable = in_valid | clear | (|stage_valid) | rst;

  clock_gate u_lane_gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_out     (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], in_valid};
    end
  end

  // Data stages carry no reset because stage_valid qualifies them.

  // INPUT
  // coef is held for the whole stream, and the local copy keeps its wide
  // fanout out of the multiplier stage.
  logic [31:0] symbol;
  logic [95:0] correction;

  always_ff @(posedge lane_clock) begin
    symbol <= in_sym;
    correction <= coef;
  end

  // DEROTATION PRODUCTS
  logic signed [7:0]  xi;
  logic signed [7:0]  xq;
  logic signed [7:0]  yi;
  logic signed [7:0]  yq;
  logic signed [11:0] m00r;
  logic signed [11:0] m00i;
  logic signed [11:0] m01r;
  logic signed [11:0] m01i;
  logic signed [11:0] m10r;
  logic signed [11:0] m10i;
  logic signed [11:0] m11r;
  logic signed [11:0] m11i;
  logic signed [19:0] product [16];

  assign xi = symbol[31:24];
  assign xq = symbol[23:16];
  assign yi = symbol[15:8];
  assign yq = symbol[7:0];
  assign m00r = correction[11:0];
  assign m00i = correction[23:12];
  assign m01r = correction[35:24];
  assign m01i = correction[47:36];
  assign m10r = correction[59:48];
  assign m10i = correction[71:60];
  assign m11r = correction[83:72];
  assign m11i = correction[95:84];

  always_ff @(posedge lane_clock) begin
    product[0] <= m00r * xi;
    product[1] <= m00i * xq;
    product[2] <= m01r * yi;
    product[3] <= m01i * yq;
    product[4] <= m00r * xq;
    product[5] <= m00i * xi;
    product[6] <= m01r * yq;
    product[7] <= m01i * yi;
    product[8] <= m10r * xi;
    product[9] <= m10i * xq;
    product[10] <= m11r * yi;
    product[11] <= m11i * yq;
    product[12] <= m10r * xq;
    product[13] <= m10i * xi;
    product[14] <= m11r * yq;
    product[15] <= m11i * yi;
  end

  // DEROTATED SUMS
  logic signed [21:0] sum_xr;
  logic signed [21:0] sum_xi;
  logic signed [21:0] sum_yr;
  logic signed [21:0] sum_yi;

  always_ff @(posedge lane_clock) begin
    sum_xr <= 22'(product[0]) - 22'(product[1]) + 22'(product[2]) - 22'(product[3]);
    sum_xi <= 22'(product[4]) + 22'(product[5]) + 22'(product[6]) + 22'(product[7]);
    sum_yr <= 22'(product[8]) - 22'(product[9]) + 22'(product[10]) - 22'(product[11]);
    sum_yi <= 22'(product[12]) + 22'(product[13]) + 22'(product[14]) + 22'(product[15]);
  end

  // SATURATION AND SLICER
  // Each decision is kept as a sign and a flag for magnitude 3; the lane also
  // keeps 3z so that the sum stage only selects and adds.
  function automatic logic signed [11:0] saturate(input logic signed [21:0] value);
    if (value[21:19] == 3'b000 || value[21:19] == 3'b111) begin
      saturate = value[19:8];
    end else if (value[21]) begin
      saturate = 12'sh800;
    end else begin
      saturate = 12'sh7FF;
    end
  endfunction

  function automatic logic decision_three(input logic signed [11:0] value);
    if (value[11]) begin
      decision_three = ~&value[10:7];
    end else begin
      decision_three = |value[10:7];
    end
  endfunction

  logic signed [11:0] z_next [4];
  logic signed [11:0] z [4];      // zx.r, zx.i, zy.r, zy.i
  logic signed [13:0] z_triple [4];
  logic [3:0]         d_negative;
  logic [3:0]         d_three;

  assign z_next[0] = saturate(sum_xr);
  assign z_next[1] = saturate(sum_xi);
  assign z_next[2] = saturate(sum_yr);
  assign z_next[3] = saturate(sum_yi);

  always_ff @(posedge lane_clock) begin
    for (int k = 0; k < 4; k++) begin
      z[k] <= z_next[k];
      z_triple[k] <= 14'(z_next[k]) + (14'(z_next[k]) <<< 1);
      d_negative[k] <= z_next[k][11];
      d_three[k] <= decision_three(z_next[k]);
    end
  end

  // LANE SUMS
  // A term d * z is added as its ones' complement plus a carry when d is negative.
  function automatic logic signed [21:0] term(input logic negative, input logic three, input logic signed [11:0] value, input logic signed [13:0] triple);
    logic signed [13:0] magnitude;
    logic signed [13:0] flipped;
    magnitude = three ? triple : 14'(value);
    flipped = magnitude ^ {14{negative}};
    term = 22'(flipped);
  endfunction

  function automatic logic signed [21:0] accumulate(input logic signed [21:0] sum, input logic negative_a, input logic three_a, input logic signed [11:0] value_a, input logic signed [13:0] triple_a, input logic negative_b, input logic three_b, input logic signed [11:0] value_b, input logic signed [13:0] triple_b);
    accumulate = sum + term(negative_a, three_a, value_a, triple_a) + term(negative_b, three_b, value_b, triple_b) + 22'(negative_a) + 22'(negative_b);
  endfunction

  logic signed [21:0] lane_sum [8];  // AXR, AXI, BXR, BXI, AYR, AYI, BYR, BYI

  always_ff @(posedge lane_clock) begin
    if (rst || clear) begin
      for (int k = 0; k < 8; k++) begin
        lane_sum[k] <= '0;
      end
    end else if (stage_valid[4]) begin
      // Ax = conj(dx) zx
      lane_sum[0] <= accumulate(lane_sum[0], d_negative[0], d_three[0], z[0], z_triple[0], d_negative[1], d_three[1], z[1], z_triple[1]);
      lane_sum[1] <= accumulate(lane_sum[1], d_negative[0], d_three[0], z[1], z_triple[1], ~d_negative[1], d_three[1], z[0], z_triple[0]);
      // Bx = conj(dx) zy
      lane_sum[2] <= accumulate(lane_sum[2], d_negative[0], d_three[0], z[2], z_triple[2], d_negative[1], d_three[1], z[3], z_triple[3]);
      lane_sum[3] <= accumulate(lane_sum[3], d_negative[0], d_three[0], z[3], z_triple[3], ~d_negative[1], d_three[1], z[2], z_triple[2]);
      // Ay = conj(dy) zy
      lane_sum[4] <= accumulate(lane_sum[4], d_negative[2], d_three[2], z[2], z_triple[2], d_negative[3], d_three[3], z[3], z_triple[3]);
      lane_sum[5] <= accumulate(lane_sum[5], d_negative[2], d_three[2], z[3], z_triple[3], ~d_negative[3], d_three[3], z[2], z_triple[2]);
      // By = conj(dy) zx
      lane_sum[6] <= accumulate(lane_sum[6], d_negative[2], d_three[2], z[0], z_triple[0], d_negative[3], d_three[3], z[1], z_triple[1]);
      lane_sum[7] <= accumulate(lane_sum[7], d_negative[2], d_three[2], z[1], z_triple[1], ~d_negative[3], d_three[3], z[0], z_triple[0]);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      acc[22*k +: 22] = lane_sum[k];
    end
  end

endmodule
