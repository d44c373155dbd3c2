module nopal_det_front #(
  parameter int PART_WIDTH = 8,
  parameter int SHIFT = 1,
  parameter bit ROOT2 = 1'b0,
  parameter int EXTRA_STAGES = 0
) (
  input  logic                         clk,
  input  logic                         use_soft_mean,
  input  logic        [15:0]           mu,
  input  logic signed [7:0]            soft_mean_re,
  input  logic signed [7:0]            soft_mean_im,
  input  logic signed [13:0]           a_re,
  input  logic signed [13:0]           a_im,
  output logic signed [PART_WIDTH-1:0] q_re,
  output logic signed [PART_WIDTH-1:0] q_im
);

  // mu times soft mean in radix-4 digits; 3 mu is formed once because mu is held for the pass
  logic [17:0] mu_triple;

  always_ff @(posedge clk) begin
    mu_triple <= {2'b00, mu} + {1'b0, mu, 1'b0};
  end

  function automatic logic [17:0] digit_product(input logic [1:0] digit);
    case (digit)
      2'd0: digit_product = '0;
      2'd1: digit_product = {2'b00, mu};
      2'd2: digit_product = {1'b0, mu, 1'b0};
      default: digit_product = mu_triple;
    endcase
  endfunction

  // the top digit is signed; a negative one is kept inverted and its +1 added later
  function automatic logic [18:0] top_product(input logic [1:0] digit);
    case (digit)
      2'd0: top_product = '0;
      2'd1: top_product = {3'b000, mu};
      2'd2: top_product = ~{2'b00, mu, 1'b0};
      default: top_product = ~{3'b000, mu};
    endcase
  endfunction

  logic [17:0] re_digit [3];
  logic [17:0] im_digit [3];
  logic [18:0] re_top;
  logic [18:0] im_top;
  logic        re_negative;
  logic        im_negative;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      re_digit[i] <= digit_product(soft_mean_re[2*i +: 2]);
      im_digit[i] <= digit_product(soft_mean_im[2*i +: 2]);
    end
    re_top <= top_product(soft_mean_re[7:6]);
    im_top <= top_product(soft_mean_im[7:6]);
    re_negative <= soft_mean_re[7];
    im_negative <= soft_mean_im[7];
  end

  // round half up to the detector input scale; pass 1 adds nothing
  localparam int MU_SHIFT = 13;
  localparam logic signed [24:0] MU_HALF = 25'sd1 <<< (MU_SHIFT - 1);

  logic signed [24:0] re_sum;
  logic signed [24:0] im_sum;
  logic signed [13:0] re_added;
  logic signed [13:0] im_added;

  assign re_sum = 25'(re_digit[0]) + (25'(re_digit[1]) <<< 2) + (25'(re_digit[2]) <<< 4)
                + (25'($signed(re_top)) <<< 6) + (25'(re_negative) <<< 6) + MU_HALF;
  assign im_sum = 25'(im_digit[0]) + (25'(im_digit[1]) <<< 2) + (25'(im_digit[2]) <<< 4)
                + (25'($signed(im_top)) <<< 6) + (25'(im_negative) <<< 6) + MU_HALF;

  always_ff @(posedge clk) begin
    re_added <= use_soft_mean ? 14'($signed(re_sum[23:MU_SHIFT])) : 14'sd0;
    im_added <= use_soft_mean ? 14'($signed(im_sum[23:MU_SHIFT])) : 14'sd0;
  end

  // add back, scale, round and saturate to a metric part
  localparam int Z_WIDTH = 16;
  localparam int GAIN_WIDTH = ROOT2 ? Z_WIDTH + 8 : Z_WIDTH;
  localparam int GAIN_SHIFT = ROOT2 ? SHIFT + 7 : SHIFT;
  localparam int KEEP_WIDTH = GAIN_WIDTH - GAIN_SHIFT;
  localparam logic signed [GAIN_WIDTH-1:0] HALF = GAIN_WIDTH'(1) <<< (GAIN_SHIFT - 1);
  localparam logic signed [KEEP_WIDTH-1:0] TOP = (KEEP_WIDTH'(1) <<< (PART_WIDTH - 1)) - 1;
  localparam logic signed [KEEP_WIDTH-1:0] BOTTOM = -TOP - 1;

  logic signed [Z_WIDTH-1:0]    re_z;
  logic signed [Z_WIDTH-1:0]    im_z;
  logic signed [GAIN_WIDTH-1:0] re_scaled;
  logic signed [GAIN_WIDTH-1:0] im_scaled;

  assign re_z = Z_WIDTH'(a_re) + Z_WIDTH'(re_added);
  assign im_z = Z_WIDTH'(a_im) + Z_WIDTH'(im_added);

  if (ROOT2) begin : g_root2
    // sqrt(2) as 181/128 = (160 + 21)/128, the two parts summed with the rounding
    logic signed [Z_WIDTH-1:0]    re_sum_z;
    logic signed [Z_WIDTH-1:0]    im_sum_z;
    logic signed [GAIN_WIDTH-1:0] re_high;
    logic signed [GAIN_WIDTH-1:0] im_high;
    logic signed [GAIN_WIDTH-1:0] re_low;
    logic signed [GAIN_WIDTH-1:0] im_low;

    always_ff @(posedge clk) begin
      re_sum_z <= re_z;
      im_sum_z <= im_z;
      re_high <= (GAIN_WIDTH'(re_sum_z) <<< 7) + (GAIN_WIDTH'(re_sum_z) <<< 5);
      im_high <= (GAIN_WIDTH'(im_sum_z) <<< 7) + (GAIN_WIDTH'(im_sum_z) <<< 5);
      re_low <= (GAIN_WIDTH'(re_sum_z) <<< 4) + (GAIN_WIDTH'(re_sum_z) <<< 2) + GAIN_WIDTH'(re_sum_z);
      im_low <= (GAIN_WIDTH'(im_sum_z) <<< 4) + (GAIN_WIDTH'(im_sum_z) <<< 2) + GAIN_WIDTH'(im_sum_z);
    end

    assign re_scaled = re_high + re_low;
    assign im_scaled = im_high + im_low;
  end else if (EXTRA_STAGES > 0) begin : g_delay
    logic signed [Z_WIDTH-1:0] re_delay [EXTRA_STAGES];
    logic signed [Z_WIDTH-1:0] im_delay [EXTRA_STAGES];

    always_ff @(posedge clk) begin
      re_delay[0] <= re_z;
      im_delay[0] <= im_z;
      for (int i = 1; i < EXTRA_STAGES; i++) begin
        re_delay[i] <= re_delay[i-1];
        im_delay[i] <= im_delay[i-1];
      end
    end

    assign re_scaled = re_delay[EXTRA_STAGES-1];
    assign im_scaled = im_delay[EXTRA_STAGES-1];
  end else begin : g_direct
    assign re_scaled = re_z;
    assign im_scaled = im_z;
  end

  logic signed [GAIN_WIDTH-1:0] re_rounded;
  logic signed [GAIN_WIDTH-1:0] im_rounded;
  logic signed [KEEP_WIDTH-1:0] re_kept;
  logic signed [KEEP_WIDTH-1:0] im_kept;

  assign re_rounded = re_scaled + HALF;
  assign im_rounded = im_scaled + HALF;
  assign re_kept = re_rounded[GAIN_WIDTH-1:GAIN_SHIFT];
  assign im_kept = im_rounded[GAIN_WIDTH-1:GAIN_SHIFT];

  always_ff @(posedge clk) begin
    if (re_kept > TOP) begin
      q_re <= PART_WIDTH'(TOP);
    end else if (re_kept < BOTTOM) begin
      q_re <= PART_WIDTH'(BOTTOM);
    end else begin
      q_re <= PART_WIDTH'(re_kept);
    end
    if (im_kept > TOP) begin
      q_im <= PART_WIDTH'(TOP);
    end else if (im_kept < BOTTOM) begin
      q_im <= PART_WIDTH'(BOTTOM);
    end else begin
      q_im <= PART_WIDTH'(im_kept);
    end
  end

endmodule
