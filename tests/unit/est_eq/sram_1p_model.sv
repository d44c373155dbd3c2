module sram_1p_model #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             en,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  input  logic [WIDTH-1:0] wmask,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] memory [256];
  logic [WIDTH-1:0] macro_out;

  // macro output, then the capture row
  always_ff @(posedge clk) begin
    if (en && we) begin
      memory[addr] <= (memory[addr] & ~wmask) | (wdata & wmask);
    end
    if (en && !we) begin
      macro_out <= memory[addr];
    end else begin
      macro_out <= {WIDTH{1'bx}};
    end
    rdata <= macro_out;
  end

endmodule
