module nopal_ic #(
  parameter int NUM_COMPONENTS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ch_valid_next,
  input  logic        ch_valid,
  input  logic        ch_first,
  input  logic [55:0] ch_data,
  input  logic        smspec_wr_en,
  input  logic [7:0]  smspec_wr_addr,
  input  logic [63:0] smspec_wr_data,
  output logic        if_valid,
  output logic [55:0] if_data
);

  import nopal_pkg::*;

  localparam int PRODUCT_WIDTH = (NUM_COMPONENTS > 1) ? 17 : BUS_WIDTH;

  // bins arrive as f', f'+128 for f' = 0..127
  logic [7:0] bin_count;
  logic [7:0] bin;

  assign bin = ch_first ? 8'd0 : bin_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= '0;
    end else if (ch_valid) begin
      bin_count <= bin + 8'd1;
    end
  end

  // smspec is read once for each bin of the pair
  logic [63:0] smspec_rdata;

  nopal_sram_1p_256x64 u_smspec (
    .clk         (clk),
    .test_enable (scan_en),
    .en          (smspec_wr_en || ch_valid),
    .we          (smspec_wr_en),
    .addr        (smspec_wr_en ? smspec_wr_addr : {1'b0, bitrev7(bin[7:1])}),
    .wdata       (smspec_wr_data),
    .wmask       ({64{1'b1}}),
    .rdata       (smspec_rdata)
  );

  // the checks wait for rst_n low at a clock edge, because rst_n comes from flops
  // that a simulation may start at 1, and these reset only at the first edge
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(smspec_wr_en && ch_valid));
    end
  end

  // channel words wait for the read, then the multiplier
  logic [55:0] channel_delay [2];
  logic [4:0]  step_valid;
  logic [4:0]  step_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= '0;
      step_upper <= '0;
    end else begin
      step_valid <= {step_valid[3:0], ch_valid};
      step_upper <= {step_upper[3:0], bin[0]};
    end
  end

  // The delay line and the multiplier run from the edge that takes a channel word until the
  // product is in its output register. The gateway's ch_valid opens the gate a cycle ahead.
  logic cancel_clock_on;
  logic cancel_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_clock_on <= 1'b0;
    end else begin
      cancel_clock_on <= ch_valid_next || ch_valid || (|step_valid[2:0]);
    end
  end

  nopal_clock_gate u_cancel_gate (
    .clk         (clk),
    .enable      (cancel_clock_on),
    .test_enable (scan_en),
    .gclk        (cancel_clk)
  );

  always_ff @(posedge cancel_clk) begin
    channel_delay[0] <= ch_data;
    channel_delay[1] <= channel_delay[0];
  end

  logic signed [PRODUCT_WIDTH-1:0] product_re [NUM_COMPONENTS];
  logic signed [PRODUCT_WIDTH-1:0] product_im [NUM_COMPONENTS];

  for (genvar k = 0; k < NUM_COMPONENTS; k++) begin : g_component
    nopal_cmul #(
      .A_WIDTH     (BUS_WIDTH),
      .B_WIDTH     (BUS_WIDTH),
      .OUT_WIDTH   (PRODUCT_WIDTH),
      .SHIFT       (12),
      .A_SUM_AHEAD (1'b1)
    ) u_cmul (
      .clk  (cancel_clk),
      .a_re (channel_delay[1][28*k +: 14]),
      .a_im (channel_delay[1][28*k+14 +: 14]),
      .b_re (smspec_rdata[32*k +: 14]),
      .b_im (smspec_rdata[32*k+16 +: 14]),
      .p_re (product_re[k]),
      .p_im (product_im[k])
    );
  end

  // sum of the components, saturated to the bus
  logic [27:0] interference;

  if (NUM_COMPONENTS > 1) begin : g_sum
    localparam logic signed [17:0] TOP = 18'sd8191;
    localparam logic signed [17:0] BOTTOM = -18'sd8192;

    logic signed [17:0] sum_re;
    logic signed [17:0] sum_im;

    assign sum_re = 18'(product_re[0]) + 18'(product_re[1]);
    assign sum_im = 18'(product_im[0]) + 18'(product_im[1]);
    assign interference[13:0] = (sum_re > TOP) ? 14'(TOP) : (sum_re < BOTTOM) ? 14'(BOTTOM) : 14'(sum_re);
    assign interference[27:14] = (sum_im > TOP) ? 14'(TOP) : (sum_im < BOTTOM) ? 14'(BOTTOM) : 14'(sum_im);
  end else begin : g_single
    assign interference = {product_im[0], product_re[0]};
  end

  // the pair's lower bin fills the low half, the upper bin completes the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if_valid <= 1'b0;
      if_data <= '0;
    end else begin
      if_valid <= step_valid[4] && step_upper[4];
      if (step_valid[4] && !step_upper[4]) begin
        if_data[27:0] <= interference;
      end
      if (step_valid[4] && step_upper[4]) begin
        if_data[55:28] <= interference;
      end
    end
  end

endmodule
