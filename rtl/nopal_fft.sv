module nopal_fft
  import nopal_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic [15:0] rx_re,
  input  logic [15:0] rx_im,

  input  logic        eq_valid,
  input  logic        eq_first,
  input  logic [15:0] eq_re,
  input  logic [15:0] eq_im,
  input  logic [1:0]  eq_tag,

  input  logic        sm_valid,
  input  logic        sm_first,
  input  logic [55:0] sm_data,

  input  logic        pl_valid,
  input  logic        pl_first,
  input  logic [15:0] pl_re,
  input  logic [15:0] pl_im,

  output logic        out_valid,
  output logic        out_first,
  output logic [7:0]  out_index,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic [3:0]  out_tag,

  output logic        eo_valid,
  output logic        eo_first,
  output logic [1:0]  eo_kind,
  output logic [55:0] eo_data
);

  // soft-mean bus gateway register
  logic        sm_valid_q;
  logic        sm_first_q;
  logic        sm_second_q;
  logic [9:0]  sm0_re_q;
  logic [9:0]  sm0_im_q;
  logic [9:0]  sm1_re_q;
  logic [9:0]  sm1_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_valid_q <= 1'b0;
      sm_first_q <= 1'b0;
      sm_second_q <= 1'b0;
    end else begin
      sm_valid_q <= sm_valid;
      sm_first_q <= sm_valid && sm_first;
      sm_second_q <= sm_valid_q;
    end
  end

  // the parts are sign-extended soft means, so bits 13:10 of each part carry no information
  always_ff @(posedge clk) begin
    if (sm_valid) begin
      sm0_re_q <= sm_data[9:0];
      sm0_im_q <= sm_data[23:14];
      sm1_re_q <= sm_data[37:28];
      sm1_im_q <= sm_data[51:42];
    end
  end

  // soft-mean word into two engine words
  logic [15:0] sm0_re;
  logic [15:0] sm0_im;
  logic [15:0] sm1_re;
  logic [15:0] sm1_im;

  assign sm0_re = {sm0_re_q, 6'd0};
  assign sm0_im = {sm0_im_q, 6'd0};
  assign sm1_re = {sm1_re_q, 6'd0};
  assign sm1_im = {sm1_im_q, 6'd0};

  // input select
  // rx, eq and pl feed stage 1 without a register: rx and eq must come from registers, and pl
  // from a decode of registered levels.
  logic        in_first;
  logic [15:0] in_re;
  logic [15:0] in_im;
  logic [3:0]  in_tag;

  assign in_first = (rx_valid & rx_first) | (eq_valid & eq_first) | (pl_valid & pl_first) | sm_first_q;
  assign in_re = ({16{rx_valid}} & rx_re) | ({16{eq_valid}} & eq_re) | ({16{pl_valid}} & pl_re) | ({16{sm_valid_q}} & sm0_re) | ({16{sm_second_q}} & sm1_re);
  assign in_im = ({16{rx_valid}} & rx_im) | ({16{eq_valid}} & eq_im) | ({16{pl_valid}} & pl_im) | ({16{sm_valid_q}} & sm0_im) | ({16{sm_second_q}} & sm1_im);
  assign in_tag = ({4{rx_valid}} & {2'b00, SOURCE_RX}) | ({4{eq_valid}} & {eq_tag, SOURCE_EQ}) | ({4{pl_valid}} & {2'b00, SOURCE_PILOT}) | ({4{sm_valid_q}} & {2'b00, SOURCE_SM});

  // input position, valid in the cycle of the first word
  logic [7:0] in_count;
  logic [7:0] in_position;
  logic       in_pending;
  logic [3:0] in_tag_q;
  logic       lead_arm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= 8'd0;
      in_pending <= 1'b0;
      in_tag_q <= 4'd0;
    end else begin
      in_count <= in_position + 8'd1;
      if (in_first) begin
        in_pending <= 1'b1;
        in_tag_q <= in_tag;
      end else if (lead_arm) begin
        in_pending <= 1'b0;
      end
    end
  end

  assign in_position = in_first ? 8'd0 : in_count;
  assign lead_arm = in_pending && !in_first && in_position == 8'd128;

  // trackers at stage 2 and at the output, in cycles after the input
  localparam int LEAD_CYCLE = 129;
  localparam int OUTPUT_CYCLE = 267;

  logic [7:0] lead_position;
  logic [3:0] lead_tag;
  logic       lead_pending;
  logic       output_arm;
  logic [7:0] output_position;
  logic [3:0] output_tag;

  nopal_fft_track #(
    .GAP (OUTPUT_CYCLE - LEAD_CYCLE)
  ) u_lead (
    .clk      (clk),
    .rst_n    (rst_n),
    .arm      (lead_arm),
    .arm_tag  (in_tag_q),
    .position (lead_position),
    .tag      (lead_tag),
    .pending  (lead_pending),
    .next_arm (output_arm)
  );

  nopal_fft_track u_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .arm      (output_arm),
    .arm_tag  (lead_tag),
    .position (output_position),
    .tag      (output_tag),
    .pending  (),
    .next_arm ()
  );

  // points between the trackers: the twiddle tables, and stages 3 to 8 one cycle ahead of their controls
  localparam int POINTS = 9;
  localparam int CYCLES [POINTS] = '{192, 195, 227, 243, 246, 254, 258, 261, 264};
  localparam int TWIDDLE1 = 0;
  localparam int STAGE3 = 1;
  localparam int STAGE4 = 2;
  localparam int TWIDDLE2 = 3;
  localparam int STAGE5 = 4;
  localparam int STAGE6 = 5;
  localparam int TWIDDLE3 = 6;
  localparam int STAGE7 = 7;
  localparam int STAGE8 = 8;

  // A point holds the transform of stage 2 once that first word has reached it, and until then the
  // transform of the output. This needs transforms at least 138 cycles apart, which the 256-cycle
  // spacing gives. Before the first transform after reset the positions differ from a counter of
  // their own, but no output is valid there.
  logic [7:0] position [POINTS];
  logic       pair_mode [POINTS];
  logic       inverse [POINTS];

  for (genvar point = 0; point < POINTS; point++) begin : g_point
    logic       reached;
    logic [1:0] source;

    assign reached = !lead_pending || lead_position >= 8'(CYCLES[point] - LEAD_CYCLE);
    assign position[point] = reached ? lead_position - 8'(CYCLES[point] - LEAD_CYCLE) : output_position + 8'(OUTPUT_CYCLE - CYCLES[point]);
    assign source = reached ? lead_tag[1:0] : output_tag[1:0];
    assign pair_mode[point] = source != SOURCE_RX;
    assign inverse[point] = source == SOURCE_EQ;
  end

  // stage controls
  logic combine3;
  logic combine4;
  logic rotate4;
  logic inverse4;
  logic combine5;
  logic combine6;
  logic rotate6;
  logic inverse6;
  logic combine7;
  logic combine8;
  logic rotate8;
  logic inverse8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine3 <= 1'b0;
      combine4 <= 1'b0;
      rotate4 <= 1'b0;
      inverse4 <= 1'b0;
      combine5 <= 1'b0;
      combine6 <= 1'b0;
      rotate6 <= 1'b0;
      inverse6 <= 1'b0;
      combine7 <= 1'b0;
      combine8 <= 1'b0;
      rotate8 <= 1'b0;
      inverse8 <= 1'b0;
    end else begin
      combine3 <= position[STAGE3][5];
      combine4 <= position[STAGE4][4];
      rotate4 <= position[STAGE4][5] & position[STAGE4][4];
      inverse4 <= inverse[STAGE4];
      combine5 <= position[STAGE5][3];
      combine6 <= position[STAGE6][2];
      rotate6 <= position[STAGE6][3] & position[STAGE6][2];
      inverse6 <= inverse[STAGE6];
      combine7 <= position[STAGE7][1];
      combine8 <= position[STAGE8][0] & ~pair_mode[STAGE8];
      rotate8 <= position[STAGE8][1] & position[STAGE8][0];
      inverse8 <= inverse[STAGE8];
    end
  end

  // bank windows
  // Each bank is clocked from a cycle ahead of the first word of a transform that reaches it to the
  // edge that moves its last word on, with two cycles to spare at each end. In cycles after the
  // first input word the windows are: line 1 reads 124 to 386, line 2 writes 127 to 386 and reads
  // 189 to 449, multiplier 1 190 to 453, line 3 193 to 484, line 4 225 to 500, multiplier 2 241 to
  // 503, line 5 244 to 511, line 6 252 to 515, multiplier 3 256 to 518, line 7 259 to 521, line 8
  // 262 to 522 and the output 264 to 523. A window opens from the input or lead tracker and closes
  // on the output tracker, so transforms 256 cycles apart are covered by both at once.
  logic input_after_123;
  logic input_after_126;
  logic line1_on_next;
  logic line2_write_on_next;
  logic line2_read_on_next;

  assign input_after_123 = in_pending && in_position >= 8'd123;
  assign input_after_126 = in_pending && in_position >= 8'd126;
  assign line1_on_next = input_after_123 || lead_pending || (out_valid && output_position <= 8'd118);
  assign line2_write_on_next = input_after_126 || lead_pending || (out_valid && output_position <= 8'd118);
  assign line2_read_on_next = (lead_pending && lead_position >= 8'd59) || (out_valid && output_position <= 8'd181);

  // enables, each set a cycle ahead of its bank's first edge
  logic line1_clock_on;
  logic multiply1_clock_on;
  logic line3_clock_on;
  logic line4_clock_on;
  logic multiply2_clock_on;
  logic line5_clock_on;
  logic line6_clock_on;
  logic multiply3_clock_on;
  logic line7_clock_on;
  logic line8_clock_on;
  logic output_clock_on;
  logic line2_write_on;
  logic line2_read_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line1_clock_on <= 1'b0;
      multiply1_clock_on <= 1'b0;
      line3_clock_on <= 1'b0;
      line4_clock_on <= 1'b0;
      multiply2_clock_on <= 1'b0;
      line5_clock_on <= 1'b0;
      line6_clock_on <= 1'b0;
      multiply3_clock_on <= 1'b0;
      line7_clock_on <= 1'b0;
      line8_clock_on <= 1'b0;
      output_clock_on <= 1'b0;
      line2_write_on <= 1'b0;
      line2_read_on <= 1'b0;
    end else begin
      line1_clock_on <= line1_on_next;
      multiply1_clock_on <= (lead_pending && lead_position >= 8'd60) || (out_valid && output_position <= 8'd185);
      line3_clock_on <= (lead_pending && lead_position >= 8'd63) || (out_valid && output_position <= 8'd216);
      line4_clock_on <= (lead_pending && lead_position >= 8'd95) || (out_valid && output_position <= 8'd232);
      multiply2_clock_on <= (lead_pending && lead_position >= 8'd111) || (out_valid && output_position <= 8'd235);
      line5_clock_on <= (lead_pending && lead_position >= 8'd114) || (out_valid && output_position <= 8'd243);
      line6_clock_on <= (lead_pending && lead_position >= 8'd122) || (out_valid && output_position <= 8'd247);
      multiply3_clock_on <= (lead_pending && lead_position >= 8'd126) || (out_valid && output_position <= 8'd250);
      line7_clock_on <= (lead_pending && lead_position >= 8'd129) || (out_valid && output_position <= 8'd253);
      line8_clock_on <= (lead_pending && lead_position >= 8'd132) || (out_valid && output_position <= 8'd254);
      output_clock_on <= (lead_pending && lead_position >= 8'd134) || out_valid;
      line2_write_on <= line2_write_on_next;
      line2_read_on <= line2_read_on_next;
    end
  end

  // gates
  logic line1_clk;
  logic multiply1_clk;
  logic line3_clk;
  logic line4_clk;
  logic multiply2_clk;
  logic line5_clk;
  logic line6_clk;
  logic multiply3_clk;
  logic line7_clk;
  logic line8_clk;
  logic output_clk;

  nopal_clock_gate u_line1_gate (
    .clk         (clk),
    .enable      (line1_clock_on),
    .test_enable (scan_en),
    .gclk        (line1_clk)
  );

  nopal_clock_gate u_multiply1_gate (
    .clk         (clk),
    .enable      (multiply1_clock_on),
    .test_enable (scan_en),
    .gclk        (multiply1_clk)
  );

  nopal_clock_gate u_line3_gate (
    .clk         (clk),
    .enable      (line3_clock_on),
    .test_enable (scan_en),
    .gclk        (line3_clk)
  );

  nopal_clock_gate u_line4_gate (
    .clk         (clk),
    .enable      (line4_clock_on),
    .test_enable (scan_en),
    .gclk        (line4_clk)
  );

  nopal_clock_gate u_multiply2_gate (
    .clk         (clk),
    .enable      (multiply2_clock_on),
    .test_enable (scan_en),
    .gclk        (multiply2_clk)
  );

  nopal_clock_gate u_line5_gate (
    .clk         (clk),
    .enable      (line5_clock_on),
    .test_enable (scan_en),
    .gclk        (line5_clk)
  );

  nopal_clock_gate u_line6_gate (
    .clk         (clk),
    .enable      (line6_clock_on),
    .test_enable (scan_en),
    .gclk        (line6_clk)
  );

  nopal_clock_gate u_multiply3_gate (
    .clk         (clk),
    .enable      (multiply3_clock_on),
    .test_enable (scan_en),
    .gclk        (multiply3_clk)
  );

  nopal_clock_gate u_line7_gate (
    .clk         (clk),
    .enable      (line7_clock_on),
    .test_enable (scan_en),
    .gclk        (line7_clk)
  );

  nopal_clock_gate u_line8_gate (
    .clk         (clk),
    .enable      (line8_clock_on),
    .test_enable (scan_en),
    .gclk        (line8_clk)
  );

  nopal_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_clock_on),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  // delay-line addresses, shared by both memories
  logic [7:0] line_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_address <= 8'd0;
    end else begin
      line_address <= line_address + 8'd1;
    end
  end

  // stage 1, 128 words in fftdl0
  logic signed [15:0] line1_re;
  logic signed [15:0] line1_im;
  logic signed [15:0] stage1_re;
  logic signed [15:0] stage1_im;
  logic signed [15:0] store1_re;
  logic signed [15:0] store1_im;
  logic [31:0]        line1_rdata;

  // written through the input window, so that a gap between words stores a zero as before
  logic line1_write;

  assign line1_write = in_first || in_pending || (lead_pending && lead_position <= 8'd127);

  nopal_sram_2p_256x32 u_fftdl0 (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en       (line1_write),
    .wr_addr     (line_address),
    .wdata       ({store1_im, store1_re}),
    .rd_en       (line1_clock_on),
    .rd_addr     (line_address - 8'd126),
    .rdata       (line1_rdata)
  );

  assign line1_re = line1_rdata[15:0];
  assign line1_im = line1_rdata[31:16];

  nopal_fft_butterfly u_stage1 (
    .line_re  (line1_re),
    .line_im  (line1_im),
    .in_re    (in_re),
    .in_im    (in_im),
    .combine  (in_position[7]),
    .rotate   (1'b0),
    .inverse  (1'b0),
    .out_re   (stage1_re),
    .out_im   (stage1_im),
    .store_re (store1_re),
    .store_im (store1_im)
  );

  logic signed [15:0] stage1_re_q;
  logic signed [15:0] stage1_im_q;

  always_ff @(posedge line1_clk) begin
    stage1_re_q <= stage1_re;
    stage1_im_q <= stage1_im;
  end

  // stage 2, 64 words in fftdl1
  logic signed [15:0] line2_re;
  logic signed [15:0] line2_im;
  logic signed [15:0] stage2_re;
  logic signed [15:0] stage2_im;
  logic signed [15:0] store2_re;
  logic signed [15:0] store2_im;
  logic [31:0]        line2_rdata;

  nopal_sram_2p_256x32 u_fftdl1 (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en       (line2_write_on),
    .wr_addr     (line_address),
    .wdata       ({store2_im, store2_re}),
    .rd_en       (line2_read_on),
    .rd_addr     (line_address - 8'd62),
    .rdata       (line2_rdata)
  );

  assign line2_re = line2_rdata[15:0];
  assign line2_im = line2_rdata[31:16];

  nopal_fft_butterfly u_stage2 (
    .line_re  (line2_re),
    .line_im  (line2_im),
    .in_re    (stage1_re_q),
    .in_im    (stage1_im_q),
    .combine  (lead_position[6]),
    .rotate   (lead_position[7] & lead_position[6]),
    .inverse  (lead_tag[1:0] == SOURCE_EQ),
    .out_re   (stage2_re),
    .out_im   (stage2_im),
    .store_re (store2_re),
    .store_im (store2_im)
  );

  // twiddle exponents in units of 1, 4 and 16, lowest index bit cleared in the pair mode
  logic [5:0] index1;
  logic [3:0] index2;
  logic [1:0] index3;
  logic [7:0] exponent1;
  logic [5:0] exponent2;
  logic [3:0] exponent3;

  assign index1 = {position[TWIDDLE1][5:1], position[TWIDDLE1][0] & ~pair_mode[TWIDDLE1]};
  assign index2 = {position[TWIDDLE2][3:1], position[TWIDDLE2][0] & ~pair_mode[TWIDDLE2]};
  assign index3 = {position[TWIDDLE3][1], position[TWIDDLE3][0] & ~pair_mode[TWIDDLE3]};
  assign exponent1 = 8'(index1 * {position[TWIDDLE1][6], position[TWIDDLE1][7]});
  assign exponent2 = 6'(index2 * {position[TWIDDLE2][4], position[TWIDDLE2][5]});
  assign exponent3 = 4'(index3 * {position[TWIDDLE3][2], position[TWIDDLE3][3]});

  // twiddle 1
  logic signed [15:0] twiddle1_re;
  logic signed [15:0] twiddle1_im;
  logic signed [15:0] product1_re;
  logic signed [15:0] product1_im;

  nopal_fft_twiddle u_twiddle1 (
    .clk      (multiply1_clk),
    .exponent (exponent1),
    .inverse  (inverse[TWIDDLE1]),
    .w_re     (twiddle1_re),
    .w_im     (twiddle1_im)
  );

  nopal_cmul #(
    .A_WIDTH       (16),
    .B_WIDTH       (16),
    .OUT_WIDTH     (16),
    .SHIFT         (14),
    .FOUR_PRODUCTS (1'b1)
  ) u_multiply1 (
    .clk  (multiply1_clk),
    .a_re (stage2_re),
    .a_im (stage2_im),
    .b_re (twiddle1_re),
    .b_im (twiddle1_im),
    .p_re (product1_re),
    .p_im (product1_im)
  );

  // stages 3 and 4 share a cycle to hold the latency at 267
  logic signed [15:0] stage3_re;
  logic signed [15:0] stage3_im;
  logic signed [15:0] store3_re;
  logic signed [15:0] store3_im;
  logic [31:0]        line3;
  logic signed [15:0] stage4_re;
  logic signed [15:0] stage4_im;
  logic signed [15:0] store4_re;
  logic signed [15:0] store4_im;
  logic [31:0]        line4;

  nopal_fft_delay #(
    .DEPTH (32)
  ) u_line3 (
    .clk (line3_clk),
    .d   ({store3_im, store3_re}),
    .q   (line3)
  );

  nopal_fft_butterfly u_stage3 (
    .line_re  (line3[15:0]),
    .line_im  (line3[31:16]),
    .in_re    (product1_re),
    .in_im    (product1_im),
    .combine  (combine3),
    .rotate   (1'b0),
    .inverse  (1'b0),
    .out_re   (stage3_re),
    .out_im   (stage3_im),
    .store_re (store3_re),
    .store_im (store3_im)
  );

  nopal_fft_delay #(
    .DEPTH (16)
  ) u_line4 (
    .clk (line4_clk),
    .d   ({store4_im, store4_re}),
    .q   (line4)
  );

  nopal_fft_butterfly u_stage4 (
    .line_re  (line4[15:0]),
    .line_im  (line4[31:16]),
    .in_re    (stage3_re),
    .in_im    (stage3_im),
    .combine  (combine4),
    .rotate   (rotate4),
    .inverse  (inverse4),
    .out_re   (stage4_re),
    .out_im   (stage4_im),
    .store_re (store4_re),
    .store_im (store4_im)
  );

  // twiddle 2
  logic signed [15:0] twiddle2_re;
  logic signed [15:0] twiddle2_im;
  logic signed [15:0] product2_re;
  logic signed [15:0] product2_im;

  nopal_fft_twiddle #(
    .STEP (2)
  ) u_twiddle2 (
    .clk      (multiply2_clk),
    .exponent (exponent2),
    .inverse  (inverse[TWIDDLE2]),
    .w_re     (twiddle2_re),
    .w_im     (twiddle2_im)
  );

  nopal_cmul #(
    .A_WIDTH       (16),
    .B_WIDTH       (16),
    .OUT_WIDTH     (16),
    .SHIFT         (14),
    .FOUR_PRODUCTS (1'b1)
  ) u_multiply2 (
    .clk  (multiply2_clk),
    .a_re (stage4_re),
    .a_im (stage4_im),
    .b_re (twiddle2_re),
    .b_im (twiddle2_im),
    .p_re (product2_re),
    .p_im (product2_im)
  );

  // stages 5 and 6 share a cycle to hold the latency at 267
  logic signed [15:0] stage5_re;
  logic signed [15:0] stage5_im;
  logic signed [15:0] store5_re;
  logic signed [15:0] store5_im;
  logic [31:0]        line5;
  logic signed [15:0] stage6_re;
  logic signed [15:0] stage6_im;
  logic signed [15:0] store6_re;
  logic signed [15:0] store6_im;
  logic [31:0]        line6;

  nopal_fft_delay #(
    .DEPTH (8)
  ) u_line5 (
    .clk (line5_clk),
    .d   ({store5_im, store5_re}),
    .q   (line5)
  );

  nopal_fft_butterfly u_stage5 (
    .line_re  (line5[15:0]),
    .line_im  (line5[31:16]),
    .in_re    (product2_re),
    .in_im    (product2_im),
    .combine  (combine5),
    .rotate   (1'b0),
    .inverse  (1'b0),
    .out_re   (stage5_re),
    .out_im   (stage5_im),
    .store_re (store5_re),
    .store_im (store5_im)
  );

  nopal_fft_delay #(
    .DEPTH (4)
  ) u_line6 (
    .clk (line6_clk),
    .d   ({store6_im, store6_re}),
    .q   (line6)
  );

  nopal_fft_butterfly u_stage6 (
    .line_re  (line6[15:0]),
    .line_im  (line6[31:16]),
    .in_re    (stage5_re),
    .in_im    (stage5_im),
    .combine  (combine6),
    .rotate   (rotate6),
    .inverse  (inverse6),
    .out_re   (stage6_re),
    .out_im   (stage6_im),
    .store_re (store6_re),
    .store_im (store6_im)
  );

  // twiddle 3
  logic signed [15:0] twiddle3_re;
  logic signed [15:0] twiddle3_im;
  logic signed [15:0] product3_re;
  logic signed [15:0] product3_im;

  nopal_fft_twiddle #(
    .STEP (4)
  ) u_twiddle3 (
    .clk      (multiply3_clk),
    .exponent (exponent3),
    .inverse  (inverse[TWIDDLE3]),
    .w_re     (twiddle3_re),
    .w_im     (twiddle3_im)
  );

  nopal_cmul #(
    .A_WIDTH       (16),
    .B_WIDTH       (16),
    .OUT_WIDTH     (16),
    .SHIFT         (14),
    .FOUR_PRODUCTS (1'b1)
  ) u_multiply3 (
    .clk  (multiply3_clk),
    .a_re (stage6_re),
    .a_im (stage6_im),
    .b_re (twiddle3_re),
    .b_im (twiddle3_im),
    .p_re (product3_re),
    .p_im (product3_im)
  );

  // stage 7
  logic signed [15:0] stage7_re;
  logic signed [15:0] stage7_im;
  logic signed [15:0] store7_re;
  logic signed [15:0] store7_im;
  logic [31:0]        line7;

  nopal_fft_delay #(
    .DEPTH (2)
  ) u_line7 (
    .clk (line7_clk),
    .d   ({store7_im, store7_re}),
    .q   (line7)
  );

  nopal_fft_butterfly u_stage7 (
    .line_re  (line7[15:0]),
    .line_im  (line7[31:16]),
    .in_re    (product3_re),
    .in_im    (product3_im),
    .combine  (combine7),
    .rotate   (1'b0),
    .inverse  (1'b0),
    .out_re   (stage7_re),
    .out_im   (stage7_im),
    .store_re (store7_re),
    .store_im (store7_im)
  );

  logic signed [15:0] stage7_re_q;
  logic signed [15:0] stage7_im_q;

  always_ff @(posedge line7_clk) begin
    stage7_re_q <= stage7_re;
    stage7_im_q <= stage7_im;
  end

  // stage 8, held as a plain one-word delay in the pair mode
  logic signed [15:0] stage8_re;
  logic signed [15:0] stage8_im;
  logic signed [15:0] store8_re;
  logic signed [15:0] store8_im;
  logic [31:0]        line8;

  nopal_fft_delay #(
    .DEPTH (1)
  ) u_line8 (
    .clk (line8_clk),
    .d   ({store8_im, store8_re}),
    .q   (line8)
  );

  nopal_fft_butterfly u_stage8 (
    .line_re  (line8[15:0]),
    .line_im  (line8[31:16]),
    .in_re    (stage7_re_q),
    .in_im    (stage7_im_q),
    .combine  (combine8),
    .rotate   (rotate8),
    .inverse  (inverse8),
    .out_re   (stage8_re),
    .out_im   (stage8_im),
    .store_re (store8_re),
    .store_im (store8_im)
  );

  always_ff @(posedge output_clk) begin
    out_re <= stage8_re;
    out_im <= stage8_im;
  end

  // output marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_first <= output_arm;
      if (output_arm) begin
        out_valid <= 1'b1;
      end else if (output_position == 8'd255) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign out_index = output_position;
  assign out_tag = output_tag;

  // engine-out bus, one word per output pair
  function automatic logic [13:0] narrow(input logic signed [15:0] value);
    if (value > 16'sd8191) begin
      return 14'h1fff;
    end
    if (value < -16'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  logic [27:0] narrow_word;
  logic [27:0] even_word;
  logic        to_region;
  logic [1:0]  kind;

  assign narrow_word = {narrow(out_im), narrow(out_re)};
  assign to_region = (out_tag[1:0] == SOURCE_EQ && !out_tag[TAG_SBS]) || out_tag[1:0] == SOURCE_SM;
  assign kind = out_tag[1:0] == SOURCE_SM ? KIND_SPECTRA : (out_tag[TAG_PASS2] ? KIND_PASS2 : KIND_PASS1);

  always_ff @(posedge output_clk) begin
    if (!out_index[0]) begin
      even_word <= narrow_word;
    end
    eo_data <= {narrow_word, even_word};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eo_valid <= 1'b0;
      eo_first <= 1'b0;
      eo_kind <= KIND_PASS1;
    end else begin
      eo_valid <= out_valid && out_index[0] && to_region;
      eo_first <= out_valid && out_index == 8'd1 && to_region;
      eo_kind <= kind;
    end
  end

endmodule
