module nopal_est
  import nopal_pkg::*;
#(
  parameter int NUM_COMPONENTS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] cfg_pilot_bits,
  input  logic [15:0]  cfg_sigma2,
  input  logic [15:0]  cfg_delta,

  input  logic         init_start,
  output logic         init_done,
  output logic         init_done_ev,

  output logic         pl_valid,
  output logic         pl_first,
  output logic [15:0]  pl_re,
  output logic [15:0]  pl_im,

  input  logic         eng_valid,
  input  logic         eng_first,
  input  logic [7:0]   eng_index,
  input  logic [15:0]  eng_re,
  input  logic [15:0]  eng_im,
  input  logic [3:0]   eng_tag,

  input  logic         sweep_start,
  output logic         sweep_done,
  output logic         y_rd_en,
  output logic [7:0]   y_rd_addr,
  input  logic [31:0]  y_rd_data,

  input  logic         w_rd_en,
  input  logic [7:0]   w_rd_addr,
  output logic [63:0]  w_rd_data,

  input  logic         chan_start,
  output logic         ch_valid,
  output logic         ch_first,
  output logic [55:0]  ch_data,

  output logic [15:0]  mu0,
  output logic [15:0]  mu1
);

  initial begin
    assert (NUM_COMPONENTS == 1 || NUM_COMPONENTS == 2);
  end

  localparam logic signed [15:0] PILOT_PART = 16'sd11585;
  localparam logic signed [15:0] PILOT_ONE = 16'sd16384;
  localparam logic signed [15:0] UNITY = 16'sd128;
  localparam logic signed [6:0]  RP_BASE = 7'sd27;
  localparam logic signed [6:0]  W_BASE = 7'sd23;

  // configuration words held for the whole operation that reads them
  // Each bank loads only at its start pulse, so its gate passes that one edge.
  logic [127:0] init_pilot_bits;
  logic [15:0]  init_delta;
  logic [15:0]  sweep_sigma2;
  logic         init_config_clk;
  logic         sweep_config_clk;

  nopal_clock_gate u_init_config_gate (
    .clk         (clk),
    .enable      (init_start),
    .test_enable (scan_en),
    .gclk        (init_config_clk)
  );

  nopal_clock_gate u_sweep_config_gate (
    .clk         (clk),
    .enable      (sweep_start),
    .test_enable (scan_en),
    .gclk        (sweep_config_clk)
  );

  always_ff @(posedge init_config_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_pilot_bits <= '0;
      init_delta <= '0;
    end else begin
      init_pilot_bits <= cfg_pilot_bits;
      init_delta <= cfg_delta;
    end
  end

  always_ff @(posedge sweep_config_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_sigma2 <= '0;
    end else begin
      sweep_sigma2 <= cfg_sigma2;
    end
  end

  // pilot feed
  logic       feeding;
  logic [7:0] feed_count;
  logic       previous_bit;
  logic       before_bit;
  logic       current_bit;
  logic       even_bit;
  logic       odd_bit;

  assign current_bit = init_pilot_bits[feed_count[7:1]];
  assign even_bit = feed_count[1] ? previous_bit : current_bit;
  assign odd_bit = feed_count[1] ? current_bit : previous_bit;

  // rho1: the phase state before the symbol turned by alpha pi/4 onto an axis
  logic before_even;
  logic before_odd;
  logic alpha_positive;
  logic same_sign;
  logic rho1_turn;
  logic rho1_imaginary;
  logic rho1_negative;

  assign before_even = feed_count[1] ? previous_bit : before_bit;
  assign before_odd = feed_count[1] ? before_bit : previous_bit;
  assign alpha_positive = feed_count[1] ? previous_bit == current_bit : previous_bit != current_bit;
  assign same_sign = before_even == before_odd;
  assign rho1_turn = current_bit != before_bit;
  assign rho1_imaginary = alpha_positive == same_sign;
  assign rho1_negative = rho1_imaginary && !alpha_positive ? before_odd : before_even;

  // the pilot port carries 0 or +-PILOT_PART, and +-PILOT_ONE for rho1, so only the level is registered
  logic re_on;
  logic re_negative;
  logic im_on;
  logic im_negative;
  logic pilot_unit;

  function automatic logic [15:0] pilot_level(input logic on, input logic negative, input logic unit);
    logic signed [15:0] level;
    level = NUM_COMPONENTS == 2 && unit ? PILOT_ONE : PILOT_PART;
    if (!on) begin
      return 16'd0;
    end
    return negative ? -level : level;
  endfunction

  assign pl_re = pilot_level(re_on, re_negative, pilot_unit);
  assign pl_im = pilot_level(im_on, im_negative, pilot_unit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      feed_count <= 8'd0;
      previous_bit <= 1'b0;
      pl_valid <= 1'b0;
      pl_first <= 1'b0;
      re_on <= 1'b0;
      re_negative <= 1'b0;
      im_on <= 1'b0;
      im_negative <= 1'b0;
      pilot_unit <= 1'b0;
    end else begin
      pl_valid <= feeding;
      pl_first <= feeding && feed_count == 8'd0;
      if (init_start) begin
        feeding <= 1'b1;
        feed_count <= 8'd0;
        previous_bit <= cfg_pilot_bits[127];
      end else if (feeding) begin
        feed_count <= feed_count + 8'd1;
        if (feed_count == 8'd255) begin
          feeding <= 1'b0;
        end
        if (feed_count[0]) begin
          previous_bit <= current_bit;
        end
      end
      if (feeding && !feed_count[0]) begin
        re_on <= 1'b1;
        re_negative <= even_bit;
        im_on <= 1'b1;
        im_negative <= odd_bit;
        pilot_unit <= 1'b0;
      end else if (feeding && NUM_COMPONENTS == 2) begin
        re_on <= rho1_turn && !rho1_imaginary;
        re_negative <= rho1_negative;
        im_on <= rho1_turn && rho1_imaginary;
        im_negative <= rho1_negative;
        pilot_unit <= 1'b1;
      end else begin
        re_on <= 1'b0;
        im_on <= 1'b0;
      end
    end
  end

  // The pilot spectrum is stored in rxspec like a received block, since rxspec holds nothing while
  // no block is in flight. Only its words are counted here, to start the solve.
  logic        capturing;
  logic [7:0]  capture_count;
  logic        capture_valid;
  logic        solve_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      capture_count <= 8'd0;
      capture_valid <= 1'b0;
      solve_start <= 1'b0;
    end else begin
      capture_valid <= capturing && eng_valid && eng_tag[1:0] == SOURCE_PILOT;
      solve_start <= 1'b0;
      if (init_start) begin
        capturing <= 1'b1;
        capture_count <= 8'd0;
      end else if (capture_valid) begin
        capture_count <= capture_count + 8'd1;
        if (capture_count == 8'd255) begin
          capturing <= 1'b0;
          solve_start <= 1'b1;
        end
      end
    end
  end

  // sweep control: a pair every four cycles, reads in the first two
  logic       running;
  logic       solving;
  logic [8:0] issue_count;
  logic       issue_read;

  assign issue_read = running && !issue_count[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      solving <= 1'b0;
      issue_count <= 9'd0;
    end else begin
      if (solve_start || sweep_start) begin
        running <= 1'b1;
        solving <= solve_start;
        issue_count <= 9'd0;
      end else if (running) begin
        issue_count <= issue_count + 9'd1;
        if (issue_count == 9'd511) begin
          running <= 1'b0;
        end
      end

      // blocks of the frame in progress go on after an initialization, so their channel passes
      // must not take the solve's operands
      if (chan_start) begin
        solving <= 1'b0;
      end
    end
  end

  // channel stream control
  logic       streaming;
  logic [7:0] stream_count;
  logic       stream_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      stream_count <= 8'd0;
      stream_mode <= 1'b0;
    end else begin
      if (chan_start) begin
        streaming <= 1'b1;
        stream_mode <= 1'b1;
        stream_count <= 8'd0;
      end else if (streaming) begin
        stream_count <= stream_count + 8'd1;
        if (stream_count == 8'd255) begin
          streaming <= 1'b0;
        end
      end
      if (solve_start || sweep_start) begin
        stream_mode <= 1'b0;
      end
    end
  end

  // token[n] marks a read issued n + 1 cycles ago
  logic [5:0] token;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= 6'd0;
    end else begin
      token <= {token[4:0], issue_read || streaming};
    end
  end

  // the pulse table and the P Z products serve both the sweep and the channel pass, so their gate
  // opens on any start and stays open while a read or a pipeline slot is in flight
  logic pipeline_tail;
  logic product_clock_on;
  logic product_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_clock_on <= 1'b0;
    end else begin
      product_clock_on <= solve_start || sweep_start || chan_start || running || streaming || |token[5:0] || pipeline_tail;
    end
  end

  nopal_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_clock_on),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  // memory addresses
  logic [7:0] read_address;
  logic [7:0] stream_address;

  assign read_address = solving ? {issue_count[8:2], 1'b0} : {issue_count[8:2], issue_count[0]};
  assign stream_address = {bitrev7(stream_count[7:1]), stream_count[0]};

  // chest: H in 31:0, Rp in 63:32
  logic        chest_en;
  logic        chest_we;
  logic [7:0]  chest_addr;
  logic [63:0] chest_wdata;
  logic [63:0] chest_wmask;
  logic [63:0] chest_rdata;
  logic        h_write;
  logic [7:0]  h_address;
  logic [31:0] h_data;
  logic        rp_write;
  logic [7:0]  rp_address;
  logic [31:0] rp_data;

  always_comb begin
    chest_en = 1'b0;
    chest_we = 1'b0;
    chest_addr = read_address;
    chest_wdata = {rp_data, h_data};
    chest_wmask = {64{1'b1}};
    if (streaming) begin
      chest_en = 1'b1;
      chest_addr = stream_address;
    end else if (issue_read && !solving) begin
      chest_en = 1'b1;
    end else if (h_write) begin
      chest_en = 1'b1;
      chest_we = 1'b1;
      chest_addr = h_address;
      chest_wmask = {{32{1'b0}}, {32{1'b1}}};
    end else if (rp_write) begin
      chest_en = 1'b1;
      chest_we = 1'b1;
      chest_addr = rp_address;
      chest_wmask = {{32{1'b1}}, {32{1'b0}}};
    end
  end

  nopal_sram_1p_256x64 u_chest (
    .clk         (clk),
    .test_enable (scan_en),
    .en          (chest_en),
    .we          (chest_we),
    .addr        (chest_addr),
    .wdata       (chest_wdata),
    .wmask       (chest_wmask),
    .rdata       (chest_rdata)
  );

  // weights: W0 in 31:0, W1 in 63:32
  logic        weights_en;
  logic        weights_we;
  logic [7:0]  weights_addr;
  logic [63:0] weights_wdata;
  logic [63:0] weights_rdata;
  logic        weight_write;
  logic [7:0]  weight_address;
  logic [63:0] weight_data;

  always_comb begin
    weights_en = w_rd_en;
    weights_we = 1'b0;
    weights_addr = w_rd_addr;
    weights_wdata = weight_data;
    if (weight_write) begin
      weights_en = 1'b1;
      weights_we = 1'b1;
      weights_addr = weight_address;
    end
  end

  nopal_sram_1p_256x64 u_weights (
    .clk         (clk),
    .test_enable (scan_en),
    .en          (weights_en),
    .we          (weights_we),
    .addr        (weights_addr),
    .wdata       (weights_wdata),
    .wmask       ({64{1'b1}}),
    .rdata       (weights_rdata)
  );

  assign w_rd_data = weights_rdata;

  // rxspec: the received pilot spectrum in a sweep, the pilot's own spectrum in init
  // With two components the solve needs both bins of a pair at once, so the odd bin is read in the
  // cycle ahead of the pair's two reads and held.
  logic       odd_read;
  logic [6:0] odd_pair;

  assign odd_read = NUM_COMPONENTS == 2
                    && (solve_start || (running && solving && issue_count[1:0] == 2'd3 && issue_count[8:2] != 7'd127));
  assign odd_pair = solve_start ? 7'd0 : issue_count[8:2] + 7'd1;
  assign y_rd_en = issue_read || odd_read;
  assign y_rd_addr = odd_read ? {odd_pair, 1'b1} : read_address;

  // pulse table, registered inside
  logic [7:0]         table_count;
  logic [7:0]         table_bin;
  logic               table_request;
  logic signed [15:0] pulse0;
  logic signed [15:0] pulse1;

  assign table_bin = stream_mode ? {table_count[0], table_count[7:1]} : {table_count[0], bitrev7(table_count[7:1])};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_count <= 8'd0;
    end else if (solve_start || sweep_start || chan_start) begin
      table_count <= 8'd0;
    end else if (table_request) begin
      table_count <= table_count + 8'd1;
    end
  end

  nopal_pulse_table #(
    .NUM_COMPONENTS (NUM_COMPONENTS)
  ) u_pulse (
    .clk (product_clk),
    .bin (table_bin),
    .p0  (pulse0),
    .p1  (pulse1)
  );

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [13:0] saturate14(input logic signed [15:0] value);
    if (value > 16'sd8191) begin
      return 14'h1fff;
    end
    if (value < -16'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  function automatic logic signed [15:0] saturate_wide(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -34'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // channel bus gateway register
  logic               channel_valid;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] x1_re;
  logic signed [15:0] x1_im;
  logic               stream_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_valid <= 1'b0;
      ch_first <= 1'b0;
      ch_data <= 56'd0;
      stream_first <= 1'b0;
    end else begin
      ch_valid <= channel_valid;
      ch_first <= channel_valid && !stream_first;
      if (chan_start) begin
        stream_first <= 1'b0;
      end else if (channel_valid) begin
        stream_first <= 1'b1;
      end
      if (channel_valid) begin
        ch_data <= {saturate14(x1_im), saturate14(x1_re), saturate14(x_im), saturate14(x_re)};
      end
    end
  end

  // init_done rises with the last Rp write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      init_done_ev <= 1'b0;
    end else begin
      init_done_ev <= 1'b0;
      if (init_start) begin
        init_done <= 1'b0;
      end else if (rp_write && rp_address == 8'd255) begin
        init_done <= 1'b1;
        init_done_ev <= 1'b1;
      end
    end
  end

  // mu = sum of Re(W G) >> 10, rounded by 2^7 at the end
  logic signed [22:0] mu_term;
  logic signed [30:0] mu_sum;
  logic signed [30:0] mu_rounded;
  logic [8:0]         mu_count;
  logic               mu_last;
  logic               mu_add;
  logic               mu_add_second;

  assign mu_rounded = (mu_sum + 31'sd64) >>> 7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_sum <= 31'sd0;
      mu_count <= 9'd0;
      mu_last <= 1'b0;
      mu0 <= 16'd0;
      sweep_done <= 1'b0;
    end else begin
      mu_last <= 1'b0;
      sweep_done <= 1'b0;
      if (sweep_start) begin
        mu_sum <= 31'sd0;
        mu_count <= 9'd0;
      end else if (mu_add) begin
        if (!mu_add_second) begin
          mu_sum <= mu_sum + 31'(mu_term);
        end
        mu_count <= mu_count + 9'd1;
        mu_last <= mu_count == 9'(256 * NUM_COMPONENTS - 1);
      end
      if (mu_last) begin
        sweep_done <= 1'b1;
        if (mu_rounded < 31'sd0) begin
          mu0 <= 16'd0;
        end else if (mu_rounded > 31'sd65535) begin
          mu0 <= 16'hffff;
        end else begin
          mu0 <= mu_rounded[15:0];
        end
      end
    end
  end

  if (NUM_COMPONENTS == 1) begin : g_one

    // every product of a bin is taken in two halves, so each multiplier below
    // is busy in all four cycles of a pair
    assign before_bit = 1'b0;
    assign table_request = stream_mode ? token[0] : token[5];
    assign x1_re = 16'sd0;
    assign x1_im = 16'sd0;
    assign mu1 = 16'd0;
    assign mu_add_second = 1'b0;

    // due[n] is set n cycles after the read of bin f' of a pair
    logic        pair_read;
    logic [28:1] due;

    assign pair_read = running && issue_count[1:0] == 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        due <= '0;
      end else if (solve_start || sweep_start) begin
        due <= '0;
      end else begin
        due <= {due[27:1], pair_read};
      end
    end

    assign pipeline_tail = |due;

    // sweep gate, open from the start pulse until the last due slot has left
    logic sweep_clock_on;
    logic sweep_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sweep_clock_on <= 1'b0;
      end else begin
        sweep_clock_on <= solve_start || sweep_start || running || |due[28:1];
      end
    end

    nopal_clock_gate u_sweep_gate (
      .clk         (clk),
      .enable      (sweep_clock_on),
      .test_enable (scan_en),
      .gclk        (sweep_clk)
    );

    // H operands: Y and R of bin f' in one cycle, those of f'+128 held for two
    logic [31:0]        raw_y;
    logic [31:0]        raw_r;
    logic [31:0]        held_y;
    logic [31:0]        held_r;
    logic [31:0]        load_y;
    logic [31:0]        load_r;
    logic signed [15:0] hu_y_re;
    logic signed [15:0] hu_y_im;
    logic signed [16:0] hu_r0;
    logic signed [16:0] hu_r1;

    assign raw_y = y_rd_data;
    assign raw_r = solving ? {16'd0, UNITY} : chest_rdata[63:32];
    assign load_y = due[4] ? held_y : raw_y;
    assign load_r = due[4] ? held_r : raw_r;

    always_ff @(posedge sweep_clk) begin
      if (due[3]) begin
        held_y <= raw_y;
        held_r <= raw_r;
      end
    end

    // real part from (R_re, -R_im), then the imaginary part from the swapped (R_im, R_re)
    always_ff @(posedge sweep_clk) begin
      if (due[2] || due[4]) begin
        hu_y_re <= load_y[15:0];
        hu_y_im <= load_y[31:16];
        hu_r0 <= 17'($signed(load_r[15:0]));
        hu_r1 <= -17'($signed(load_r[31:16]));
      end else begin
        hu_r0 <= -hu_r1;
        hu_r1 <= hu_r0;
      end
    end

    logic signed [24:0] hu_re_high;
    logic signed [24:0] hu_im_high;
    logic signed [25:0] hu_low;
    logic signed [33:0] hu_sum;
    logic signed [15:0] h_next;
    logic signed [15:0] h_part;
    logic signed [15:0] h_real;

    // The two upper products are registered apart and summed with the rest in the next stage,
    // because their sum after the products was the slowest path of the block at 6.667 ns.
    always_ff @(posedge sweep_clk) begin
      hu_re_high <= hu_y_re * $signed(hu_r0[16:8]);
      hu_im_high <= hu_y_im * $signed(hu_r1[16:8]);
      hu_low <= hu_y_re * $signed({1'b0, hu_r0[7:0]}) + hu_y_im * $signed({1'b0, hu_r1[7:0]});
    end

    assign hu_sum = ((34'(hu_re_high) + 34'(hu_im_high)) <<< 8) + 34'(hu_low) + 34'sd64;
    assign h_next = saturate_wide(hu_sum >>> 7);

    always_ff @(posedge sweep_clk) begin
      h_part <= h_next;
      if (due[5]) begin
        h_real <= h_part;
      end
    end

    // P H for both bins, then |G|^2 for both; the stream feeds H from chest
    logic [31:0]        g_select;
    logic [31:0]        h_second;
    logic               squaring;
    logic [31:0]        gu_b;
    logic signed [15:0] gu_a_re;
    logic signed [15:0] gu_a_im;

    assign gu_b = stream_mode ? chest_rdata[31:0] : g_select;
    assign gu_a_re = squaring ? g_select[15:0] : pulse0;
    assign gu_a_im = squaring ? g_select[31:16] : pulse0;

    logic signed [23:0] gu_re_high;
    logic signed [24:0] gu_re_low;
    logic signed [23:0] gu_im_high;
    logic signed [24:0] gu_im_low;

    always_ff @(posedge product_clk) begin
      gu_re_high <= gu_a_re * $signed(gu_b[15:8]);
      gu_re_low <= gu_a_re * $signed({1'b0, gu_b[7:0]});
      gu_im_high <= gu_a_im * $signed(gu_b[31:24]);
      gu_im_low <= gu_a_im * $signed({1'b0, gu_b[23:16]});
    end

    logic signed [31:0] gu_re;
    logic signed [31:0] gu_im;
    logic signed [31:0] gu_re_rounded;
    logic signed [31:0] gu_im_rounded;
    logic signed [15:0] g_re_next;
    logic signed [15:0] g_im_next;

    assign gu_re = (32'(gu_re_high) <<< 8) + 32'(gu_re_low);
    assign gu_im = (32'(gu_im_high) <<< 8) + 32'(gu_im_low);
    assign gu_re_rounded = gu_re + 32'sd8192;
    assign gu_im_rounded = gu_im + 32'sd8192;
    assign g_re_next = saturate16(gu_re_rounded[31:14]);
    assign g_im_next = saturate16(gu_im_rounded[31:14]);

    // squaring selects the stream's operands when low, so it stays on the free-running clock
    always_ff @(posedge clk) begin
      squaring <= due[8] || due[9];
    end

    always_ff @(posedge sweep_clk) begin
      if (due[6]) begin
        g_select <= {h_part, h_real};
      end else if (due[7]) begin
        g_select <= {h_next, h_part};
      end else begin
        g_select <= {g_im_next, g_re_next};
      end
      if (due[8]) begin
        h_second <= g_select;
      end
    end

    // a stream word is taken into x once, the cycle before it goes out on the channel bus
    logic x_load;

    assign x_load = (stream_mode && token[2]) || due[8] || due[9];

    always_ff @(posedge product_clk) begin
      if (x_load) begin
        x_re <= g_re_next;
        x_im <= g_im_next;
      end
    end

    assign channel_valid = stream_mode && token[3];

    // H of bin f' is written from the operand register, that of f'+128 two cycles after it
    logic [6:0] h_pair;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        h_pair <= 7'd0;
      end else if (sweep_start) begin
        h_pair <= 7'd0;
      end else if (due[10] && !solving) begin
        h_pair <= h_pair + 7'd1;
      end
    end

    assign h_write = (due[7] || due[10]) && !solving;
    assign h_address = {h_pair, due[10]};
    assign h_data = due[10] ? h_second : g_select;

    // denominator: |X|^2 + delta per bin in init, pair sum + sigma^2 in a sweep
    logic [26:0] config_value;
    logic [15:0] config_word;
    logic [31:0] power;
    logic [31:0] denominator;
    logic [32:0] denominator_sum;

    assign config_word = solving ? init_delta : sweep_sigma2;
    assign denominator_sum = 33'(power) + 33'(due[12] && !solving ? denominator : 32'(config_value));

    always_ff @(posedge sweep_clk) begin
      config_value <= 27'(config_word[11:0]) << config_word[15:12];
      power <= 32'(gu_re) + 32'(gu_im);
      if (denominator_sum[32]) begin
        denominator <= 32'hffff_ffff;
      end else begin
        denominator <= denominator_sum[31:0];
      end
    end

    logic [15:0] recip;
    logic [4:0]  recip_shift;

    nopal_est_recip u_recip (
      .clk      (sweep_clk),
      .value    (denominator),
      .mantissa (recip),
      .shift    (recip_shift)
    );

    // G parts in the order Re G(f'), -Im G(f'), Re G(f'+128), -Im G(f'+128), one a cycle
    logic signed [15:0] g_stash;
    logic signed [16:0] line_in;
    logic signed [16:0] line [14];

    assign line_in = due[10] || due[12] ? -17'(g_stash) : 17'(x_re);

    always_ff @(posedge sweep_clk) begin
      if (due[9] || due[11]) begin
        g_stash <= x_im;
      end
      line[0] <= line_in;
      for (int i = 1; i < 14; i++) begin
        line[i] <= line[i - 1];
      end
    end

    // conj(G) r 2^(k - base), one part a cycle; init takes r per bin, a sweep per pair
    logic               direct;
    logic               hold_recip;
    logic [14:0]        recip_held;
    logic [4:0]         shift_held;
    logic [15:0]        scale;
    logic [4:0]         scale_shift;
    logic signed [16:0] wu_g;

    assign direct = solving ? due[19] : due[20];
    assign hold_recip = solving ? due[19] || due[20] : due[20];
    // r always has bit 15 set
    assign scale = {1'b1, direct ? recip[14:0] : recip_held};
    assign scale_shift = direct ? recip_shift : shift_held;
    assign wu_g = solving ? line[9] : line[10];

    always_ff @(posedge sweep_clk) begin
      if (hold_recip) begin
        recip_held <= recip[14:0];
        shift_held <= recip_shift;
      end
    end

    logic signed [25:0] wu_high;
    logic signed [25:0] wu_low;
    logic signed [6:0]  amount;
    logic [4:0]         half_place;
    logic               amount_positive;
    logic signed [33:0] half;
    logic signed [33:0] scaled;
    logic [4:0]         shift;
    logic               shift_positive;

    assign amount = (solving ? RP_BASE : W_BASE) - $signed({2'b00, scale_shift});
    assign half = amount_positive ? 34'sd1 <<< half_place : 34'sd0;

    always_ff @(posedge sweep_clk) begin
      wu_high <= wu_g * $signed({1'b0, scale[15:8]});
      wu_low <= wu_g * $signed({1'b0, scale[7:0]});
      half_place <= 5'(amount - 7'sd1);
      amount_positive <= amount >= 7'sd1;
      scaled <= (34'(wu_high) <<< 8) + 34'(wu_low) + half;
      shift <= half_place;
      shift_positive <= amount_positive;
    end

    // the rounding half of 2^(base - k) is added ahead of the shift, which keeps the
    // increment off the shifter's path; a non-positive shift saturates unless the product is zero
    logic signed [33:0] aligned;
    logic               above;
    logic               below;
    logic signed [15:0] w_out;
    logic signed [15:0] w_real;

    always_comb begin
      if (shift_positive) begin
        aligned = (scaled >>> 1) >>> shift;
      end else if (scaled == 34'sd0) begin
        aligned = 34'sd0;
      end else begin
        aligned = scaled[33] ? -34'sd1048576 : 34'sd1048576;
      end
    end

    assign above = !aligned[33] && |aligned[32:15];
    assign below = aligned[33] && !(&aligned[32:15]);

    always_ff @(posedge sweep_clk) begin
      if (above) begin
        w_out <= 16'sh7fff;
      end else if (below) begin
        w_out <= 16'sh8000;
      end else begin
        w_out <= aligned[15:0];
      end
    end

    // Rp into chest in init, W0 into weights in a sweep
    logic       part_real;
    logic       write_first;
    logic       write_second;
    logic [6:0] write_pair;

    assign part_real = solving ? due[22] || due[24] : due[23] || due[25];
    assign write_first = solving ? due[23] : due[24];
    assign write_second = solving ? due[25] : due[26];

    always_ff @(posedge sweep_clk) begin
      if (part_real) begin
        w_real <= w_out;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pair <= 7'd0;
      end else if (solve_start || sweep_start) begin
        write_pair <= 7'd0;
      end else if (write_second) begin
        write_pair <= write_pair + 7'd1;
      end
    end

    assign rp_write = solving && (write_first || write_second);
    assign rp_address = {write_pair, write_second};
    assign rp_data = {w_out, w_real};
    assign weight_write = !solving && (write_first || write_second);
    assign weight_address = {write_pair, write_second};
    assign weight_data = {32'd0, w_out, w_real};

    // mu terms: each W part times its own G part as it leaves the scaling
    logic signed [24:0] mu_high;
    logic signed [24:0] mu_low;
    logic signed [32:0] mu_product;
    logic signed [32:0] mu_real;

    always_ff @(posedge sweep_clk) begin
      mu_high <= w_out * $signed(line[13][16:8]);
      mu_low <= w_out * $signed({1'b0, line[13][7:0]});
    end

    assign mu_product = (33'(mu_high) <<< 8) + 33'(mu_low);

    always_ff @(posedge sweep_clk) begin
      if (due[24] || due[26]) begin
        mu_real <= mu_product;
      end
      mu_term <= 23'((34'(mu_real) + 34'(mu_product)) >>> 10);
    end

    assign mu_add = (due[26] || due[28]) && !solving;

  end else begin : g_two
    // stage[n] marks x(n - 1), the stage after z0, z1
    logic [20:0] stage;
    logic        z0_valid;

    assign z0_valid = stream_mode ? token[1] : token[5];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= 21'd0;
      end else begin
        stage <= {stage[19:0], z0_valid};
      end
    end

    logic [31:0] h_word;
    logic [31:0] out_word;
    logic [7:0]  h_count;
    logic [7:0]  out_count;
    logic        out_write;

    assign h_write = token[5] && !solving && !stream_mode;
    assign out_write = stage[17] && !stream_mode;
    assign h_address = h_count;
    assign h_data = h_word;
    assign rp_write = out_write && solving;
    assign rp_address = out_count;
    assign rp_data = out_word;
    assign table_request = stream_mode ? token[0] : token[4];
    assign channel_valid = stream_mode && stage[1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        h_count <= 8'd0;
        out_count <= 8'd0;
      end else begin
        if (solve_start || sweep_start) begin
          h_count <= 8'd0;
          out_count <= 8'd0;
        end else begin
          if (h_write) begin
            h_count <= h_count + 8'd1;
          end
          if (out_write) begin
            out_count <= out_count + 8'd1;
          end
        end
      end
    end

    // H = Yp Rp; during init the pilot spectrum passes through at unity
    logic signed [15:0] h_a_re;
    logic signed [15:0] h_a_im;
    logic signed [15:0] h_b_re;
    logic signed [15:0] h_b_im;
    logic signed [15:0] h_re;
    logic signed [15:0] h_im;

    assign h_a_re = y_rd_data[15:0];
    assign h_a_im = y_rd_data[31:16];
    assign h_b_re = solving ? UNITY : chest_rdata[47:32];
    assign h_b_im = solving ? 16'sd0 : chest_rdata[63:48];

    nopal_cmul #(
      .A_WIDTH     (16),
      .B_WIDTH     (16),
      .OUT_WIDTH   (16),
      .SHIFT       (7),
      .A_SUM_AHEAD (1'b1)
    ) u_h_mul (
      .clk  (product_clk),
      .a_re (h_a_re),
      .a_im (h_a_im),
      .b_re (h_b_re),
      .b_im (h_b_im),
      .p_re (h_re),
      .p_im (h_im)
    );

    always_ff @(posedge product_clk) begin
      h_word <= {h_im, h_re};
    end

    logic signed [15:0] pulse_q;

    assign pulse_q = pulse0;

    // X or G = P Z, two half products then 2^14 down
    logic signed [15:0] z_re;
    logic signed [15:0] z_im;
    logic signed [23:0] pz_re_high;
    logic signed [24:0] pz_re_low;
    logic signed [23:0] pz_im_high;
    logic signed [24:0] pz_im_low;

    assign z_re = stream_mode ? chest_rdata[15:0] : h_word[15:0];
    assign z_im = stream_mode ? chest_rdata[31:16] : h_word[31:16];

    always_ff @(posedge product_clk) begin
      pz_re_high <= pulse_q * $signed(z_re[15:8]);
      pz_re_low <= pulse_q * $signed({1'b0, z_re[7:0]});
      pz_im_high <= pulse_q * $signed(z_im[15:8]);
      pz_im_low <= pulse_q * $signed({1'b0, z_im[7:0]});
    end

    logic signed [31:0] pz_re;
    logic signed [31:0] pz_im;
    logic signed [17:0] pz_re_kept;
    logic signed [17:0] pz_im_kept;

    assign pz_re = (32'(pz_re_high) <<< 8) + 32'(pz_re_low) + 32'sd8192;
    assign pz_im = (32'(pz_im_high) <<< 8) + 32'(pz_im_low) + 32'sd8192;
    assign pz_re_kept = pz_re[31:14];
    assign pz_im_kept = pz_im[31:14];

    // pair slots hold X or G until the reciprocal is back
    logic [7:0]         slot_in_count;
    logic [7:0]         slot_w_count;
    logic [7:0]         slot_mu_count;
    logic signed [15:0] slot_re [4][2];
    logic signed [16:0] slot_nim [4][2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_in_count <= 8'd0;
        slot_w_count <= 8'd0;
        slot_mu_count <= 8'd0;
      end else if (solve_start || sweep_start) begin
        slot_in_count <= 8'd0;
        slot_w_count <= 8'd0;
        slot_mu_count <= 8'd0;
      end else begin
        if (stage[1] && !stream_mode) begin
          slot_in_count <= slot_in_count + 8'd1;
        end
        if (stage[13] && !stream_mode) begin
          slot_w_count <= slot_w_count + 8'd1;
        end
        if (out_write) begin
          slot_mu_count <= slot_mu_count + 8'd1;
        end
      end
    end

    always_ff @(posedge product_clk) begin
      if (stage[1] && !stream_mode) begin
        slot_re[slot_in_count[2:1]][slot_in_count[0]] <= x_re;
        slot_nim[slot_in_count[2:1]][slot_in_count[0]] <= -17'(x_im);
      end
    end

    // |X|^2 from half products
    logic signed [23:0] square_re_high;
    logic signed [24:0] square_re_low;
    logic signed [23:0] square_im_high;
    logic signed [24:0] square_im_low;
    logic [30:0]        square_re;
    logic [30:0]        square_im;
    logic [31:0]        power;

    logic signed [15:0] square_in_re;
    logic signed [15:0] square_in_im;

    always_ff @(posedge product_clk) begin
      square_re_high <= square_in_re * $signed(square_in_re[15:8]);
      square_re_low <= square_in_re * $signed({1'b0, square_in_re[7:0]});
      square_im_high <= square_in_im * $signed(square_in_im[15:8]);
      square_im_low <= square_in_im * $signed({1'b0, square_in_im[7:0]});
      square_re <= 31'((32'(square_re_high) <<< 8) + 32'(square_re_low));
      square_im <= 31'((32'(square_im_high) <<< 8) + 32'(square_im_low));
      power <= 32'(square_re) + 32'(square_im);
    end

    // denominator: |X|^2 + delta per bin in init, pair sum + sigma^2 in a sweep
    logic [26:0] config_value;
    logic [15:0] config_word;
    logic [31:0] pair_base;
    logic [32:0] denominator_sum;
    logic [31:0] denominator;
    logic        power_second;

    assign config_word = solving ? init_delta : sweep_sigma2;
    assign denominator_sum = 33'(power) + 33'(pair_base);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        power_second <= 1'b0;
      end else if (solve_start || sweep_start) begin
        power_second <= 1'b0;
      end else if (stage[4]) begin
        power_second <= !power_second;
      end
    end

    always_ff @(posedge product_clk) begin
      config_value <= 27'(config_word[11:0]) << config_word[15:12];
      if (solving) begin
        pair_base <= 32'(config_value);
      end else if (stage[4] && !power_second) begin
        pair_base <= power + 32'(config_value);
      end
      if (denominator_sum[32]) begin
        denominator <= 32'hffff_ffff;
      end else begin
        denominator <= denominator_sum[31:0];
      end
    end

    logic [15:0] recip;
    logic [4:0]  recip_shift;
    logic [15:0] recip_q;
    logic [4:0]  recip_shift_q;

    logic [31:0] recip_value;

    nopal_est_recip u_recip (
      .clk      (product_clk),
      .value    (recip_value),
      .mantissa (recip),
      .shift    (recip_shift)
    );

    always_ff @(posedge product_clk) begin
      recip_q <= recip;
      recip_shift_q <= recip_shift;
    end

    // conj(X) times the reciprocal; a sweep's first bin waits for its pair's reciprocal
    logic               use_direct;
    logic [15:0]        scale;
    logic [4:0]         scale_shift;
    logic signed [15:0] w_x_re;
    logic signed [16:0] w_x_nim;

    assign use_direct = !solving && !slot_w_count[0];
    assign scale_shift = use_direct ? recip_shift : recip_shift_q;

    logic signed [24:0] scaled_re_high;
    logic signed [24:0] scaled_re_low;
    logic signed [25:0] scaled_im_high;
    logic signed [25:0] scaled_im_low;
    logic signed [6:0]  amount_1;

    always_ff @(posedge product_clk) begin
      scaled_re_high <= w_x_re * $signed({1'b0, scale[15:8]});
      scaled_re_low <= w_x_re * $signed({1'b0, scale[7:0]});
      scaled_im_high <= w_x_nim * $signed({1'b0, scale[15:8]});
      scaled_im_low <= w_x_nim * $signed({1'b0, scale[7:0]});
      amount_1 <= (solving ? RP_BASE : W_BASE) - $signed({2'b00, scale_shift});
    end

    logic signed [33:0] scaled_re;
    logic signed [33:0] scaled_im;
    logic signed [6:0]  amount_2;

    always_ff @(posedge product_clk) begin
      scaled_re <= (34'(scaled_re_high) <<< 8) + 34'(scaled_re_low);
      scaled_im <= (34'(scaled_im_high) <<< 8) + 34'(scaled_im_low);
      amount_2 <= amount_1;
    end

    // shift by base - k, keeping one bit for rounding; a non-positive shift always saturates
    function automatic logic signed [33:0] align(input logic signed [33:0] value, input logic signed [6:0] amount);
      if (amount >= 7'sd1) begin
        return value >>> (amount - 7'sd1);
      end
      if (value == 34'sd0) begin
        return 34'sd0;
      end
      return value[33] ? -34'sd1048576 : 34'sd1048576;
    endfunction

    logic signed [33:0] aligned_re;
    logic signed [33:0] aligned_im;

    always_ff @(posedge product_clk) begin
      aligned_re <= align(scaled_re, amount_2);
      aligned_im <= align(scaled_im, amount_2);
    end

    logic signed [33:0] rounded_re;
    logic signed [33:0] rounded_im;
    logic signed [15:0] out_re;
    logic signed [15:0] out_im;

    assign rounded_re = (aligned_re + 34'sd1) >>> 1;
    assign rounded_im = (aligned_im + 34'sd1) >>> 1;

    always_ff @(posedge product_clk) begin
      out_re <= saturate_wide(rounded_re);
      out_im <= saturate_wide(rounded_im);
    end

    assign out_word = {out_im, out_re};

    // mu = sum of Re(W G) >> 10, rounded by 2^7 at the end
    logic signed [15:0] mu_g_re;
    logic signed [16:0] mu_g_nim;
    logic signed [23:0] mu_re_high;
    logic signed [24:0] mu_re_low;
    logic signed [24:0] mu_im_high;
    logic signed [24:0] mu_im_low;
    logic signed [31:0] mu_re;
    logic signed [32:0] mu_im;

    logic signed [15:0] mu_w_re;
    logic signed [15:0] mu_w_im;

    always_ff @(posedge product_clk) begin
      mu_re_high <= mu_w_re * $signed(mu_g_re[15:8]);
      mu_re_low <= mu_w_re * $signed({1'b0, mu_g_re[7:0]});
      mu_im_high <= mu_w_im * $signed(mu_g_nim[16:8]);
      mu_im_low <= mu_w_im * $signed({1'b0, mu_g_nim[7:0]});
      mu_re <= (32'(mu_re_high) <<< 8) + 32'(mu_re_low);
      mu_im <= (33'(mu_im_high) <<< 8) + 33'(mu_im_low);
      mu_term <= 23'((34'(mu_re) + 34'(mu_im)) >>> 10);
    end

    // pilot feed: the bit two symbols back
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        before_bit <= 1'b0;
      end else if (init_start) begin
        before_bit <= cfg_pilot_bits[126];
      end else if (feeding && feed_count[0]) begin
        before_bit <= previous_bit;
      end
    end

    // component 1 of the pilot spectrum, the odd bin read ahead of its pair, delayed like Z0 through
    // the H multiplier
    logic [1:0]  odd_token;
    logic [31:0] parked [4];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_token <= 2'd0;
      end else begin
        odd_token <= {odd_token[0], odd_read};
      end
    end

    always_ff @(posedge product_clk) begin
      if (odd_token[1]) begin
        parked[0] <= y_rd_data;
      end
      parked[1] <= parked[0];
      parked[2] <= parked[1];
      parked[3] <= parked[2];
    end

    // P1 Z: Z1 in init, H in a sweep or the stream
    logic signed [15:0] z1_re;
    logic signed [15:0] z1_im;
    logic signed [23:0] pz1_re_high;
    logic signed [24:0] pz1_re_low;
    logic signed [23:0] pz1_im_high;
    logic signed [24:0] pz1_im_low;

    assign z1_re = solving ? parked[3][15:0] : z_re;
    assign z1_im = solving ? parked[3][31:16] : z_im;

    always_ff @(posedge product_clk) begin
      pz1_re_high <= pulse1 * $signed(z1_re[15:8]);
      pz1_re_low <= pulse1 * $signed({1'b0, z1_re[7:0]});
      pz1_im_high <= pulse1 * $signed(z1_im[15:8]);
      pz1_im_low <= pulse1 * $signed({1'b0, z1_im[7:0]});
    end

    // init rounds the sum of both products once
    logic signed [31:0] pz1_re;
    logic signed [31:0] pz1_im;
    logic signed [32:0] pilot_re;
    logic signed [32:0] pilot_im;

    assign pz1_re = (32'(pz1_re_high) <<< 8) + 32'(pz1_re_low) + 32'sd8192;
    assign pz1_im = (32'(pz1_im_high) <<< 8) + 32'(pz1_im_low) + 32'sd8192;
    assign pilot_re = 33'(pz_re) + 33'(pz1_re) - 33'sd8192;
    assign pilot_im = 33'(pz_im) + 33'(pz1_im) - 33'sd8192;

    always_ff @(posedge product_clk) begin
      if (solving) begin
        x_re <= saturate19(pilot_re[32:14]);
        x_im <= saturate19(pilot_im[32:14]);
      end else begin
        x_re <= saturate16(pz_re_kept);
        x_im <= saturate16(pz_im_kept);
      end
      x1_re <= saturate16(pz1_re[31:14]);
      x1_im <= saturate16(pz1_im[31:14]);
    end

    // pair solver timing: due[n] is set n cycles after bin f' of a pair sits in x
    logic        pair_first;
    logic [42:1] due;
    logic [1:0]  phase;
    logic        tick;

    assign pair_first = stage[1] && !stage[2] && !solving && !stream_mode;
    assign tick = phase == 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        due <= '0;
        phase <= 2'd0;
      end else begin
        due <= {due[41:1], pair_first};
        phase <= pair_first ? 2'd1 : phase + 2'd1;
      end
    end

    // the product gate serves this whole pipeline, which the sweep and the channel pass share
    assign pipeline_tail = |stage || |due;

    // G0 and G1 of both bins; the store moves one place a pair and is read at place 7
    logic [31:0]  g0a;
    logic [31:0]  g1a;
    logic [127:0] store [8];
    logic [31:0]  g0b;
    logic [31:0]  g1b;

    assign g0b = store[0][95:64];
    assign g1b = store[0][127:96];

    always_ff @(posedge product_clk) begin
      if (pair_first) begin
        g0a <= {x_im, x_re};
        g1a <= {x1_im, x1_re};
      end
      if (tick) begin
        store[0] <= {x1_im, x1_re, x_im, x_re, g1a, g0a};
        for (int i = 1; i < 8; i++) begin
          store[i] <= store[i - 1];
        end
      end
    end

    // the shared squarer takes G1 in the two free cycles of a pair
    always_comb begin
      square_in_re = x_re;
      square_in_im = x_im;
      if (due[2]) begin
        square_in_re = g1a[15:0];
        square_in_im = g1a[31:16];
      end else if (due[3]) begin
        square_in_re = g1b[15:0];
        square_in_im = g1b[31:16];
      end
    end

    // E = sum of |G|^2 + sigma^2
    logic [33:0] energy;

    always_ff @(posedge product_clk) begin
      if (due[3]) begin
        energy <= 34'(power) + 34'(config_value);
      end else if (due[4] || due[5] || due[6]) begin
        energy <= energy + 34'(power);
      end
    end

    // exact complex products, shared: det(G) in two halves, |Dm|^2 and Dn r
    logic signed [15:0] cm_a_re;
    logic signed [15:0] cm_a_im;
    logic signed [16:0] cm_b_re;
    logic signed [16:0] cm_b_im;
    logic signed [33:0] cm_re;
    logic signed [33:0] cm_im;
    logic signed [15:0] dm_re;
    logic signed [15:0] dm_im;
    logic signed [15:0] dn_re [4];
    logic signed [15:0] dn_im [4];

    always_comb begin
      cm_a_re = dn_re[3];
      cm_a_im = dn_im[3];
      cm_b_re = {1'b0, recip};
      cm_b_im = 17'sd0;
      if (due[1]) begin
        cm_a_re = g0a[15:0];
        cm_a_im = g0a[31:16];
        cm_b_re = 17'(x1_re);
        cm_b_im = 17'(x1_im);
      end else if (due[2]) begin
        cm_a_re = g1a[15:0];
        cm_a_im = g1a[31:16];
        cm_b_re = 17'($signed(g0b[15:0]));
        cm_b_im = 17'($signed(g0b[31:16]));
      end else if (due[12]) begin
        cm_a_re = dm_re;
        cm_a_im = dm_im;
        cm_b_re = 17'(dm_re);
        cm_b_im = -17'(dm_im);
      end
    end

    // the shared multiplier rounds by 2^1, so a doubled operand gives the exact product
    nopal_cmul #(
      .A_WIDTH     (17),
      .B_WIDTH     (17),
      .OUT_WIDTH   (34),
      .SHIFT       (1),
      .A_SUM_AHEAD (1'b1)
    ) u_pair_mul (
      .clk  (product_clk),
      .a_re ({cm_a_re, 1'b0}),
      .a_im ({cm_a_im, 1'b0}),
      .b_re (cm_b_re),
      .b_im (cm_b_im),
      .p_re (cm_re),
      .p_im (cm_im)
    );

    // D = G0(f') G1(f'+128) - G1(f') G0(f'+128)
    logic signed [33:0] first_re;
    logic signed [33:0] first_im;
    logic signed [33:0] det_re;
    logic signed [33:0] det_im;

    always_ff @(posedge product_clk) begin
      if (due[4]) begin
        first_re <= cm_re;
        first_im <= cm_im;
      end
      if (due[5]) begin
        det_re <= first_re - cm_re;
        det_im <= first_im - cm_im;
      end
    end

    // b brings D within 16 bits
    logic [32:0] det_bits;
    logic [5:0]  det_length;
    logic [4:0]  det_shift [5];

    assign det_bits = 33'(det_re ^ {34{det_re[33]}}) | 33'(det_im ^ {34{det_im[33]}});

    always_comb begin
      det_length = 6'd0;
      for (int i = 0; i < 33; i++) begin
        if (det_bits[i]) begin
          det_length = 6'(i + 1);
        end
      end
    end

    always_ff @(posedge product_clk) begin
      if (due[6]) begin
        det_shift[0] <= det_length > 6'd15 ? 5'(det_length - 6'd15) : 5'd0;
      end
      if (due[7]) begin
        dn_re[0] <= 16'(det_re >>> det_shift[0]);
        dn_im[0] <= 16'(det_im >>> det_shift[0]);
      end
      if (due[10]) begin
        det_shift[1] <= det_shift[0];
      end
      if (due[14]) begin
        det_shift[2] <= det_shift[1];
      end
      if (due[18]) begin
        det_shift[3] <= det_shift[2];
      end
      if (due[22]) begin
        det_shift[4] <= det_shift[3];
      end
      if (due[11]) begin
        dn_re[1] <= dn_re[0];
        dn_im[1] <= dn_im[0];
      end
      if (due[15]) begin
        dn_re[2] <= dn_re[1];
        dn_im[2] <= dn_im[1];
      end
      if (due[19]) begin
        dn_re[3] <= dn_re[2];
        dn_im[3] <= dn_im[2];
      end
    end

    // sigma^2 mantissa times E, or times r; E is split into 17-bit halves
    logic [33:0] mm_b;
    logic [28:0] mm_low;
    logic [28:0] mm_high;
    logic [45:0] mm_product;

    assign mm_b = due[7] ? energy : 34'(recip);

    always_ff @(posedge product_clk) begin
      mm_low <= sweep_sigma2[11:0] * mm_b[16:0];
      mm_high <= sweep_sigma2[11:0] * mm_b[33:17];
      mm_product <= (46'(mm_high) << 17) + 46'(mm_low);
    end

    // s keeps sigma^2 E / 2^2s below 2^31
    logic [5:0]  product_length;
    logic [6:0]  noise_length;
    logic [4:0]  noise_shift;
    logic [60:0] noise;

    always_comb begin
      product_length = 6'd0;
      for (int i = 0; i < 46; i++) begin
        if (mm_product[i]) begin
          product_length = 6'(i + 1);
        end
      end
    end

    assign noise_length = product_length == 6'd0 ? 7'd0 : 7'(product_length) + 7'(sweep_sigma2[15:12]);

    always_ff @(posedge product_clk) begin
      if (due[9]) begin
        noise_shift <= noise_length > 7'd31 ? 5'((noise_length - 7'd30) >> 1) : 5'd0;
        noise <= 61'(mm_product) << sweep_sigma2[15:12];
      end
    end

    logic [4:0]        shift_next;
    logic [4:0]        shift;
    logic [4:0]        shift_gap;
    logic signed [7:0] amount_base [5];

    assign shift_next = noise_shift > det_shift[0] ? noise_shift : det_shift[0];

    always_ff @(posedge product_clk) begin
      if (due[10]) begin
        shift <= shift_next;
        shift_gap <= shift_next - det_shift[0];
        amount_base[0] <= 8'sd23 + 8'({shift_next, 1'b0}) - 8'(det_shift[0]);
      end
      if (due[14]) begin
        amount_base[1] <= amount_base[0];
      end
      if (due[18]) begin
        amount_base[2] <= amount_base[1];
      end
      if (due[22]) begin
        amount_base[3] <= amount_base[2];
      end
      if (due[26]) begin
        amount_base[4] <= amount_base[3];
      end
    end

    // scaled determinant |Dm|^2 + sigma^2 E / 2^2s
    logic [30:0] noise_scaled;
    logic [31:0] pair_denominator;

    always_ff @(posedge product_clk) begin
      if (due[11]) begin
        dm_re <= dn_re[0] >>> shift_gap;
        dm_im <= dn_im[0] >>> shift_gap;
        noise_scaled <= 31'(noise >> {shift, 1'b0});
      end
      if (due[15]) begin
        pair_denominator <= 32'(cm_re) + 32'(noise_scaled);
      end
    end

    assign recip_value = solving ? denominator : pair_denominator;

    // q = Dn r and t = sigma^2 r / 2^b, then both within 16 bits
    logic signed [31:0] q_re;
    logic signed [31:0] q_im;
    logic [42:0]        t_full;
    logic [4:0]         k_held;
    logic [5:0]         q_bits;
    logic [5:0]         t_bits;
    logic [4:0]         unit_shift;
    logic [31:0]        q_magnitude;

    assign q_magnitude = 32'(q_re ^ {32{q_re[31]}}) | 32'(q_im ^ {32{q_im[31]}});

    always_comb begin
      q_bits = 6'd0;
      for (int i = 0; i < 31; i++) begin
        if (q_magnitude[i]) begin
          q_bits = 6'(i + 1);
        end
      end
      t_bits = 6'd0;
      for (int i = 0; i < 43; i++) begin
        if (t_full[i]) begin
          t_bits = 6'(i + 1);
        end
      end
    end

    always_ff @(posedge product_clk) begin
      if (due[26]) begin
        q_re <= 32'(cm_re);
        q_im <= 32'(cm_im);
        t_full <= (43'(mm_product) << sweep_sigma2[15:12]) >> det_shift[4];
        k_held <= recip_shift;
      end
      if (due[27]) begin
        unit_shift <= (q_bits > t_bits ? q_bits : t_bits) > 6'd16 ? 5'((q_bits > t_bits ? q_bits : t_bits) - 6'd16) : 5'd0;
      end
    end

    logic signed [16:0] qn_re;
    logic signed [16:0] qn_im;
    logic [15:0]        tn;
    logic signed [7:0]  amount;

    always_ff @(posedge product_clk) begin
      if (due[29]) begin
        qn_re <= 17'(q_re >>> unit_shift);
        qn_im <= 17'(q_im >>> unit_shift);
        tn <= 16'(t_full >> unit_shift);
        amount <= amount_base[4] - 8'(unit_shift) - 8'(k_held);
      end
    end

    // weights W0(f'), W1(f'), W0(f'+128), W1(f'+128): c conj(q) +- and conj(g) t
    logic               weight_slot;
    logic [31:0]        c_word;
    logic [31:0]        own_word;
    logic               negate;

    assign weight_slot = due[30] || due[31] || due[32] || due[33];

    always_comb begin
      c_word = store[7][127:96];
      own_word = store[7][31:0];
      negate = 1'b0;
      if (due[31]) begin
        c_word = store[7][95:64];
        own_word = store[7][63:32];
        negate = 1'b1;
      end else if (due[32]) begin
        c_word = store[7][63:32];
        own_word = store[7][95:64];
        negate = 1'b1;
      end else if (due[33]) begin
        c_word = store[7][31:0];
        own_word = store[7][127:96];
      end
    end

    logic signed [34:0] cq_re;
    logic signed [34:0] cq_im;

    nopal_cmul #(
      .A_WIDTH     (17),
      .B_WIDTH     (18),
      .OUT_WIDTH   (35),
      .SHIFT       (1),
      .A_SUM_AHEAD (1'b1)
    ) u_weight_mul (
      .clk  (product_clk),
      .a_re ({c_word[15:0], 1'b0}),
      .a_im ({c_word[31:16], 1'b0}),
      .b_re (18'(qn_re)),
      .b_im (-18'(qn_im)),
      .p_re (cq_re),
      .p_im (cq_im)
    );

    // conj(g) t on the init scaling multipliers, one cycle behind
    logic [31:0]       own [6];
    logic [15:0]       tn_held;
    logic [3:0]        negate_delay;
    logic signed [7:0] amount_delay [5];

    always_ff @(posedge product_clk) begin
      own[0] <= own_word;
      for (int i = 1; i < 6; i++) begin
        own[i] <= own[i - 1];
      end
      tn_held <= tn;
      negate_delay <= {negate_delay[2:0], negate};
      amount_delay[0] <= amount;
      for (int i = 1; i < 5; i++) begin
        amount_delay[i] <= amount_delay[i - 1];
      end
    end

    assign scale = solving ? (use_direct ? recip : recip_q) : tn_held;
    assign w_x_re = solving ? slot_re[slot_w_count[2:1]][slot_w_count[0]] : $signed(own[0][15:0]);
    assign w_x_nim = solving ? slot_nim[slot_w_count[2:1]][slot_w_count[0]] : -17'($signed(own[0][31:16]));

    logic signed [35:0] sum_re;
    logic signed [35:0] sum_im;

    always_ff @(posedge product_clk) begin
      sum_re <= (negate_delay[2] ? -36'(cq_re) : 36'(cq_re)) + 36'(scaled_re);
      sum_im <= (negate_delay[2] ? -36'(cq_im) : 36'(cq_im)) + 36'(scaled_im);
    end

    // round by 2^amount, or scale up by 2^-amount, keeping one bit for rounding
    function automatic logic signed [35:0] place(input logic signed [35:0] value, input logic signed [7:0] places);
      logic signed [17:0] clipped;
      if (places >= 8'sd1) begin
        return value >>> (places - 8'sd1);
      end
      if (value == 36'sd0) begin
        return 36'sd0;
      end
      if (places <= -8'sd16 || value > 36'sd65535 || value < -36'sd65536) begin
        return value[35] ? -36'sd1048576 : 36'sd1048576;
      end
      clipped = value[17:0];
      return 36'(clipped) <<< (8'sd1 - places);
    endfunction

    logic signed [35:0] placed_re;
    logic signed [35:0] placed_im;
    logic signed [35:0] weight_rounded_re;
    logic signed [35:0] weight_rounded_im;
    logic signed [15:0] weight_re;
    logic signed [15:0] weight_im;
    logic [31:0]        weight_first;

    always_ff @(posedge product_clk) begin
      placed_re <= place(sum_re, amount_delay[3]);
      placed_im <= place(sum_im, amount_delay[3]);
    end

    assign weight_rounded_re = (placed_re + 36'sd1) >>> 1;
    assign weight_rounded_im = (placed_im + 36'sd1) >>> 1;

    always_ff @(posedge product_clk) begin
      weight_re <= saturate36(weight_rounded_re);
      weight_im <= saturate36(weight_rounded_im);
      if (due[36] || due[38]) begin
        weight_first <= {weight_im, weight_re};
      end
    end

    function automatic logic signed [15:0] saturate36(input logic signed [35:0] value);
      if (value > 36'sd32767) begin
        return 16'sh7fff;
      end
      if (value < -36'sd32768) begin
        return 16'sh8000;
      end
      return value[15:0];
    endfunction

    // {W1, W0} of a bin in one write
    logic [6:0] weight_pair;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_pair <= 7'd0;
      end else if (sweep_start) begin
        weight_pair <= 7'd0;
      end else if (due[39]) begin
        weight_pair <= weight_pair + 7'd1;
      end
    end

    assign weight_write = due[37] || due[39];
    assign weight_address = {weight_pair, due[39]};
    assign weight_data = {weight_im, weight_re, weight_first};

    // mu terms on the weight just written and its own G
    assign mu_w_re = weight_re;
    assign mu_w_im = weight_im;
    assign mu_g_re = $signed(own[5][15:0]);
    assign mu_g_nim = -17'($signed(own[5][31:16]));
    assign mu_add = due[39] || due[40] || due[41] || due[42];
    assign mu_add_second = due[40] || due[42];

    function automatic logic signed [15:0] saturate19(input logic signed [18:0] value);
      if (value > 19'sd32767) begin
        return 16'sh7fff;
      end
      if (value < -19'sd32768) begin
        return 16'sh8000;
      end
      return value[15:0];
    endfunction

    // mu of component 1
    logic signed [30:0] mu1_sum;
    logic signed [30:0] mu1_rounded;

    assign mu1_rounded = (mu1_sum + 31'sd64) >>> 7;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mu1_sum <= 31'sd0;
        mu1 <= 16'd0;
      end else begin
        if (sweep_start) begin
          mu1_sum <= 31'sd0;
        end else if (mu_add && mu_add_second) begin
          mu1_sum <= mu1_sum + 31'(mu_term);
        end
        if (mu_last) begin
          if (mu1_rounded < 31'sd0) begin
            mu1 <= 16'd0;
          end else if (mu1_rounded > 31'sd65535) begin
            mu1 <= 16'hffff;
          end else begin
            mu1 <= mu1_rounded[15:0];
          end
        end
      end
    end

  end

endmodule
