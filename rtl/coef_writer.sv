// Turns the state into the 2x2 complex correction of one subcarrier, for the lanes or for the port.
module coef_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [359:0] state_x,
  input  logic         req,
  input  logic [3:0]   req_sc,
  input  logic         req_port,
  output logic         done,
  output logic [95:0]  lane_coef,
  output logic [95:0]  coef_data,
  output logic [3:0]   coef_index,
  output logic         coef_valid
);

  localparam int UNITS = 8;

  // SCHEDULE
  // step[k] is high k cycles after req. The multipliers take two cycles. The
  // angles enter on steps 0 to 3, sine and cosine leave on steps 5 to 8, V on 10,
  // U on 13 and 14 and M on 16 and 17, and the fields are written on 17 and 18.
  logic [18:1] step;
  logic        busy;
  logic        port_request;
  logic [3:0]  subcarrier;

  assign busy = |step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      port_request <= 1'b0;
      subcarrier <= 4'd0;
    end else begin
      step <= {step[17:1], req};
      if (req) begin
        port_request <= req_port;
        subcarrier <= req_sc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(req && busy));
    end
  end

  // CLOCK GATE
  logic work_clock;

  clock_gate u_work_gate (
    .clk_in      (clk),
    .enable      (req | busy | rst),
    .test_enable (scan_en),
    .clk_out     (work_clock)
  );

  // Registers on work_clock carry no reset because the schedule qualifies them.

  // ANGLES
  logic [17:0] angle;
  logic [17:0] phase_angle;

  assign phase_angle = state_x[71:54] + state_x[18*(4 + subcarrier) +: 18];

  always_ff @(posedge work_clock) begin
    if (req) begin
      angle <= state_x[17:0];
    end else if (step[1]) begin
      angle <= state_x[35:18];
    end else if (step[2]) begin
      angle <= state_x[53:36];
    end else begin
      angle <= phase_angle;
    end
  end

  // QUARTER-WAVE TABLE
  function automatic logic [14:0] quarter_sine(input logic [8:0] position);
    case (position)
      9'd0: quarter_sine = 15'd0;
      9'd1: quarter_sine = 15'd101;
      9'd2: quarter_sine = 15'd201;
      9'd3: quarter_sine = 15'd302;
      9'd4: quarter_sine = 15'd402;
      9'd5: quarter_sine = 15'd503;
      9'd6: quarter_sine = 15'd603;
      9'd7: quarter_sine = 15'd704;
      9'd8: quarter_sine = 15'd804;
      9'd9: quarter_sine = 15'd904;
      9'd10: quarter_sine = 15'd1005;
      9'd11: quarter_sine = 15'd1105;
      9'd12: quarter_sine = 15'd1205;
      9'd13: quarter_sine = 15'd1306;
      9'd14: quarter_sine = 15'd1406;
      9'd15: quarter_sine = 15'd1506;
      9'd16: quarter_sine = 15'd1606;
      9'd17: quarter_sine = 15'd1706;
      9'd18: quarter_sine = 15'd1806;
      9'd19: quarter_sine = 15'd1906;
      9'd20: quarter_sine = 15'd2006;
      9'd21: quarter_sine = 15'd2105;
      9'd22: quarter_sine = 15'd2205;
      9'd23: quarter_sine = 15'd2305;
      9'd24: quarter_sine = 15'd2404;
      9'd25: quarter_sine = 15'd2503;
      9'd26: quarter_sine = 15'd2603;
      9'd27: quarter_sine = 15'd2702;
      9'd28: quarter_sine = 15'd2801;
      9'd29: quarter_sine = 15'd2900;
      9'd30: quarter_sine = 15'd2999;
      9'd31: quarter_sine = 15'd3098;
      9'd32: quarter_sine = 15'd3196;
      9'd33: quarter_sine = 15'd3295;
      9'd34: quarter_sine = 15'd3393;
      9'd35: quarter_sine = 15'd3492;
      9'd36: quarter_sine = 15'd3590;
      9'd37: quarter_sine = 15'd3688;
      9'd38: quarter_sine = 15'd3786;
      9'd39: quarter_sine = 15'd3883;
      9'd40: quarter_sine = 15'd3981;
      9'd41: quarter_sine = 15'd4078;
      9'd42: quarter_sine = 15'd4176;
      9'd43: quarter_sine = 15'd4273;
      9'd44: quarter_sine = 15'd4370;
      9'd45: quarter_sine = 15'd4467;
      9'd46: quarter_sine = 15'd4563;
      9'd47: quarter_sine = 15'd4660;
      9'd48: quarter_sine = 15'd4756;
      9'd49: quarter_sine = 15'd4852;
      9'd50: quarter_sine = 15'd4948;
      9'd51: quarter_sine = 15'd5044;
      9'd52: quarter_sine = 15'd5139;
      9'd53: quarter_sine = 15'd5235;
      9'd54: quarter_sine = 15'd5330;
      9'd55: quarter_sine = 15'd5425;
      9'd56: quarter_sine = 15'd5520;
      9'd57: quarter_sine = 15'd5614;
      9'd58: quarter_sine = 15'd5708;
      9'd59: quarter_sine = 15'd5803;
      9'd60: quarter_sine = 15'd5897;
      9'd61: quarter_sine = 15'd5990;
      9'd62: quarter_sine = 15'd6084;
      9'd63: quarter_sine = 15'd6177;
      9'd64: quarter_sine = 15'd6270;
      9'd65: quarter_sine = 15'd6363;
      9'd66: quarter_sine = 15'd6455;
      9'd67: quarter_sine = 15'd6547;
      9'd68: quarter_sine = 15'd6639;
      9'd69: quarter_sine = 15'd6731;
      9'd70: quarter_sine = 15'd6823;
      9'd71: quarter_sine = 15'd6914;
      9'd72: quarter_sine = 15'd7005;
      9'd73: quarter_sine = 15'd7096;
      9'd74: quarter_sine = 15'd7186;
      9'd75: quarter_sine = 15'd7276;
      9'd76: quarter_sine = 15'd7366;
      9'd77: quarter_sine = 15'd7456;
      9'd78: quarter_sine = 15'd7545;
      9'd79: quarter_sine = 15'd7635;
      9'd80: quarter_sine = 15'd7723;
      9'd81: quarter_sine = 15'd7812;
      9'd82: quarter_sine = 15'd7900;
      9'd83: quarter_sine = 15'd7988;
      9'd84: quarter_sine = 15'd8076;
      9'd85: quarter_sine = 15'd8163;
      9'd86: quarter_sine = 15'd8250;
      9'd87: quarter_sine = 15'd8337;
      9'd88: quarter_sine = 15'd8423;
      9'd89: quarter_sine = 15'd8509;
      9'd90: quarter_sine = 15'd8595;
      9'd91: quarter_sine = 15'd8680;
      9'd92: quarter_sine = 15'd8765;
      9'd93: quarter_sine = 15'd8850;
      9'd94: quarter_sine = 15'd8935;
      9'd95: quarter_sine = 15'd9019;
      9'd96: quarter_sine = 15'd9102;
      9'd97: quarter_sine = 15'd9186;
      9'd98: quarter_sine = 15'd9269;
      9'd99: quarter_sine = 15'd9352;
      9'd100: quarter_sine = 15'd9434;
      9'd101: quarter_sine = 15'd9516;
      9'd102: quarter_sine = 15'd9598;
      9'd103: quarter_sine = 15'd9679;
      9'd104: quarter_sine = 15'd9760;
      9'd105: quarter_sine = 15'd9841;
      9'd106: quarter_sine = 15'd9921;
      9'd107: quarter_sine = 15'd10001;
      9'd108: quarter_sine = 15'd10080;
      9'd109: quarter_sine = 15'd10159;
      9'd110: quarter_sine = 15'd10238;
      9'd111: quarter_sine = 15'd10316;
      9'd112: quarter_sine = 15'd10394;
      9'd113: quarter_sine = 15'd10471;
      9'd114: quarter_sine = 15'd10549;
      9'd115: quarter_sine = 15'd10625;
      9'd116: quarter_sine = 15'd10702;
      9'd117: quarter_sine = 15'd10778;
      9'd118: quarter_sine = 15'd10853;
      9'd119: quarter_sine = 15'd10928;
      9'd120: quarter_sine = 15'd11003;
      9'd121: quarter_sine = 15'd11077;
      9'd122: quarter_sine = 15'd11151;
      9'd123: quarter_sine = 15'd11224;
      9'd124: quarter_sine = 15'd11297;
      9'd125: quarter_sine = 15'd11370;
      9'd126: quarter_sine = 15'd11442;
      9'd127: quarter_sine = 15'd11514;
      9'd128: quarter_sine = 15'd11585;
      9'd129: quarter_sine = 15'd11656;
      9'd130: quarter_sine = 15'd11727;
      9'd131: quarter_sine = 15'd11797;
      9'd132: quarter_sine = 15'd11866;
      9'd133: quarter_sine = 15'd11935;
      9'd134: quarter_sine = 15'd12004;
      9'd135: quarter_sine = 15'd12072;
      9'd136: quarter_sine = 15'd12140;
      9'd137: quarter_sine = 15'd12207;
      9'd138: quarter_sine = 15'd12274;
      9'd139: quarter_sine = 15'd12340;
      9'd140: quarter_sine = 15'd12406;
      9'd141: quarter_sine = 15'd12472;
      9'd142: quarter_sine = 15'd12537;
      9'd143: quarter_sine = 15'd12601;
      9'd144: quarter_sine = 15'd12665;
      9'd145: quarter_sine = 15'd12729;
      9'd146: quarter_sine = 15'd12792;
      9'd147: quarter_sine = 15'd12854;
      9'd148: quarter_sine = 15'd12916;
      9'd149: quarter_sine = 15'd12978;
      9'd150: quarter_sine = 15'd13039;
      9'd151: quarter_sine = 15'd13100;
      9'd152: quarter_sine = 15'd13160;
      9'd153: quarter_sine = 15'd13219;
      9'd154: quarter_sine = 15'd13279;
      9'd155: quarter_sine = 15'd13337;
      9'd156: quarter_sine = 15'd13395;
      9'd157: quarter_sine = 15'd13453;
      9'd158: quarter_sine = 15'd13510;
      9'd159: quarter_sine = 15'd13567;
      9'd160: quarter_sine = 15'd13623;
      9'd161: quarter_sine = 15'd13678;
      9'd162: quarter_sine = 15'd13733;
      9'd163: quarter_sine = 15'd13788;
      9'd164: quarter_sine = 15'd13842;
      9'd165: quarter_sine = 15'd13896;
      9'd166: quarter_sine = 15'd13949;
      9'd167: quarter_sine = 15'd14001;
      9'd168: quarter_sine = 15'd14053;
      9'd169: quarter_sine = 15'd14104;
      9'd170: quarter_sine = 15'd14155;
      9'd171: quarter_sine = 15'd14206;
      9'd172: quarter_sine = 15'd14256;
      9'd173: quarter_sine = 15'd14305;
      9'd174: quarter_sine = 15'd14354;
      9'd175: quarter_sine = 15'd14402;
      9'd176: quarter_sine = 15'd14449;
      9'd177: quarter_sine = 15'd14497;
      9'd178: quarter_sine = 15'd14543;
      9'd179: quarter_sine = 15'd14589;
      9'd180: quarter_sine = 15'd14635;
      9'd181: quarter_sine = 15'd14680;
      9'd182: quarter_sine = 15'd14724;
      9'd183: quarter_sine = 15'd14768;
      9'd184: quarter_sine = 15'd14811;
      9'd185: quarter_sine = 15'd14854;
      9'd186: quarter_sine = 15'd14896;
      9'd187: quarter_sine = 15'd14937;
      9'd188: quarter_sine = 15'd14978;
      9'd189: quarter_sine = 15'd15019;
      9'd190: quarter_sine = 15'd15059;
      9'd191: quarter_sine = 15'd15098;
      9'd192: quarter_sine = 15'd15137;
      9'd193: quarter_sine = 15'd15175;
      9'd194: quarter_sine = 15'd15213;
      9'd195: quarter_sine = 15'd15250;
      9'd196: quarter_sine = 15'd15286;
      9'd197: quarter_sine = 15'd15322;
      9'd198: quarter_sine = 15'd15357;
      9'd199: quarter_sine = 15'd15392;
      9'd200: quarter_sine = 15'd15426;
      9'd201: quarter_sine = 15'd15460;
      9'd202: quarter_sine = 15'd15493;
      9'd203: quarter_sine = 15'd15525;
      9'd204: quarter_sine = 15'd15557;
      9'd205: quarter_sine = 15'd15588;
      9'd206: quarter_sine = 15'd15619;
      9'd207: quarter_sine = 15'd15649;
      9'd208: quarter_sine = 15'd15679;
      9'd209: quarter_sine = 15'd15707;
      9'd210: quarter_sine = 15'd15736;
      9'd211: quarter_sine = 15'd15763;
      9'd212: quarter_sine = 15'd15791;
      9'd213: quarter_sine = 15'd15817;
      9'd214: quarter_sine = 15'd15843;
      9'd215: quarter_sine = 15'd15868;
      9'd216: quarter_sine = 15'd15893;
      9'd217: quarter_sine = 15'd15917;
      9'd218: quarter_sine = 15'd15941;
      9'd219: quarter_sine = 15'd15964;
      9'd220: quarter_sine = 15'd15986;
      9'd221: quarter_sine = 15'd16008;
      9'd222: quarter_sine = 15'd16029;
      9'd223: quarter_sine = 15'd16049;
      9'd224: quarter_sine = 15'd16069;
      9'd225: quarter_sine = 15'd16088;
      9'd226: quarter_sine = 15'd16107;
      9'd227: quarter_sine = 15'd16125;
      9'd228: quarter_sine = 15'd16143;
      9'd229: quarter_sine = 15'd16160;
      9'd230: quarter_sine = 15'd16176;
      9'd231: quarter_sine = 15'd16192;
      9'd232: quarter_sine = 15'd16207;
      9'd233: quarter_sine = 15'd16221;
      9'd234: quarter_sine = 15'd16235;
      9'd235: quarter_sine = 15'd16248;
      9'd236: quarter_sine = 15'd16261;
      9'd237: quarter_sine = 15'd16273;
      9'd238: quarter_sine = 15'd16284;
      9'd239: quarter_sine = 15'd16295;
      9'd240: quarter_sine = 15'd16305;
      9'd241: quarter_sine = 15'd16315;
      9'd242: quarter_sine = 15'd16324;
      9'd243: quarter_sine = 15'd16332;
      9'd244: quarter_sine = 15'd16340;
      9'd245: quarter_sine = 15'd16347;
      9'd246: quarter_sine = 15'd16353;
      9'd247: quarter_sine = 15'd16359;
      9'd248: quarter_sine = 15'd16364;
      9'd249: quarter_sine = 15'd16369;
      9'd250: quarter_sine = 15'd16373;
      9'd251: quarter_sine = 15'd16376;
      9'd252: quarter_sine = 15'd16379;
      9'd253: quarter_sine = 15'd16381;
      9'd254: quarter_sine = 15'd16383;
      9'd255: quarter_sine = 15'd16384;
      9'd256: quarter_sine = 15'd16384;
      default: quarter_sine = 15'd0;
    endcase
  endfunction

  logic [1:0]  quadrant;
  logic [7:0]  position;
  logic [14:0] rising;
  logic [14:0] falling;
  logic [23:0] fraction_upper;  // f * (2^15 + 2^14 + 2^11)
  logic [23:0] fraction_lower;  // f * (2^8 + 2^4)
  logic [23:0] fraction_scaled;
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;
  logic [15:0] fraction_step;   // g = (f * 51472) >> 8

  assign quadrant = angle[17:16];
  assign position = angle[15:8];
  assign rising = quarter_sine({1'b0, position});
  assign falling = quarter_sine(9'd256 - {1'b0, position});
  assign fraction_scaled = fraction_upper + fraction_lower;
  assign fraction_step = fraction_scaled[23:8];

  always_ff @(posedge work_clock) begin
    sine_magnitude <= quadrant[0] ? falling : rising;
    cosine_magnitude <= quadrant[0] ? rising : falling;
    sine_negative <= quadrant[1];
    cosine_negative <= quadrant[1] ^ quadrant[0];
    fraction_upper <= (24'(angle[7:0]) << 15) + (24'(angle[7:0]) << 14) + (24'(angle[7:0]) << 11);
    fraction_lower <= (24'(angle[7:0]) << 8) + (24'(angle[7:0]) << 4);
  end

  logic signed [16:0] sine_table;
  logic signed [16:0] cosine_table;

  assign sine_table = sine_negative ? -$signed({2'b00, sine_magnitude}) : $signed({2'b00, sine_magnitude});
  assign cosine_table = cosine_negative ? -$signed({2'b00, cosine_magnitude}) : $signed({2'b00, cosine_magnitude});

  // SHARED MULTIPLIERS
  // Each product keeps bits 33:14 and a flag for nonzero bits 13:0, which
  // gives (a * -b) >> 14 = -high - flag without a second product. The first
  // cycle forms a times the upper and the lower byte of b, the second adds them.
  logic signed [16:0] operand_a [UNITS];
  logic signed [16:0] operand_b [UNITS];
  logic signed [25:0] partial_upper [UNITS];
  logic signed [25:0] partial_lower [UNITS];
  logic signed [33:0] product_full [UNITS];
  logic signed [19:0] high [UNITS];
  logic [UNITS-1:0]   low_nonzero;

  always_ff @(posedge work_clock) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      partial_upper[unit] <= operand_a[unit] * $signed(operand_b[unit][16:8]);
      partial_lower[unit] <= operand_a[unit] * $signed({1'b0, operand_b[unit][7:0]});
    end
  end

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      product_full[unit] = (34'(partial_upper[unit]) <<< 8) + 34'(partial_lower[unit]);
    end
  end

  always_ff @(posedge work_clock) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      high[unit] <= product_full[unit][33:14];
      low_nonzero[unit] <= |product_full[unit][13:0];
    end
  end

  // SINE AND COSINE
  // Unit 0 forms C * g and unit 1 forms S * g for one angle per step.
  logic signed [16:0] sine_early;
  logic signed [16:0] cosine_early;
  logic signed [16:0] sine_delay;
  logic signed [16:0] cosine_delay;
  logic signed [16:0] sine_next;
  logic signed [16:0] cosine_next;
  logic signed [16:0] sine [4];     // theta1, theta2, theta3, Phi
  logic signed [16:0] cosine [4];

  always_ff @(posedge work_clock) begin
    sine_early <= operand_a[1];
    cosine_early <= operand_a[0];
    sine_delay <= sine_early;
    cosine_delay <= cosine_early;
  end

  assign sine_next = sine_delay + 17'(high[0] >>> 9);
  assign cosine_next = cosine_delay - 17'(high[1] >>> 9);

  always_ff @(posedge work_clock) begin
    for (int k = 0; k < 4; k++) begin
      if (step[5 + k]) begin
        sine[k] <= sine_next;
        cosine[k] <= cosine_next;
      end
    end
  end

  // U FROM THE PRODUCTS OF c3 AND s3 WITH V
  // Units 0 to 3 hold c3 times cc, cs, ss, sc and units 4 to 7 hold s3 times the same.
  logic signed [19:0] u_value [8];  // U00 r i, U01 r i, U10 r i, U11 r i

  always_comb begin
    u_value[0] = high[0] + high[6] + 20'(low_nonzero[6]);
    u_value[1] = high[7] + 20'(low_nonzero[7]) - high[1] - 20'(low_nonzero[1]);
    u_value[2] = high[2] - high[4];
    u_value[3] = -high[3] - 20'(low_nonzero[3]) - high[5];
    u_value[4] = high[4] - high[2] - 20'(low_nonzero[2]);
    u_value[5] = -high[5] - 20'(low_nonzero[5]) - high[3] - 20'(low_nonzero[3]);
    u_value[6] = high[6] + high[0];
    u_value[7] = high[1] - high[7] - 20'(low_nonzero[7]);
  end

  // OPERANDS
  always_ff @(posedge work_clock) begin
    if (step[2] || step[3] || step[4] || step[5]) begin
      operand_a[0] <= cosine_table;
      operand_b[0] <= $signed({1'b0, fraction_step});
      operand_a[1] <= sine_table;
      operand_b[1] <= $signed({1'b0, fraction_step});
    end

    // ss, sc, cc, cs
    if (step[7]) begin
      operand_a[0] <= sine[1];
      operand_b[0] <= sine[0];
      operand_a[1] <= sine[1];
      operand_b[1] <= cosine[0];
      operand_a[2] <= cosine[1];
      operand_b[2] <= cosine[0];
      operand_a[3] <= cosine[1];
      operand_b[3] <= sine[0];
    end

    // c3 and s3 times cc, cs, ss, sc
    if (step[10]) begin
      for (int unit = 0; unit < 4; unit++) begin
        operand_a[unit] <= cosine[2];
        operand_a[4 + unit] <= sine[2];
      end
      operand_b[0] <= 17'(high[2]);
      operand_b[1] <= 17'(high[3]);
      operand_b[2] <= 17'(high[0]);
      operand_b[3] <= 17'(high[1]);
      operand_b[4] <= 17'(high[2]);
      operand_b[5] <= 17'(high[3]);
      operand_b[6] <= 17'(high[0]);
      operand_b[7] <= 17'(high[1]);
    end

    // Phi rotation of row 0 of U, then of row 1
    if (step[13] || step[14]) begin
      for (int entry = 0; entry < 2; entry++) begin
        operand_a[4 * entry] <= cosine[3];
        operand_a[4 * entry + 1] <= sine[3];
        operand_a[4 * entry + 2] <= cosine[3];
        operand_a[4 * entry + 3] <= sine[3];
        operand_b[4 * entry] <= 17'(step[13] ? u_value[2 * entry] : u_value[4 + 2 * entry]);
        operand_b[4 * entry + 1] <= 17'(step[13] ? u_value[2 * entry + 1] : u_value[5 + 2 * entry]);
        operand_b[4 * entry + 2] <= 17'(step[13] ? u_value[2 * entry + 1] : u_value[5 + 2 * entry]);
        operand_b[4 * entry + 3] <= 17'(step[13] ? u_value[2 * entry] : u_value[4 + 2 * entry]);
      end
    end
  end

  // FIELDS
  function automatic logic [11:0] field(input logic signed [19:0] value);
    logic signed [15:0] shifted;
    shifted = 16'(value >>> 4);
    if (shifted > 16'sd2047) begin
      field = 12'h7FF;
    end else if (shifted < -16'sd2048) begin
      field = 12'h800;
    end else begin
      field = shifted[11:0];
    end
  endfunction

  logic [47:0] fields_next;
  logic [47:0] fields;  // row 0 on step 17, row 1 on step 18

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      fields_next[24 * entry +: 12] = field(high[4 * entry] - high[4 * entry + 1]);
      fields_next[24 * entry + 12 +: 12] = field(high[4 * entry + 2] + high[4 * entry + 3]);
    end
  end

  always_ff @(posedge work_clock) begin
    fields <= fields_next;
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_coef <= '0;
      coef_data <= '0;
      coef_index <= 4'd0;
      coef_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      if (step[17] && !port_request) begin
        lane_coef[47:0] <= fields;
      end
      if (step[18] && !port_request) begin
        lane_coef[95:48] <= fields;
      end
      if (step[17] && port_request) begin
        coef_data[47:0] <= fields;
      end
      if (step[18] && port_request) begin
        coef_data[95:48] <= fields;
        coef_index <= subcarrier;
      end
      coef_valid <= step[18] & port_request;
      done <= step[18];
    end
  end

endmodule
