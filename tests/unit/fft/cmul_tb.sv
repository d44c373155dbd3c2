module cmul_tb #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int OUT_WIDTH = 16,
  parameter int SHIFT = 15,
  parameter int COUNT = 200000
);

  logic clk = 1'b0;
  logic signed [A_WIDTH-1:0] a_re;
  logic signed [A_WIDTH-1:0] a_im;
  logic signed [B_WIDTH-1:0] b_re;
  logic signed [B_WIDTH-1:0] b_im;
  logic signed [OUT_WIDTH-1:0] p_re;
  logic signed [OUT_WIDTH-1:0] p_im;

  nopal_cmul #(
    .A_WIDTH   (A_WIDTH),
    .B_WIDTH   (B_WIDTH),
    .OUT_WIDTH (OUT_WIDTH),
    .SHIFT     (SHIFT)
  ) dut (
    .clk  (clk),
    .a_re (a_re),
    .a_im (a_im),
    .b_re (b_re),
    .b_im (b_im),
    .p_re (p_re),
    .p_im (p_im)
  );

  always #5 clk = ~clk;

  function automatic longint reference(input longint x);
    longint top;
    longint rounded;
    top = (longint'(1) <<< (OUT_WIDTH - 1)) - 1;
    rounded = (x + (longint'(1) <<< (SHIFT - 1))) >>> SHIFT;
    if (rounded > top) return top;
    if (rounded < -top - 1) return -top - 1;
    return rounded;
  endfunction

  // expected values, delayed by the multiplier latency
  longint expect_re [4];
  longint expect_im [4];
  int errors = 0;

  // corner operands first, then random ones
  function automatic logic signed [31:0] pick(input int index, input int lane, input int width);
    logic signed [31:0] corners [4];
    corners[0] = -(32'sd1 <<< (width - 1));
    corners[1] = (32'sd1 <<< (width - 1)) - 1;
    corners[2] = -(32'sd1 <<< (width - 1)) + 1;
    corners[3] = 32'sd0;
    if (index < 256) return corners[(index >> (2 * lane)) & 3];
    return 32'($urandom);
  endfunction

  initial begin
    for (int step = 0; step < COUNT + 4; step++) begin
      a_re = A_WIDTH'(pick(step, 0, A_WIDTH));
      a_im = A_WIDTH'(pick(step, 1, A_WIDTH));
      b_re = B_WIDTH'(pick(step, 2, B_WIDTH));
      b_im = B_WIDTH'(pick(step, 3, B_WIDTH));
      expect_re[step % 4] = reference(longint'(a_re) * b_re - longint'(a_im) * b_im);
      expect_im[step % 4] = reference(longint'(a_re) * b_im + longint'(a_im) * b_re);
      @(posedge clk);
      #1;
      if (step >= 2) begin
        if (longint'(p_re) != expect_re[(step - 2) % 4] || longint'(p_im) != expect_im[(step - 2) % 4]) begin
          if (errors < 10) $display("mismatch at %0d: got %0d %0d, expected %0d %0d", step - 2, p_re, p_im, expect_re[(step - 2) % 4], expect_im[(step - 2) % 4]);
          errors++;
        end
      end
    end
    if (errors == 0) $display("PASS cmul %0d products", COUNT);
    else $display("FAIL cmul %0d mismatches", errors);
    $finish;
  end

endmodule
