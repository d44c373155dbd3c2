module nopal_est_recip (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [15:0] mantissa,
  output logic [4:0]  shift
);

  // leading zeros
  logic [4:0] zeros;

  always_comb begin
    zeros = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        zeros = 5'(31 - i);
      end
    end
  end

  // normalize to 1.15; d is zero only for a zero value
  logic [31:0] normal;
  logic [15:0] d_1;
  logic [4:0]  shift_1;

  assign normal = value << zeros;

  always_ff @(posedge clk) begin
    d_1 <= normal[31:16];
    shift_1 <= zeros;
  end

  // seed from the six bits after the leading one, round(2^24 / interval centre)
  logic [8:0]  y0_lookup;
  logic [15:0] d_2;
  logic [8:0]  y0_2;
  logic [4:0]  shift_2;

  always_comb begin
    case (d_1[14:9])
      6'd0: y0_lookup = 9'd508;
      6'd1: y0_lookup = 9'd500;
      6'd2: y0_lookup = 9'd493;
      6'd3: y0_lookup = 9'd485;
      6'd4: y0_lookup = 9'd478;
      6'd5: y0_lookup = 9'd471;
      6'd6: y0_lookup = 9'd465;
      6'd7: y0_lookup = 9'd458;
      6'd8: y0_lookup = 9'd452;
      6'd9: y0_lookup = 9'd446;
      6'd10: y0_lookup = 9'd440;
      6'd11: y0_lookup = 9'd434;
      6'd12: y0_lookup = 9'd428;
      6'd13: y0_lookup = 9'd423;
      6'd14: y0_lookup = 9'd417;
      6'd15: y0_lookup = 9'd412;
      6'd16: y0_lookup = 9'd407;
      6'd17: y0_lookup = 9'd402;
      6'd18: y0_lookup = 9'd397;
      6'd19: y0_lookup = 9'd392;
      6'd20: y0_lookup = 9'd388;
      6'd21: y0_lookup = 9'd383;
      6'd22: y0_lookup = 9'd379;
      6'd23: y0_lookup = 9'd374;
      6'd24: y0_lookup = 9'd370;
      6'd25: y0_lookup = 9'd366;
      6'd26: y0_lookup = 9'd362;
      6'd27: y0_lookup = 9'd358;
      6'd28: y0_lookup = 9'd354;
      6'd29: y0_lookup = 9'd350;
      6'd30: y0_lookup = 9'd347;
      6'd31: y0_lookup = 9'd343;
      6'd32: y0_lookup = 9'd340;
      6'd33: y0_lookup = 9'd336;
      6'd34: y0_lookup = 9'd333;
      6'd35: y0_lookup = 9'd329;
      6'd36: y0_lookup = 9'd326;
      6'd37: y0_lookup = 9'd323;
      6'd38: y0_lookup = 9'd320;
      6'd39: y0_lookup = 9'd317;
      6'd40: y0_lookup = 9'd314;
      6'd41: y0_lookup = 9'd311;
      6'd42: y0_lookup = 9'd308;
      6'd43: y0_lookup = 9'd305;
      6'd44: y0_lookup = 9'd302;
      6'd45: y0_lookup = 9'd299;
      6'd46: y0_lookup = 9'd297;
      6'd47: y0_lookup = 9'd294;
      6'd48: y0_lookup = 9'd291;
      6'd49: y0_lookup = 9'd289;
      6'd50: y0_lookup = 9'd286;
      6'd51: y0_lookup = 9'd284;
      6'd52: y0_lookup = 9'd281;
      6'd53: y0_lookup = 9'd279;
      6'd54: y0_lookup = 9'd277;
      6'd55: y0_lookup = 9'd274;
      6'd56: y0_lookup = 9'd272;
      6'd57: y0_lookup = 9'd270;
      6'd58: y0_lookup = 9'd267;
      6'd59: y0_lookup = 9'd265;
      6'd60: y0_lookup = 9'd263;
      6'd61: y0_lookup = 9'd261;
      6'd62: y0_lookup = 9'd259;
      6'd63: y0_lookup = 9'd257;
      default: y0_lookup = 9'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    d_2 <= d_1;
    y0_2 <= y0_lookup;
    shift_2 <= shift_1;
  end

  // newton step y1 = y0 ((2^25 - d y0) >> 8) = y0 (2^16 + e)
  // d y0 lies within 2^18 of 2^24, so e = (2^24 - d y0) >> 8 is the complement of
  // bits 18:8 of d y0 - 1
  logic [18:0]        t_low;
  logic signed [10:0] q_3;
  logic [8:0]         y0_3;
  logic               zero_3;
  logic [4:0]         shift_3;

  assign t_low = 19'(d_2 * y0_2) - 19'd1;

  always_ff @(posedge clk) begin
    q_3 <= t_low[18:8];
    y0_3 <= y0_2;
    zero_3 <= !d_2[15];
    shift_3 <= shift_2;
  end

  // y1 = y0 2^16 + y0 e; r = (y1 + 256) / 2^9 lies in 32768..65535 for every d but zero,
  // so bit 15 is always set, and a zero value gives 65535
  logic signed [9:0]  y0_signed;
  logic signed [10:0] error;
  logic signed [19:0] y0_error;
  logic signed [25:0] y1;
  logic [14:0]        r_4;
  logic [4:0]         shift_4;

  assign y0_signed = $signed({1'b0, y0_3});
  assign error = ~q_3;
  assign y0_error = y0_signed * error;
  assign y1 = $signed({1'b0, y0_3, 16'd0}) + 26'(y0_error) + 26'sd256;

  always_ff @(posedge clk) begin
    r_4 <= zero_3 ? 15'h7fff : y1[23:9];
    shift_4 <= shift_3;
  end

  // wait for the seventh cycle
  logic [14:0] r_5;
  logic [14:0] r_6;
  logic [14:0] r_7;
  logic [4:0]  shift_5;
  logic [4:0]  shift_6;

  always_ff @(posedge clk) begin
    r_5 <= r_4;
    r_6 <= r_5;
    r_7 <= r_6;
    shift_5 <= shift_4;
    shift_6 <= shift_5;
    shift <= shift_6;
  end

  assign mantissa = {1'b1, r_7};

endmodule
