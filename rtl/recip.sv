// Reciprocal of the innovation variance: seed table and one Newton step.
module recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [23:0] s,
  output logic        out_valid,
  output logic [17:0] r,
  output logic [4:0]  n
);

  // Fixed latency of three cycles: out_valid follows in_valid by three clock edges.

  // SEED TABLE
  function automatic logic [16:0] seed(input logic [6:0] index);
    case (index)
      7'd0: seed = 17'd130562;
      7'd1: seed = 17'd129554;
      7'd2: seed = 17'd128561;
      7'd3: seed = 17'd127583;
      7'd4: seed = 17'd126620;
      7'd5: seed = 17'd125672;
      7'd6: seed = 17'd124738;
      7'd7: seed = 17'd123817;
      7'd8: seed = 17'd122910;
      7'd9: seed = 17'd122016;
      7'd10: seed = 17'd121135;
      7'd11: seed = 17'd120267;
      7'd12: seed = 17'd119411;
      7'd13: seed = 17'd118567;
      7'd14: seed = 17'd117735;
      7'd15: seed = 17'd116914;
      7'd16: seed = 17'd116105;
      7'd17: seed = 17'd115307;
      7'd18: seed = 17'd114520;
      7'd19: seed = 17'd113744;
      7'd20: seed = 17'd112978;
      7'd21: seed = 17'd112222;
      7'd22: seed = 17'd111477;
      7'd23: seed = 17'd110741;
      7'd24: seed = 17'd110015;
      7'd25: seed = 17'd109298;
      7'd26: seed = 17'd108590;
      7'd27: seed = 17'd107892;
      7'd28: seed = 17'd107203;
      7'd29: seed = 17'd106522;
      7'd30: seed = 17'd105850;
      7'd31: seed = 17'd105186;
      7'd32: seed = 17'd104531;
      7'd33: seed = 17'd103884;
      7'd34: seed = 17'd103244;
      7'd35: seed = 17'd102613;
      7'd36: seed = 17'd101989;
      7'd37: seed = 17'd101373;
      7'd38: seed = 17'd100764;
      7'd39: seed = 17'd100162;
      7'd40: seed = 17'd99568;
      7'd41: seed = 17'd98981;
      7'd42: seed = 17'd98400;
      7'd43: seed = 17'd97826;
      7'd44: seed = 17'd97259;
      7'd45: seed = 17'd96699;
      7'd46: seed = 17'd96145;
      7'd47: seed = 17'd95597;
      7'd48: seed = 17'd95055;
      7'd49: seed = 17'd94520;
      7'd50: seed = 17'd93990;
      7'd51: seed = 17'd93466;
      7'd52: seed = 17'd92949;
      7'd53: seed = 17'd92436;
      7'd54: seed = 17'd91930;
      7'd55: seed = 17'd91429;
      7'd56: seed = 17'd90933;
      7'd57: seed = 17'd90443;
      7'd58: seed = 17'd89958;
      7'd59: seed = 17'd89478;
      7'd60: seed = 17'd89004;
      7'd61: seed = 17'd88534;
      7'd62: seed = 17'd88069;
      7'd63: seed = 17'd87609;
      7'd64: seed = 17'd87154;
      7'd65: seed = 17'd86704;
      7'd66: seed = 17'd86258;
      7'd67: seed = 17'd85817;
      7'd68: seed = 17'd85380;
      7'd69: seed = 17'd84948;
      7'd70: seed = 17'd84520;
      7'd71: seed = 17'd84096;
      7'd72: seed = 17'd83677;
      7'd73: seed = 17'd83262;
      7'd74: seed = 17'd82850;
      7'd75: seed = 17'd82443;
      7'd76: seed = 17'd82040;
      7'd77: seed = 17'd81641;
      7'd78: seed = 17'd81246;
      7'd79: seed = 17'd80854;
      7'd80: seed = 17'd80466;
      7'd81: seed = 17'd80082;
      7'd82: seed = 17'd79702;
      7'd83: seed = 17'd79325;
      7'd84: seed = 17'd78952;
      7'd85: seed = 17'd78582;
      7'd86: seed = 17'd78215;
      7'd87: seed = 17'd77853;
      7'd88: seed = 17'd77493;
      7'd89: seed = 17'd77137;
      7'd90: seed = 17'd76784;
      7'd91: seed = 17'd76434;
      7'd92: seed = 17'd76087;
      7'd93: seed = 17'd75744;
      7'd94: seed = 17'd75403;
      7'd95: seed = 17'd75066;
      7'd96: seed = 17'd74731;
      7'd97: seed = 17'd74400;
      7'd98: seed = 17'd74072;
      7'd99: seed = 17'd73746;
      7'd100: seed = 17'd73423;
      7'd101: seed = 17'd73103;
      7'd102: seed = 17'd72786;
      7'd103: seed = 17'd72472;
      7'd104: seed = 17'd72160;
      7'd105: seed = 17'd71851;
      7'd106: seed = 17'd71545;
      7'd107: seed = 17'd71241;
      7'd108: seed = 17'd70940;
      7'd109: seed = 17'd70641;
      7'd110: seed = 17'd70345;
      7'd111: seed = 17'd70051;
      7'd112: seed = 17'd69760;
      7'd113: seed = 17'd69471;
      7'd114: seed = 17'd69184;
      7'd115: seed = 17'd68900;
      7'd116: seed = 17'd68618;
      7'd117: seed = 17'd68339;
      7'd118: seed = 17'd68062;
      7'd119: seed = 17'd67787;
      7'd120: seed = 17'd67514;
      7'd121: seed = 17'd67243;
      7'd122: seed = 17'd66975;
      7'd123: seed = 17'd66709;
      7'd124: seed = 17'd66444;
      7'd125: seed = 17'd66182;
      7'd126: seed = 17'd65922;
      7'd127: seed = 17'd65664;
      default: seed = 17'd0;
    endcase
  endfunction

  // NORMALIZE AND SEED
  // The leading one is found as a one-hot vector, which selects the mantissa bits directly.
  logic [23:0] leading;
  logic [23:0] above;
  logic [4:0]  length;
  logic [17:0] mantissa;

  always_comb begin
    above[23] = 1'b0;
    for (int b = 22; b >= 0; b--) begin
      above[b] = above[b + 1] | s[b + 1];
    end
    leading = s & ~above;
  end

  always_comb begin
    length = 5'd0;
    mantissa = '0;
    for (int b = 0; b < 24; b++) begin
      if (leading[b]) begin
        length = length | 5'(b + 1);
      end
      for (int i = 0; i < 18; i++) begin
        if (b - 17 + i >= 0 && leading[b]) begin
          mantissa[i] = mantissa[i] | s[b - 17 + i];
        end
      end
    end
  end

  logic        valid_seed;
  logic [17:0] mantissa_seed;
  logic [16:0] r0_seed;
  logic [17:0] r0_negative;
  logic [4:0]  length_seed;

  // datapath registers are written before use and carry no reset
  always_ff @(posedge clk) begin
    mantissa_seed <= mantissa;
    r0_seed <= seed(mantissa[16:10]);
    r0_negative <= -18'(seed(mantissa[16:10]));
    length_seed <= length;
  end

  // NEWTON PRODUCT
  // m r0 is below 2^35, so 2^35 - m r0 equals -(m r0) with bit 35 inverted, and the product
  // takes the seed negated to leave out the subtraction.
  logic signed [35:0] estimate_negative;
  logic        [35:0] correction;
  logic               valid_correction;
  logic        [18:0] correction_high;
  logic        [16:0] r0_correction;
  logic        [4:0]  length_correction;

  assign estimate_negative = $signed({1'b0, mantissa_seed}) * $signed(r0_negative);
  assign correction = {~estimate_negative[35], estimate_negative[34:0]};

  always_ff @(posedge clk) begin
    correction_high <= correction[35:17];
    r0_correction <= r0_seed;
    length_correction <= length_seed;
  end

  // REFINED RECIPROCAL
  // The product is registered before its saturation, which then selects from flops.
  logic [35:0] refined;
  logic [18:0] refined_high;

  assign refined = 36'(r0_correction * correction_high);
  assign r = refined_high[18] ? 18'h3FFFF : refined_high[17:0];

  always_ff @(posedge clk) begin
    refined_high <= refined[35:17];
    n <= length_correction;
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_seed <= 1'b0;
      valid_correction <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_seed <= in_valid;
      valid_correction <= valid_seed;
      out_valid <= valid_correction;
    end
  end

endmodule
