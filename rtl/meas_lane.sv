// Measurement lane that derotates its symbols, slices them and sums the error and Jacobian parts.
module meas_lane #(
  parameter int SUM_WIDTH = 22
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   in_valid,
  input  logic [31:0]            in_sym,
  input  logic [95:0]            coef,
  output logic [8*SUM_WIDTH-1:0] acc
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
  // A symbol component is recoded into three radix-8 digits, each a one-hot
  // magnitude and a sign, and a subtracted product takes the negated digits.
  // Each group of four products, one derotated sum, has its own copy of the
  // digits. The correction is held for the whole stream, so its multiples are
  // formed here too, one copy for the two groups of zx and one for zy.
  typedef struct packed {
    logic [2:0] one;
    logic [2:0] two;
    logic [2:0] three;
    logic [2:0] four;
    logic [2:0] negative;
  } digits_t;

  function automatic digits_t recode(input logic [7:0] value, input logic subtract);
    logic [9:0]        bits;
    logic signed [3:0] digit;
    logic [3:0]        magnitude;
    bits = {value[7], value, 1'b0};
    for (int k = 0; k < 3; k++) begin
      digit = -4'(bits[3*k + 3]) * 4'sd4 + 4'(bits[3*k + 2]) * 4'sd2 + 4'(bits[3*k + 1]) + 4'(bits[3*k]);
      if (subtract) begin
        digit = -digit;
      end
      magnitude = digit[3] ? 4'(-digit) : 4'(digit);
      recode.one[k] = magnitude == 4'd1;
      recode.two[k] = magnitude == 4'd2;
      recode.three[k] = magnitude == 4'd3;
      recode.four[k] = magnitude == 4'd4;
      recode.negative[k] = digit[3];
    end
  endfunction

  // Products of group g: first_r, first_i, second_r, second_i times the listed components
  localparam int COMPONENT [4][4] = '{'{3, 2, 1, 0}, '{2, 3, 0, 1}, '{3, 2, 1, 0}, '{2, 3, 0, 1}};
  localparam logic SUBTRACT [4][4] = '{'{0, 1, 0, 1}, '{0, 0, 0, 0}, '{0, 1, 0, 1}, '{0, 0, 0, 0}};

  digits_t            digits [4][4];  // group, product
  logic signed [11:0] factor [2][4];  // zx, zy: first_r, first_i, second_r, second_i
  logic signed [13:0] factor_triple [2][4];

  always_ff @(posedge lane_clock) begin
    for (int group = 0; group < 4; group++) begin
      for (int index = 0; index < 4; index++) begin
        digits[group][index] <= recode(in_sym[8*COMPONENT[group][index] +: 8], SUBTRACT[group][index]);
      end
    end
    for (int half = 0; half < 2; half++) begin
      for (int index = 0; index < 4; index++) begin
        factor[half][index] <= coef[48*half + 12*index +: 12];
        factor_triple[half][index] <= 14'($signed(coef[48*half + 12*index +: 12])) * 14'sd3;
      end
    end
  end

  // DEROTATION PRODUCTS
  // Group 0 forms zx.r, 1 zx.i, 2 zy.r and 3 zy.i; a group's correction is
  // {m01.i, m01.r, m00.i, m00.r} for zx and {m11.i, m11.r, m10.i, m10.r} for zy.
  function automatic logic signed [19:0] booth(input logic signed [11:0] single, input logic signed [13:0] triple, input digits_t digit);
    logic signed [19:0] total;
    logic signed [14:0] magnitude;
    logic signed [14:0] flipped;
    total = '0;
    for (int k = 0; k < 3; k++) begin
      magnitude = ({15{digit.one[k]}} & 15'(single)) | ({15{digit.two[k]}} & (15'(single) <<< 1))
                | ({15{digit.three[k]}} & 15'(triple)) | ({15{digit.four[k]}} & (15'(single) <<< 2));
      flipped = magnitude ^ {15{digit.negative[k]}};
      total = total + (20'(flipped) <<< (3 * k)) + (20'(digit.negative[k]) <<< (3 * k));
    end
    booth = total;
  endfunction

  logic signed [19:0] product [16];

  always_ff @(posedge lane_clock) begin
    for (int group = 0; group < 4; group++) begin
      for (int index = 0; index < 4; index++) begin
        product[4*group + index] <= booth(factor[group / 2][index], factor_triple[group / 2][index], digits[group][index]);
      end
    end
  end

  // DEROTATED SUMS
  // Subtracted products are already negated.
  logic signed [21:0] sum_xr;
  logic signed [21:0] sum_xi;
  logic signed [21:0] sum_yr;
  logic signed [21:0] sum_yi;

  always_ff @(posedge lane_clock) begin
    sum_xr <= 22'(product[0]) + 22'(product[1]) + 22'(product[2]) + 22'(product[3]);
    sum_xi <= 22'(product[4]) + 22'(product[5]) + 22'(product[6]) + 22'(product[7]);
    sum_yr <= 22'(product[8]) + 22'(product[9]) + 22'(product[10]) + 22'(product[11]);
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
  logic signed [11:0] z [4];         // zx.r, zx.i, zy.r, zy.i
  logic signed [13:0] z_triple [4];
  logic [1:0]         d_negative [8];  // decisions of the pair that feeds each lane sum
  logic [1:0]         d_three [8];

  assign z_next[0] = saturate(sum_xr);
  assign z_next[1] = saturate(sum_xi);
  assign z_next[2] = saturate(sum_yr);
  assign z_next[3] = saturate(sum_yi);

  // Lane sums 0 to 3 use dx and 4 to 7 use dy, each with its own copy of the decision.
  always_ff @(posedge lane_clock) begin
    for (int k = 0; k < 4; k++) begin
      z[k] <= z_next[k];
      z_triple[k] <= 14'(z_next[k]) + (14'(z_next[k]) <<< 1);
    end
    for (int k = 0; k < 8; k++) begin
      for (int part = 0; part < 2; part++) begin
        d_negative[k][part] <= z_next[2*(k / 4) + part][11];
        d_three[k][part] <= decision_three(z_next[2*(k / 4) + part]);
      end
    end
  end

  // LANE SUMS
  // A term d * z is added as its ones' complement plus a carry when d is negative.
  function automatic logic signed [SUM_WIDTH-1:0] term(input logic negative, input logic three, input logic signed [11:0] value, input logic signed [13:0] triple);
    logic signed [13:0] magnitude;
    logic signed [13:0] flipped;
    magnitude = three ? triple : 14'(value);
    flipped = magnitude ^ {14{negative}};
    term = SUM_WIDTH'(flipped);
  endfunction

  function automatic logic signed [SUM_WIDTH-1:0] accumulate(input logic signed [SUM_WIDTH-1:0] sum, input logic [1:0] negative, input logic [1:0] three, input logic signed [11:0] value_a, input logic signed [13:0] triple_a, input logic signed [11:0] value_b, input logic signed [13:0] triple_b);
    accumulate = sum + term(negative[0], three[0], value_a, triple_a) + term(negative[1], three[1], value_b, triple_b) + SUM_WIDTH'(negative[0]) + SUM_WIDTH'(negative[1]);
  endfunction

  logic signed [SUM_WIDTH-1:0] lane_sum [8];  // AXR, AXI, BXR, BXI, AYR, AYI, BYR, BYI

  always_ff @(posedge lane_clock) begin
    if (rst || clear) begin
      for (int k = 0; k < 8; k++) begin
        lane_sum[k] <= '0;
      end
    end else if (stage_valid[4]) begin
      // Ax = conj(dx) zx
      lane_sum[0] <= accumulate(lane_sum[0], d_negative[0], d_three[0], z[0], z_triple[0], z[1], z_triple[1]);
      lane_sum[1] <= accumulate(lane_sum[1], d_negative[1] ^ 2'b10, d_three[1], z[1], z_triple[1], z[0], z_triple[0]);
      // Bx = conj(dx) zy
      lane_sum[2] <= accumulate(lane_sum[2], d_negative[2], d_three[2], z[2], z_triple[2], z[3], z_triple[3]);
      lane_sum[3] <= accumulate(lane_sum[3], d_negative[3] ^ 2'b10, d_three[3], z[3], z_triple[3], z[2], z_triple[2]);
      // Ay = conj(dy) zy
      lane_sum[4] <= accumulate(lane_sum[4], d_negative[4], d_three[4], z[2], z_triple[2], z[3], z_triple[3]);
      lane_sum[5] <= accumulate(lane_sum[5], d_negative[5] ^ 2'b10, d_three[5], z[3], z_triple[3], z[2], z_triple[2]);
      // By = conj(dy) zx
      lane_sum[6] <= accumulate(lane_sum[6], d_negative[6], d_three[6], z[0], z_triple[0], z[1], z_triple[1]);
      lane_sum[7] <= accumulate(lane_sum[7], d_negative[7] ^ 2'b10, d_three[7], z[1], z_triple[1], z[0], z_triple[0]);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      acc[SUM_WIDTH*k +: SUM_WIDTH] = lane_sum[k];
    end
  end

endmodule
