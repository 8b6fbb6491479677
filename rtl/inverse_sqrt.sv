// Inverse square root

module inverse_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_power,
  output logic        out_valid,
  output logic [16:0] out_root,
  output logic [3:0]  out_shift,
  output logic        out_zero
);

  // 3 * 2^32, so that (bias - u * y0) >> 16 equals 196608 - ceil(u * y0 / 2^16)
  localparam logic [34:0] NEWTON_BIAS = 35'h3_0000_0000;

  logic [31:0] step_16;
  logic [31:0] step_8;
  logic [31:0] step_4;
  logic [31:0] step_2;
  logic [3:0]  shift;
  logic [16:0] rounded;
  logic [15:0] seed;
  logic [32:0] seed_product;
  logic [33:0] newton_product;
  logic [34:0] difference;
  logic [33:0] refine_product;

  logic        valid_1;
  logic [16:0] x_1;
  logic [3:0]  shift_1;
  logic        zero_1;
  logic        valid_2;
  logic [16:0] x_2;
  logic [15:0] seed_2;
  logic [3:0]  shift_2;
  logic        zero_2;
  logic        valid_3;
  logic [24:0] seed_low_3;
  logic [24:0] seed_high_3;
  logic [15:0] seed_3;
  logic [3:0]  shift_3;
  logic        zero_3;
  logic        valid_4;
  logic [16:0] u_4;
  logic [15:0] seed_4;
  logic [3:0]  shift_4;
  logic        zero_4;
  logic        valid_5;
  logic [24:0] newton_low_5;
  logic [24:0] newton_high_5;
  logic [15:0] seed_5;
  logic [3:0]  shift_5;
  logic        zero_5;
  logic        valid_6;
  logic [17:0] w_6;
  logic [15:0] seed_6;
  logic [3:0]  shift_6;
  logic        zero_6;
  logic        valid_7;
  logic [25:0] refine_low_7;
  logic [25:0] refine_high_7;
  logic [3:0]  shift_7;
  logic        zero_7;
  logic [7:0]  stage_load;
  logic [7:0]  stage_clk;

  // normalize by even shifts until bit 31 or 30 is set
  always_comb begin
    step_16 = in_power;
    shift = 4'd0;
    if (step_16[31:16] == 16'd0) begin
      step_16 = step_16 << 16;
      shift[3] = 1'b1;
    end
    step_8 = step_16;
    if (step_8[31:24] == 8'd0) begin
      step_8 = step_8 << 8;
      shift[2] = 1'b1;
    end
    step_4 = step_8;
    if (step_4[31:28] == 4'd0) begin
      step_4 = step_4 << 4;
      shift[1] = 1'b1;
    end
    step_2 = step_4;
    if (step_2[31:30] == 2'd0) begin
      step_2 = step_2 << 2;
      shift[0] = 1'b1;
    end
    rounded = {1'b0, step_2[31:16]} + {16'd0, step_2[15:0] != 16'd0};
  end

  // look up the seed
  always_comb begin
    case (x_1[16:9])
      8'd32: seed = 16'd64535;
      8'd33: seed = 16'd63579;
      8'd34: seed = 16'd62664;
      8'd35: seed = 16'd61787;
      8'd36: seed = 16'd60947;
      8'd37: seed = 16'd60139;
      8'd38: seed = 16'd59363;
      8'd39: seed = 16'd58617;
      8'd40: seed = 16'd57897;
      8'd41: seed = 16'd57204;
      8'd42: seed = 16'd56535;
      8'd43: seed = 16'd55889;
      8'd44: seed = 16'd55264;
      8'd45: seed = 16'd54660;
      8'd46: seed = 16'd54076;
      8'd47: seed = 16'd53509;
      8'd48: seed = 16'd52961;
      8'd49: seed = 16'd52428;
      8'd50: seed = 16'd51912;
      8'd51: seed = 16'd51410;
      8'd52: seed = 16'd50923;
      8'd53: seed = 16'd50449;
      8'd54: seed = 16'd49988;
      8'd55: seed = 16'd49540;
      8'd56: seed = 16'd49104;
      8'd57: seed = 16'd48678;
      8'd58: seed = 16'd48264;
      8'd59: seed = 16'd47860;
      8'd60: seed = 16'd47466;
      8'd61: seed = 16'd47082;
      8'd62: seed = 16'd46707;
      8'd63: seed = 16'd46340;
      8'd64: seed = 16'd45983;
      8'd65: seed = 16'd45633;
      8'd66: seed = 16'd45291;
      8'd67: seed = 16'd44957;
      8'd68: seed = 16'd44630;
      8'd69: seed = 16'd44310;
      8'd70: seed = 16'd43997;
      8'd71: seed = 16'd43690;
      8'd72: seed = 16'd43390;
      8'd73: seed = 16'd43096;
      8'd74: seed = 16'd42807;
      8'd75: seed = 16'd42525;
      8'd76: seed = 16'd42248;
      8'd77: seed = 16'd41976;
      8'd78: seed = 16'd41710;
      8'd79: seed = 16'd41448;
      8'd80: seed = 16'd41191;
      8'd81: seed = 16'd40940;
      8'd82: seed = 16'd40692;
      8'd83: seed = 16'd40449;
      8'd84: seed = 16'd40211;
      8'd85: seed = 16'd39976;
      8'd86: seed = 16'd39746;
      8'd87: seed = 16'd39519;
      8'd88: seed = 16'd39297;
      8'd89: seed = 16'd39078;
      8'd90: seed = 16'd38862;
      8'd91: seed = 16'd38651;
      8'd92: seed = 16'd38442;
      8'd93: seed = 16'd38237;
      8'd94: seed = 16'd38035;
      8'd95: seed = 16'd37837;
      8'd96: seed = 16'd37641;
      8'd97: seed = 16'd37449;
      8'd98: seed = 16'd37259;
      8'd99: seed = 16'd37072;
      8'd100: seed = 16'd36888;
      8'd101: seed = 16'd36707;
      8'd102: seed = 16'd36528;
      8'd103: seed = 16'd36352;
      8'd104: seed = 16'd36179;
      8'd105: seed = 16'd36008;
      8'd106: seed = 16'd35839;
      8'd107: seed = 16'd35673;
      8'd108: seed = 16'd35509;
      8'd109: seed = 16'd35347;
      8'd110: seed = 16'd35187;
      8'd111: seed = 16'd35030;
      8'd112: seed = 16'd34875;
      8'd113: seed = 16'd34721;
      8'd114: seed = 16'd34570;
      8'd115: seed = 16'd34421;
      8'd116: seed = 16'd34273;
      8'd117: seed = 16'd34128;
      8'd118: seed = 16'd33984;
      8'd119: seed = 16'd33842;
      8'd120: seed = 16'd33702;
      8'd121: seed = 16'd33564;
      8'd122: seed = 16'd33427;
      8'd123: seed = 16'd33292;
      8'd124: seed = 16'd33158;
      8'd125: seed = 16'd33027;
      8'd126: seed = 16'd32896;
      8'd127: seed = 16'd32768;
      8'd128: seed = 16'd32640;
      default: seed = 16'd32640;
    endcase
  end

  // Each product is split on the low and high byte of the seed and summed
  // in the following stage, because a whole multiply does not fit the period.
  always_comb begin
    seed_product = {seed_high_3, 8'd0} + 33'(seed_low_3) + 33'd16383;
    newton_product = {newton_high_5, 8'd0} + 34'(newton_low_5);
    difference = NEWTON_BIAS - 35'(newton_product);
    refine_product = {refine_high_7, 8'd0} + 34'(refine_low_7);
  end

  // advance the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      out_valid <= valid_7;
    end
  end

  // gate each stage on its valid bit
  assign stage_load = {valid_7, valid_6, valid_5, valid_4, valid_3, valid_2, valid_1, in_valid};

  for (genvar stage = 0; stage < 8; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // stage 1, normalized input
  always_ff @(posedge stage_clk[0]) begin
    x_1 <= rounded;
    shift_1 <= shift;
    zero_1 <= in_power == 32'd0;
  end

  // stage 2, seed
  always_ff @(posedge stage_clk[1]) begin
    x_2 <= x_1;
    seed_2 <= seed;
    shift_2 <= shift_1;
    zero_2 <= zero_1;
  end

  // stage 3, partial products of x and the seed
  always_ff @(posedge stage_clk[2]) begin
    seed_low_3 <= x_2 * seed_2[7:0];
    seed_high_3 <= x_2 * seed_2[15:8];
    seed_3 <= seed_2;
    shift_3 <= shift_2;
    zero_3 <= zero_2;
  end

  // stage 4, u rounded up
  always_ff @(posedge stage_clk[3]) begin
    u_4 <= seed_product[30:14];
    seed_4 <= seed_3;
    shift_4 <= shift_3;
    zero_4 <= zero_3;
  end

  // stage 5, partial products of u and the seed
  always_ff @(posedge stage_clk[4]) begin
    newton_low_5 <= u_4 * seed_4[7:0];
    newton_high_5 <= u_4 * seed_4[15:8];
    seed_5 <= seed_4;
    shift_5 <= shift_4;
    zero_5 <= zero_4;
  end

  // stage 6, w clamped at zero
  always_ff @(posedge stage_clk[5]) begin
    w_6 <= difference[34] ? 18'd0 : difference[33:16];
    seed_6 <= seed_5;
    shift_6 <= shift_5;
    zero_6 <= zero_5;
  end

  // stage 7, partial products of w and the seed
  always_ff @(posedge stage_clk[6]) begin
    refine_low_7 <= w_6 * seed_6[7:0];
    refine_high_7 <= w_6 * seed_6[15:8];
    shift_7 <= shift_6;
    zero_7 <= zero_6;
  end

  // stage 8, refined root
  always_ff @(posedge stage_clk[7]) begin
    out_root <= refine_product[33:17];
    out_shift <= shift_7;
    out_zero <= zero_7;
  end

endmodule
