module nopal_cmul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int OUT_WIDTH = 16,
  parameter int SHIFT = 15
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH-1:0]   b_im,
  output logic signed [OUT_WIDTH-1:0] p_re,
  output logic signed [OUT_WIDTH-1:0] p_im
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int PART_WIDTH = A_WIDTH + HIGH_WIDTH + 1;
  localparam int SUM_WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int KEEP_WIDTH = SUM_WIDTH - SHIFT;

  initial begin
    assert (SHIFT >= 1 && SHIFT < A_WIDTH + B_WIDTH);
    assert (B_WIDTH >= 2);
  end

  // input registers
  logic signed [A_WIDTH-1:0] a_re_q;
  logic signed [A_WIDTH-1:0] a_im_q;
  logic signed [B_WIDTH-1:0] b_re_q;
  logic signed [B_WIDTH-1:0] b_im_q;

  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    b_im_q <= b_im;
  end

  // b split into a signed high half and an unsigned low half
  logic signed [HIGH_WIDTH-1:0] b_re_high;
  logic signed [HIGH_WIDTH-1:0] b_im_high;
  logic signed [LOW_WIDTH:0]    b_re_low;
  logic signed [LOW_WIDTH:0]    b_im_low;

  assign b_re_high = b_re_q[B_WIDTH-1:LOW_WIDTH];
  assign b_im_high = b_im_q[B_WIDTH-1:LOW_WIDTH];
  assign b_re_low = {1'b0, b_re_q[LOW_WIDTH-1:0]};
  assign b_im_low = {1'b0, b_im_q[LOW_WIDTH-1:0]};

  // partial products, one half of b each
  logic signed [PART_WIDTH-1:0] re_high;
  logic signed [PART_WIDTH-1:0] re_low;
  logic signed [PART_WIDTH-1:0] im_high;
  logic signed [PART_WIDTH-1:0] im_low;

  always_ff @(posedge clk) begin
    re_high <= PART_WIDTH'(a_re_q * b_re_high) - PART_WIDTH'(a_im_q * b_im_high);
    re_low  <= PART_WIDTH'(a_re_q * b_re_low) - PART_WIDTH'(a_im_q * b_im_low);
    im_high <= PART_WIDTH'(a_re_q * b_im_high) + PART_WIDTH'(a_im_q * b_re_high);
    im_low  <= PART_WIDTH'(a_re_q * b_im_low) + PART_WIDTH'(a_im_q * b_re_low);
  end

  // recombine and round half up
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1) <<< (SHIFT - 1);

  logic signed [SUM_WIDTH-1:0] re_sum;
  logic signed [SUM_WIDTH-1:0] im_sum;
  logic signed [KEEP_WIDTH-1:0] re_kept;
  logic signed [KEEP_WIDTH-1:0] im_kept;

  assign re_sum = (SUM_WIDTH'(re_high) <<< LOW_WIDTH) + SUM_WIDTH'(re_low) + HALF;
  assign im_sum = (SUM_WIDTH'(im_high) <<< LOW_WIDTH) + SUM_WIDTH'(im_low) + HALF;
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
