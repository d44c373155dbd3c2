module nopal_sync #(
  parameter int WIDTH = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg *) logic [WIDTH-1:0] meta;
  (* async_reg *) logic [WIDTH-1:0] stable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= {WIDTH{RESET_VALUE}};
      stable <= {WIDTH{RESET_VALUE}};
    end else begin
      meta <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
