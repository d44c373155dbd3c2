module nopal_sram_1p_256x48 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic        read_enable;
  logic        read_pending;
  logic [47:0] macro_rdata;

  assign read_enable = ~we;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // capture row at the macro pins
  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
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
