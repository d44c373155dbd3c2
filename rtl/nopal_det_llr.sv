module nopal_det_llr #(
  parameter int METRIC_WIDTH = 12,
  parameter int GAMMA_WIDTH = 10
) (
  input  logic                           clk,
  input  logic                           data_clk,
  input  logic                           rst_n,
  input  logic                           valid,
  input  logic        [METRIC_WIDTH-1:0] alpha [4],
  input  logic        [METRIC_WIDTH-1:0] beta [4],
  input  logic signed [GAMMA_WIDTH-1:0]  gamma [4][2],
  input  logic        [7:0]              llr_scale,
  output logic                           llr_valid,
  output logic signed [15:0]             llr,
  output logic                           active
);

  localparam int SUM_WIDTH = METRIC_WIDTH + 1;
  localparam int RAW_WIDTH = METRIC_WIDTH + 2;

  logic [6:0] valid_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[5:0], valid};
    end
  end

  assign llr_valid = valid_stage[6];
  assign active = valid || (|valid_stage);

  // normalize to state 0; the differences are exact in 12 bits
  logic signed [METRIC_WIDTH-1:0] alpha_gamma [4][2];
  logic signed [METRIC_WIDTH-1:0] beta_norm [4];

  always_ff @(posedge data_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 2; b++) begin
        alpha_gamma[s][b] <= alpha[s] - alpha[0] + METRIC_WIDTH'(gamma[s][b]);
      end
      beta_norm[s] <= beta[s] - beta[0];
    end
  end

  // total of every branch
  logic signed [SUM_WIDTH-1:0] total [4][2];

  always_ff @(posedge data_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 2; b++) begin
        total[s][b] <= SUM_WIDTH'(alpha_gamma[s][b]) + SUM_WIDTH'(beta_norm[2 * b + (s >> 1)]);
      end
    end
  end

  // best branch for each bit value
  logic signed [SUM_WIDTH-1:0] pair_best [2][2];
  logic signed [SUM_WIDTH-1:0] best [2];

  always_ff @(posedge data_clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 2; p++) begin
        pair_best[b][p] <= (total[2 * p][b] > total[2 * p + 1][b]) ? total[2 * p][b] : total[2 * p + 1][b];
      end
    end
  end

  always_ff @(posedge data_clk) begin
    for (int b = 0; b < 2; b++) begin
      best[b] <= (pair_best[b][0] > pair_best[b][1]) ? pair_best[b][0] : pair_best[b][1];
    end
  end

  logic signed [RAW_WIDTH-1:0] raw;

  always_ff @(posedge data_clk) begin
    raw <= RAW_WIDTH'(best[0]) - RAW_WIDTH'(best[1]);
  end

  // scale by llr_scale / 64, split by scale nibble
  logic signed [RAW_WIDTH+4:0] scaled_high;
  logic signed [RAW_WIDTH+4:0] scaled_low;

  always_ff @(posedge data_clk) begin
    scaled_high <= raw * $signed({1'b0, llr_scale[7:4]});
    scaled_low  <= raw * $signed({1'b0, llr_scale[3:0]});
  end

  // |raw| stays below 4,608, so the scaled LLR needs no saturation
  logic signed [RAW_WIDTH+8:0] scaled;

  assign scaled = (($bits(scaled))'(scaled_high) <<< 4) + ($bits(scaled))'(scaled_low) + 32;

  always_ff @(posedge data_clk) begin
    llr <= scaled[21:6];
  end

endmodule
