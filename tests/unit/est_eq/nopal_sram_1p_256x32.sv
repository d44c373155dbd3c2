module nopal_sram_1p_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  sram_1p_model #(.WIDTH(32)) u_macro (
    .clk   (clk),
    .en    (en),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .wmask ({32{1'b1}}),
    .rdata (rdata)
  );

endmodule
