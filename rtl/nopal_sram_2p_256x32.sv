module nopal_sram_2p_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wdata,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rdata
);

  logic        read_pending;
  logic [31:0] macro_rdata;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // the macro has no collision logic, so a read of the word being written returns undefined data
  // addresses that are still unknown before reset are let through
  always_ff @(posedge clk) begin
    if (wr_en && rd_en) begin
      assert ($isunknown({wr_addr, rd_addr}) || wr_addr != rd_addr)
      else $error("nopal_sram_2p_256x32: read and write of address %0d in one cycle", rd_addr);
    end
  end

  // capture row at the macro pins
  always_ff @(posedge clk) begin
    read_pending <= rd_en;
  end

  // the row is clocked only on a read's second cycle, so its D pins take the macro's outputs
  // without a hold multiplexer in the read path
  logic capture_clk;

  nopal_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_rdata;
  end

endmodule
