module nopal_fft_delay #(
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic [31:0] d,
  output logic [31:0] q
);

  logic [31:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= d;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i - 1];
    end
  end

  assign q = line[DEPTH - 1];

endmodule
