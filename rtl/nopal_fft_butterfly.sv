module nopal_fft_butterfly (
  input  logic signed [15:0] line_re,
  input  logic signed [15:0] line_im,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic               combine,
  input  logic               rotate,
  input  logic               inverse,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic signed [15:0] store_re,
  output logic signed [15:0] store_im
);

  // halved sum cannot overflow
  function automatic logic signed [15:0] half_sum(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [16:0] total;
    total = 17'(a) + 17'(b) + 17'sd1;
    return total[16:1];
  endfunction

  // halved difference reaches +32768 only for 32767 - (-32768), which is clipped
  function automatic logic signed [15:0] half_difference(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [17:0] total;
    total = 18'(a) - 18'(b) + 18'sd1;
    if (!total[17] && total[16]) begin
      return 16'sh7fff;
    end
    return total[16:1];
  endfunction

  // rotation of the new input by -j, or +j in the inverse, is folded into the add and subtract
  logic signed [15:0] right_re;
  logic signed [15:0] right_im;
  logic               swap_re;
  logic               swap_im;

  assign right_re = rotate ? in_im : in_re;
  assign right_im = rotate ? in_re : in_im;
  assign swap_re = rotate & inverse;
  assign swap_im = rotate & ~inverse;

  logic signed [15:0] add_re;
  logic signed [15:0] add_im;
  logic signed [15:0] subtract_re;
  logic signed [15:0] subtract_im;

  assign add_re = half_sum(line_re, right_re);
  assign add_im = half_sum(line_im, right_im);
  assign subtract_re = half_difference(line_re, right_re);
  assign subtract_im = half_difference(line_im, right_im);

  assign out_re = combine ? (swap_re ? subtract_re : add_re) : line_re;
  assign out_im = combine ? (swap_im ? subtract_im : add_im) : line_im;
  assign store_re = combine ? (swap_re ? add_re : subtract_re) : in_re;
  assign store_im = combine ? (swap_im ? add_im : subtract_im) : in_im;

endmodule
