module nopal_sram_1p_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  sram_1p_model #(.WIDTH(64)) u_macro (
    .clk   (clk),
    .en    (en),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .wmask (wmask),
    .rdata (rdata)
  );

endmodule
