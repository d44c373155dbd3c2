module nopal_sram_1p_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] memory [256];
  logic [31:0] macro_out;

  always_ff @(posedge clk) begin
    if (en && we) begin
      memory[addr] <= wdata;
    end
    if (en && !we) begin
      macro_out <= memory[addr];
    end
    rdata <= macro_out;
  end

endmodule
