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
    logic                    pick1;
    logic [METRIC_WIDTH-1:0] chosen;

    assign source0 = metric[2 * (i & 1)];
    assign source1 = metric[2 * (i & 1) + 1];

    // modulo metrics: the sign of the wrapped difference picks the larger
    assign candidate0 = source0 + METRIC_WIDTH'(gamma[i][0]);
    assign candidate1 = source1 + METRIC_WIDTH'(gamma[i][1]);
    assign difference = source0 - source1 + METRIC_WIDTH'(delta[i]);

    // both candidates are summed beside the compare and picked by an and-or select, because a
    // multiplexer ahead of one shared adder puts the compare and an add in series in this loop
    assign pick1 = difference[METRIC_WIDTH-1];
    assign chosen = ({METRIC_WIDTH{pick1}} & candidate1) | ({METRIC_WIDTH{~pick1}} & candidate0);

    always_ff @(posedge clk) begin
      if (clear) begin
        metric[i] <= '0;
      end else if (step) begin
        metric[i] <= chosen;
      end
    end
  end

endmodule
