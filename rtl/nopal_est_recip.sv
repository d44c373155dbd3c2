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

  logic [31:0] value_1;
  logic [4:0]  shift_1;

  always_ff @(posedge clk) begin
    value_1 <= value;
    shift_1 <= zeros;
  end

  // normalize to 1.15
  logic [31:0] normal;
  logic [15:0] d_2;
  logic [4:0]  shift_2;

  assign normal = value_1 << shift_1;

  always_ff @(posedge clk) begin
    d_2 <= normal[31:16];
    shift_2 <= shift_1;
  end

  // seed from the six bits after the leading one, round(2^24 / interval centre)
  logic [8:0]  y0_lookup;
  logic [15:0] d_3;
  logic [8:0]  y0_3;
  logic [4:0]  shift_3;

  always_comb begin
    case (d_2[14:9])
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
    d_3 <= d_2;
    y0_3 <= y0_lookup;
    shift_3 <= shift_2;
  end

  // newton step y1 = y0 (2 - d y0)
  logic [24:0] t_4;
  logic [8:0]  y0_4;
  logic [4:0]  shift_4;

  always_ff @(posedge clk) begin
    t_4 <= d_3 * y0_3;
    y0_4 <= y0_3;
    shift_4 <= shift_3;
  end

  logic [25:0] error_full;
  logic [17:0] error_5;
  logic [8:0]  y0_5;
  logic [4:0]  shift_5;

  assign error_full = 26'(1 << 25) - {1'b0, t_4};

  always_ff @(posedge clk) begin
    error_5 <= error_full[25:8];
    y0_5 <= y0_4;
    shift_5 <= shift_4;
  end

  logic [26:0] y1_6;
  logic [4:0]  shift_6;

  always_ff @(posedge clk) begin
    y1_6 <= y0_5 * error_5;
    shift_6 <= shift_5;
  end

  // round to 16 bits
  logic [17:0] rounded;

  assign rounded = 18'((y1_6 + 27'd256) >> 9);

  always_ff @(posedge clk) begin
    if (rounded > 18'd65535) begin
      mantissa <= 16'hffff;
    end else begin
      mantissa <= rounded[15:0];
    end
    shift <= shift_6;
  end

endmodule
