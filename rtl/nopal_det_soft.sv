module nopal_det_soft #(
  parameter int NUM_COMPONENTS = 1
) (
  input  logic               clk,
  input  logic               data_clk,
  input  logic               rst_n,
  input  logic               pass_start,
  input  logic               llr_valid,
  input  logic signed [15:0] llr,
  output logic               write_en,
  output logic [6:0]         write_addr,
  output logic [31:0]        write_data,
  output logic               write_last,
  output logic               active
);

  localparam int KEPT = NUM_COMPONENTS;

  // table index: |LLR| clipped to 127, in 1/8 nat
  logic       index_valid;
  logic       index_negative;
  logic [5:0] index;
  logic [7:0] negated;

  assign negated = -llr[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= llr_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    index_negative <= llr[15];
    if (!llr[15]) begin
      index <= (llr > 16'sd127) ? 6'd63 : llr[6:1];
    end else begin
      index <= (llr < -16'sd127) ? 6'd63 : negated[6:1];
    end
  end

  // 127/sqrt(2) tanh(L/2), the part of rho0 that one bit sets
  logic [6:0] rho0_magnitude;

  always_comb begin
    case (index)
      6'd0: rho0_magnitude = 7'd0;
      6'd1: rho0_magnitude = 7'd6;
      6'd2: rho0_magnitude = 7'd11;
      6'd3: rho0_magnitude = 7'd17;
      6'd4: rho0_magnitude = 7'd22;
      6'd5: rho0_magnitude = 7'd27;
      6'd6: rho0_magnitude = 7'd32;
      6'd7: rho0_magnitude = 7'd37;
      6'd8: rho0_magnitude = 7'd41;
      6'd9: rho0_magnitude = 7'd46;
      6'd10: rho0_magnitude = 7'd50;
      6'd11: rho0_magnitude = 7'd54;
      6'd12: rho0_magnitude = 7'd57;
      6'd13: rho0_magnitude = 7'd60;
      6'd14: rho0_magnitude = 7'd63;
      6'd15: rho0_magnitude = 7'd66;
      6'd16: rho0_magnitude = 7'd68;
      6'd17: rho0_magnitude = 7'd71;
      6'd18: rho0_magnitude = 7'd73;
      6'd19: rho0_magnitude = 7'd75;
      6'd20: rho0_magnitude = 7'd76;
      6'd21: rho0_magnitude = 7'd78;
      6'd22: rho0_magnitude = 7'd79;
      6'd23: rho0_magnitude = 7'd80;
      6'd24: rho0_magnitude = 7'd81;
      6'd25: rho0_magnitude = 7'd82;
      6'd26: rho0_magnitude = 7'd83;
      6'd27: rho0_magnitude = 7'd84;
      6'd28, 6'd29: rho0_magnitude = 7'd85;
      6'd30, 6'd31: rho0_magnitude = 7'd86;
      6'd32, 6'd33, 6'd34: rho0_magnitude = 7'd87;
      6'd35, 6'd36, 6'd37, 6'd38, 6'd39: rho0_magnitude = 7'd88;
      6'd40, 6'd41, 6'd42, 6'd43, 6'd44, 6'd45, 6'd46, 6'd47, 6'd48, 6'd49, 6'd50, 6'd51: rho0_magnitude = 7'd89;
      default: rho0_magnitude = 7'd90;
    endcase
  end

  logic signed [7:0] live_part;

  assign live_part = index_negative ? -$signed({1'b0, rho0_magnitude}) : $signed({1'b0, rho0_magnitude});

  // The means arrive for m = 127 down to 0. Word w needs bits w down to
  // w - KEPT, so the first KEPT means are kept and fed again after bit 0,
  // and each word is written once its oldest bit has arrived.
  logic       [7:0] events;
  logic             replay;
  logic             event_valid;
  logic signed [7:0] new_part;
  logic signed [7:0] part [3];
  logic signed [7:0] kept_part [KEPT];
  logic             word_ready;
  logic       [6:0] word;
  logic             word_last;

  assign replay = events >= 8'd128 && events < 8'(128 + KEPT);
  assign event_valid = index_valid || replay;
  assign new_part = replay ? kept_part[events[0] && KEPT > 1] : live_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      word_ready <= 1'b0;
    end else begin
      if (pass_start) begin
        events <= '0;
      end else if (event_valid) begin
        events <= events + 8'd1;
      end
      word_ready <= event_valid && events >= 8'(KEPT);
    end
  end

  always_ff @(posedge data_clk) begin
    if (event_valid) begin
      part[0] <= new_part;
      part[1] <= part[0];
      part[2] <= part[1];
      word <= 7'(KEPT - 1) - events[6:0];
      word_last <= events == 8'(127 + KEPT);
    end
    for (int i = 0; i < KEPT; i++) begin
      if (index_valid && events == 8'(i)) begin
        kept_part[i] <= live_part;
      end
    end
  end

  if (NUM_COMPONENTS == 1) begin : g_rho0
    // word w holds bit w and bit w-1; the even bit is the real part
    assign write_en = word_ready;
    assign write_addr = word;
    assign write_last = word_ready && word_last;
    assign write_data[7:0] = word[0] ? part[0] : part[1];
    assign write_data[15:8] = word[0] ? part[1] : part[0];
    assign write_data[31:16] = '0;
    assign active = event_valid;
  end else begin : g_rho1
    // 127 tanh(L/2), the mean of one bit
    logic [6:0] bit_magnitude;

    always_comb begin
      case (index)
        6'd0: bit_magnitude = 7'd0;
        6'd1: bit_magnitude = 7'd8;
        6'd2: bit_magnitude = 7'd16;
        6'd3: bit_magnitude = 7'd24;
        6'd4: bit_magnitude = 7'd31;
        6'd5: bit_magnitude = 7'd38;
        6'd6: bit_magnitude = 7'd46;
        6'd7: bit_magnitude = 7'd52;
        6'd8: bit_magnitude = 7'd59;
        6'd9: bit_magnitude = 7'd65;
        6'd10: bit_magnitude = 7'd70;
        6'd11: bit_magnitude = 7'd76;
        6'd12: bit_magnitude = 7'd81;
        6'd13: bit_magnitude = 7'd85;
        6'd14: bit_magnitude = 7'd89;
        6'd15: bit_magnitude = 7'd93;
        6'd16: bit_magnitude = 7'd97;
        6'd17: bit_magnitude = 7'd100;
        6'd18: bit_magnitude = 7'd103;
        6'd19: bit_magnitude = 7'd105;
        6'd20: bit_magnitude = 7'd108;
        6'd21: bit_magnitude = 7'd110;
        6'd22: bit_magnitude = 7'd112;
        6'd23: bit_magnitude = 7'd113;
        6'd24: bit_magnitude = 7'd115;
        6'd25: bit_magnitude = 7'd116;
        6'd26: bit_magnitude = 7'd118;
        6'd27: bit_magnitude = 7'd119;
        6'd28, 6'd29: bit_magnitude = 7'd120;
        6'd30: bit_magnitude = 7'd121;
        6'd31, 6'd32: bit_magnitude = 7'd122;
        6'd33, 6'd34: bit_magnitude = 7'd123;
        6'd35, 6'd36: bit_magnitude = 7'd124;
        6'd37, 6'd38, 6'd39, 6'd40, 6'd41: bit_magnitude = 7'd125;
        6'd42, 6'd43, 6'd44, 6'd45, 6'd46, 6'd47, 6'd48, 6'd49: bit_magnitude = 7'd126;
        default: bit_magnitude = 7'd127;
      endcase
    end

    logic signed [7:0] live_mean;
    logic signed [7:0] new_mean;
    logic signed [7:0] mean [3];
    logic signed [7:0] kept_mean [KEPT];

    assign live_mean = index_negative ? -$signed({1'b0, bit_magnitude}) : $signed({1'b0, bit_magnitude});
    assign new_mean = replay ? kept_mean[events[0]] : live_mean;

    always_ff @(posedge data_clk) begin
      if (event_valid) begin
        mean[0] <= new_mean;
        mean[1] <= mean[0];
        mean[2] <= mean[1];
      end
      for (int i = 0; i < KEPT; i++) begin
        if (index_valid && events == 8'(i)) begin
          kept_mean[i] <= live_mean;
        end
      end
    end

    // mean of |alpha(w)| a(w-1): u(w-1) g / 2^7 with g = (16384 - u(w) u(w-2)) >> 8
    logic [2:0]         gate_valid;
    logic signed [15:0] outer;
    logic        [6:0]  gate;
    logic signed [7:0]  middle [2];
    logic signed [7:0]  rho1_part;
    logic signed [7:0]  bit_word [3];
    logic signed [7:0]  bit_before [3];
    logic        [6:0]  word_delay [3];
    logic               last_delay [3];
    logic        [15:0] complement;
    logic signed [15:0] gated;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_valid <= '0;
      end else begin
        gate_valid <= {gate_valid[1:0], word_ready};
      end
    end

    assign complement = 16'd16384 - outer;
    assign gated = 16'(middle[1]) * $signed({1'b0, gate}) + 16'sd64;

    always_ff @(posedge data_clk) begin
      outer <= mean[2] * mean[0];
      middle[0] <= mean[1];
      gate <= complement[14:8];
      middle[1] <= middle[0];
      rho1_part <= gated[14:7];
      bit_word[0] <= part[2];
      bit_before[0] <= part[1];
      word_delay[0] <= word;
      last_delay[0] <= word_last;
      for (int i = 1; i < 3; i++) begin
        bit_word[i] <= bit_word[i-1];
        bit_before[i] <= bit_before[i-1];
        word_delay[i] <= word_delay[i-1];
        last_delay[i] <= last_delay[i-1];
      end
    end

    // word w holds bits w and w-1 for rho0, and rho1 on the imaginary axis for even w
    assign write_en = gate_valid[2];
    assign write_addr = word_delay[2];
    assign write_last = gate_valid[2] && last_delay[2];
    assign write_data[7:0] = word_delay[2][0] ? bit_before[2] : bit_word[2];
    assign write_data[15:8] = word_delay[2][0] ? bit_word[2] : bit_before[2];
    assign write_data[23:16] = word_delay[2][0] ? rho1_part : 8'sd0;
    assign write_data[31:24] = word_delay[2][0] ? 8'sd0 : rho1_part;
    assign active = event_valid || word_ready || (|gate_valid[1:0]);
  end

endmodule
