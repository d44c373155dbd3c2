module nopal_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  logic             iso_en_n,
  output logic [WIDTH-1:0] out
);

  assign out = in & {WIDTH{iso_en_n}};

endmodule
