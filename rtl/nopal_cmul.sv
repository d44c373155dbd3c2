module nopal_cmul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int OUT_WIDTH = 16,
  parameter int SHIFT = 15,
  parameter bit A_SUM_AHEAD = 1'b0,
  parameter bit FOUR_PRODUCTS = 1'b0
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH-1:0]   b_im,
  output logic signed [OUT_WIDTH-1:0] p_re,
  output logic signed [OUT_WIDTH-1:0] p_im
);

  // three products in the Gauss form, exact, so re and im are the sums of the four-product form:
  //   k1 = (a_re + a_im) b_re, k2 = a_re (b_im - b_re), k3 = a_im (b_re + b_im)
  //   re = k1 - k3, im = k1 + k2
  // Each pre-add widens its operands by one bit. The two on b are made ahead of the input
  // registers, where the twiddle tables and the SRAMs leave time. The one on a is made ahead of
  // them too where a comes from a register (A_SUM_AHEAD), so that k1 holds only its product.
  // Each product is whole in its register stage: it has as many radix-4 rows as the two half
  // products that each partial sum of the four-product form added. Split at one bit position, k1
  // would feed two partial sums and be built with its own carry-propagate adder, which cost more
  // area than the fourth product it saves.
  // The engine's multipliers take their a from the butterflies late in the cycle, which leaves no
  // time for the a pre-add ahead of the registers, and after them it leaves the product stage
  // almost no slack at 6.667 ns. They use the four-product form (FOUR_PRODUCTS) instead, at the
  // cost of a fourth product.
  localparam int K1_WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int K2_WIDTH = A_WIDTH + B_WIDTH;
  localparam int K3_WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int SUM_WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int KEEP_WIDTH = SUM_WIDTH - SHIFT;

  initial begin
    assert (SHIFT >= 1 && SHIFT < A_WIDTH + B_WIDTH);
  end

  // re + 2^(SHIFT-1) and im + 2^(SHIFT-1) lie within +-2^(A+B-1) + 2^(A+B-2), so SUM_WIDTH holds them
  // and the sums taken modulo 2^SUM_WIDTH are exact
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1) <<< (SHIFT - 1);

  logic signed [SUM_WIDTH-1:0] re_sum;
  logic signed [SUM_WIDTH-1:0] im_sum;

  // input registers
  logic signed [A_WIDTH-1:0] a_re_q;
  logic signed [A_WIDTH-1:0] a_im_q;
  logic signed [B_WIDTH-1:0] b_re_q;

  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
  end

  if (FOUR_PRODUCTS) begin : g_four
    logic signed [B_WIDTH-1:0] b_im_q;

    always_ff @(posedge clk) begin
      b_im_q <= b_im;
    end

    // products, one each
    logic signed [PRODUCT_WIDTH-1:0] re_re;
    logic signed [PRODUCT_WIDTH-1:0] im_im;
    logic signed [PRODUCT_WIDTH-1:0] re_im;
    logic signed [PRODUCT_WIDTH-1:0] im_re;

    always_ff @(posedge clk) begin
      re_re <= PRODUCT_WIDTH'(a_re_q * b_re_q);
      im_im <= PRODUCT_WIDTH'(a_im_q * b_im_q);
      re_im <= PRODUCT_WIDTH'(a_re_q * b_im_q);
      im_re <= PRODUCT_WIDTH'(a_im_q * b_re_q);
    end

    // combine and round half up
    assign re_sum = SUM_WIDTH'(re_re) - SUM_WIDTH'(im_im) + HALF;
    assign im_sum = SUM_WIDTH'(re_im) + SUM_WIDTH'(im_re) + HALF;
  end else begin : g_three
    // b as b_im - b_re and b_re + b_im
    logic signed [B_WIDTH:0] b_diff_q;
    logic signed [B_WIDTH:0] b_sum_q;

    always_ff @(posedge clk) begin
      b_diff_q <= (B_WIDTH + 1)'(b_im) - (B_WIDTH + 1)'(b_re);
      b_sum_q <= (B_WIDTH + 1)'(b_re) + (B_WIDTH + 1)'(b_im);
    end

    logic signed [A_WIDTH:0] a_sum;

    if (A_SUM_AHEAD) begin : g_sum_ahead
      always_ff @(posedge clk) begin
        a_sum <= (A_WIDTH + 1)'(a_re) + (A_WIDTH + 1)'(a_im);
      end
    end else begin : g_sum_after
      assign a_sum = (A_WIDTH + 1)'(a_re_q) + (A_WIDTH + 1)'(a_im_q);
    end

    // products, one each
    // |k1| <= 2^(A+B-1) at a_re = a_im = -2^(A-1), b_re = -2^(B-1); |k3| likewise at b_re = b_im = -2^(B-1);
    // |k2| < 2^(A+B-1), as |b_im - b_re| < 2^B
    logic signed [K1_WIDTH-1:0] k1;
    logic signed [K2_WIDTH-1:0] k2;
    logic signed [K3_WIDTH-1:0] k3;

    always_ff @(posedge clk) begin
      k1 <= K1_WIDTH'(a_sum * b_re_q);
      k2 <= K2_WIDTH'(a_re_q * b_diff_q);
      k3 <= K3_WIDTH'(a_im_q * b_sum_q);
    end

    // combine and round half up
    assign re_sum = SUM_WIDTH'(k1) - SUM_WIDTH'(k3) + HALF;
    assign im_sum = SUM_WIDTH'(k1) + SUM_WIDTH'(k2) + HALF;
  end

  logic signed [KEEP_WIDTH-1:0] re_kept;
  logic signed [KEEP_WIDTH-1:0] im_kept;

  assign re_kept = re_sum[SUM_WIDTH-1:SHIFT];
  assign im_kept = im_sum[SUM_WIDTH-1:SHIFT];

  // saturate and register
  logic signed [OUT_WIDTH-1:0] re_clipped;
  logic signed [OUT_WIDTH-1:0] im_clipped;

  if (KEEP_WIDTH > OUT_WIDTH) begin : g_clip
    localparam logic signed [KEEP_WIDTH-1:0] TOP = (KEEP_WIDTH'(1) <<< (OUT_WIDTH - 1)) - 1;
    localparam logic signed [KEEP_WIDTH-1:0] BOTTOM = -TOP - 1;

    always_comb begin
      if (re_kept > TOP) begin
        re_clipped = OUT_WIDTH'(TOP);
      end else if (re_kept < BOTTOM) begin
        re_clipped = OUT_WIDTH'(BOTTOM);
      end else begin
        re_clipped = OUT_WIDTH'(re_kept);
      end
    end

    always_comb begin
      if (im_kept > TOP) begin
        im_clipped = OUT_WIDTH'(TOP);
      end else if (im_kept < BOTTOM) begin
        im_clipped = OUT_WIDTH'(BOTTOM);
      end else begin
        im_clipped = OUT_WIDTH'(im_kept);
      end
    end
  end else begin : g_extend
    assign re_clipped = OUT_WIDTH'(re_kept);
    assign im_clipped = OUT_WIDTH'(im_kept);
  end

  always_ff @(posedge clk) begin
    p_re <= re_clipped;
    p_im <= im_clipped;
  end

endmodule
