module nopal_det_branch #(
  parameter int NUM_COMPONENTS = 1,
  parameter int PART_WIDTH = 8,
  parameter int GAMMA_WIDTH = 10
) (
  input  logic                          clk,
  input  logic                          even,
  input  logic                          backward,
  input  logic signed [PART_WIDTH-1:0]  q0_re,
  input  logic signed [PART_WIDTH-1:0]  q0_im,
  input  logic signed [PART_WIDTH-1:0]  q1_re,
  input  logic signed [PART_WIDTH-1:0]  q1_im,
  output logic signed [GAMMA_WIDTH-1:0] gamma [4][2],
  output logic signed [GAMMA_WIDTH-1:0] delta [4]
);

  // coefficients of a(m), a(m-1) and, on a transition, of a(m-1) again for rho1
  logic signed [GAMMA_WIDTH-1:0] x;
  logic signed [GAMMA_WIDTH-1:0] y;
  logic signed [GAMMA_WIDTH-1:0] w;

  assign x = even ? GAMMA_WIDTH'(q0_re) : GAMMA_WIDTH'(q0_im);
  assign y = even ? GAMMA_WIDTH'(q0_im) : GAMMA_WIDTH'(q0_re);

  if (NUM_COMPONENTS > 1) begin : g_rho1
    assign w = even ? GAMMA_WIDTH'(q1_im) : GAMMA_WIDTH'(q1_re);
  end else begin : g_rho0_only
    assign w = '0;
  end

  // metric of state s = (d(m-1), d(m-2)) and branch d(m) = b
  logic signed [GAMMA_WIDTH-1:0] table_value [4][2];

  for (genvar s = 0; s < 4; s++) begin : g_state
    for (genvar b = 0; b < 2; b++) begin : g_bit
      localparam bit NOW_MINUS = b == 1;
      localparam bit BEFORE_MINUS = (s >> 1) == 1;
      localparam bit TRANSITION = b != (s & 1);

      logic signed [GAMMA_WIDTH-1:0] now_term;
      logic signed [GAMMA_WIDTH-1:0] before_term;

      assign now_term = NOW_MINUS ? -x : x;
      assign before_term = TRANSITION ? (BEFORE_MINUS ? -y - w : y + w) : (BEFORE_MINUS ? -y : y);
      assign table_value[s][b] = now_term + before_term;
    end
  end

  // Route to the two candidates of each metric register, and their difference.
  // Backward metrics are held with the two state bits swapped, so that both
  // recursions read the same registers and the loop has no direction mux.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (backward) begin
        gamma[i][0] <= table_value[2 * (i & 1) + (i >> 1)][0];
        gamma[i][1] <= table_value[2 * (i & 1) + (i >> 1)][1];
        delta[i] <= (x <<< 1) + ((i >> 1) != (i & 1) ? w : -w);
      end else begin
        gamma[i][0] <= table_value[2 * (i & 1)][i >> 1];
        gamma[i][1] <= table_value[2 * (i & 1) + 1][i >> 1];
        delta[i] <= (i >> 1) != (i & 1) ? w : -w;
      end
    end
  end

endmodule
