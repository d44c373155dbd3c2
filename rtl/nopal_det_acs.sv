module nopal_det_acs #(
  parameter int METRIC_WIDTH = 12,
  parameter int GAMMA_WIDTH = 10
) (
  input  logic                          clk,
  input  logic                          clear,
  input  logic                          step,
  input  logic signed [GAMMA_WIDTH-1:0] gamma [4][2],
  input  logic signed [GAMMA_WIDTH-1:0] delta [4],
  output logic        [METRIC_WIDTH-1:0] metric [4]
);

  for (genvar i = 0; i < 4; i++) begin : g_state
    logic [METRIC_WIDTH-1:0] source0;
    logic [METRIC_WIDTH-1:0] source1;
    logic [METRIC_WIDTH-1:0] candidate0;
    logic [METRIC_WIDTH-1:0] candidate1;
    logic [METRIC_WIDTH-1:0] difference;

    assign source0 = metric[2 * (i & 1)];
    assign source1 = metric[2 * (i & 1) + 1];

    // modulo metrics: the sign of the wrapped difference picks the larger
    assign candidate0 = source0 + METRIC_WIDTH'(gamma[i][0]);
    assign candidate1 = source1 + METRIC_WIDTH'(gamma[i][1]);
    assign difference = source0 - source1 + METRIC_WIDTH'(delta[i]);

    always_ff @(posedge clk) begin
      if (clear) begin
        metric[i] <= '0;
      end else if (step) begin
        metric[i] <= difference[METRIC_WIDTH-1] ? candidate1 : candidate0;
      end
    end
  end

endmodule
