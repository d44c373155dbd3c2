module nopal_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  logic             iso_en_n,
  output logic [WIDTH-1:0] out
);

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    (* keep *)
    sg13g2_and2_1 u_and (
      .A (in[i]),
      .B (iso_en_n),
      .X (out[i])
    );
  end

endmodule
