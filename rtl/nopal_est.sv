module nopal_est
  import nopal_pkg::*;
#(
  parameter int NUM_COMPONENTS = 1
) (
  input  logic         clk,
  input  logic         rst_n,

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
    assert (NUM_COMPONENTS == 1);
  end

  localparam logic signed [15:0] PILOT_PART = 16'sd11585;
  localparam logic signed [15:0] UNITY = 16'sd128;
  localparam logic signed [6:0]  RP_BASE = 7'sd27;
  localparam logic signed [6:0]  W_BASE = 7'sd23;

  // pilot feed
  logic       feeding;
  logic [7:0] feed_count;
  logic       previous_bit;
  logic       current_bit;
  logic       even_bit;
  logic       odd_bit;

  assign current_bit = cfg_pilot_bits[feed_count[7:1]];
  assign even_bit = feed_count[1] ? previous_bit : current_bit;
  assign odd_bit = feed_count[1] ? current_bit : previous_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      feed_count <= 8'd0;
      previous_bit <= 1'b0;
      pl_valid <= 1'b0;
      pl_first <= 1'b0;
      pl_re <= 16'd0;
      pl_im <= 16'd0;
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
        pl_re <= even_bit ? -PILOT_PART : PILOT_PART;
        pl_im <= odd_bit ? -PILOT_PART : PILOT_PART;
      end else begin
        pl_re <= 16'd0;
        pl_im <= 16'd0;
      end
    end
  end

  // pilot spectrum capture into weights
  logic        capturing;
  logic [7:0]  capture_count;
  logic        capture_valid;
  logic [7:0]  capture_index;
  logic [31:0] capture_data;
  logic        solve_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      capture_count <= 8'd0;
      capture_valid <= 1'b0;
      capture_index <= 8'd0;
      solve_start <= 1'b0;
    end else begin
      capture_valid <= capturing && eng_valid && eng_tag[1:0] == SOURCE_PILOT;
      capture_index <= eng_index;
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

  always_ff @(posedge clk) begin
    capture_data <= {eng_im, eng_re};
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

  // memory addresses
  logic [7:0] read_address;
  logic [7:0] stream_address;
  logic [7:0] h_count;
  logic [7:0] out_count;
  logic       h_write;
  logic       out_write;

  assign read_address = solving ? {issue_count[8:2], 1'b0} : {issue_count[8:2], issue_count[0]};
  assign stream_address = {bitrev7(stream_count[7:1]), stream_count[0]};
  assign h_write = token[5] && !solving && !stream_mode;
  assign out_write = stage[17] && !stream_mode;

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

  // chest: H in 31:0, Rp in 63:32
  logic        chest_en;
  logic        chest_we;
  logic [7:0]  chest_addr;
  logic [63:0] chest_wdata;
  logic [63:0] chest_wmask;
  logic [63:0] chest_rdata;
  logic [31:0] h_word;
  logic [31:0] out_word;

  always_comb begin
    chest_en = 1'b0;
    chest_we = 1'b0;
    chest_addr = read_address;
    chest_wdata = {out_word, h_word};
    chest_wmask = {64{1'b1}};
    if (streaming) begin
      chest_en = 1'b1;
      chest_addr = stream_address;
    end else if (issue_read && !solving) begin
      chest_en = 1'b1;
    end else if (h_write) begin
      chest_en = 1'b1;
      chest_we = 1'b1;
      chest_addr = h_count;
      chest_wmask = {{32{1'b0}}, {32{1'b1}}};
    end else if (out_write && solving) begin
      chest_en = 1'b1;
      chest_we = 1'b1;
      chest_addr = out_count;
      chest_wmask = {{32{1'b1}}, {32{1'b0}}};
    end
  end

  nopal_sram_1p_256x64 u_chest (
    .clk   (clk),
    .en    (chest_en),
    .we    (chest_we),
    .addr  (chest_addr),
    .wdata (chest_wdata),
    .wmask (chest_wmask),
    .rdata (chest_rdata)
  );

  // weights: W0 in 31:0, W1 in 63:32; the pilot spectrum is parked here during init
  logic        weights_en;
  logic        weights_we;
  logic [7:0]  weights_addr;
  logic [63:0] weights_wdata;
  logic [63:0] weights_rdata;

  always_comb begin
    weights_en = w_rd_en;
    weights_we = 1'b0;
    weights_addr = w_rd_addr;
    weights_wdata = {32'd0, out_word};
    if (capture_valid && !capture_index[0]) begin
      weights_en = 1'b1;
      weights_we = 1'b1;
      weights_addr = capture_index;
      weights_wdata = {32'd0, capture_data};
    end else if (issue_read && solving) begin
      weights_en = 1'b1;
      weights_addr = read_address;
    end else if (out_write && !solving) begin
      weights_en = 1'b1;
      weights_we = 1'b1;
      weights_addr = out_count;
    end
  end

  nopal_sram_1p_256x64 u_weights (
    .clk   (clk),
    .en    (weights_en),
    .we    (weights_we),
    .addr  (weights_addr),
    .wdata (weights_wdata),
    .wmask ({64{1'b1}}),
    .rdata (weights_rdata)
  );

  assign w_rd_data = weights_rdata;

  // received pilot spectrum
  assign y_rd_en = issue_read && !solving;
  assign y_rd_addr = read_address;

  // H = Yp Rp; during init the parked pilot spectrum passes through at unity
  logic signed [15:0] h_a_re;
  logic signed [15:0] h_a_im;
  logic signed [15:0] h_b_re;
  logic signed [15:0] h_b_im;
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;

  assign h_a_re = solving ? weights_rdata[15:0] : y_rd_data[15:0];
  assign h_a_im = solving ? weights_rdata[31:16] : y_rd_data[31:16];
  assign h_b_re = solving ? UNITY : chest_rdata[47:32];
  assign h_b_im = solving ? 16'sd0 : chest_rdata[63:48];

  nopal_cmul #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OUT_WIDTH (16),
    .SHIFT     (7)
  ) u_h_mul (
    .clk  (clk),
    .a_re (h_a_re),
    .a_im (h_a_im),
    .b_re (h_b_re),
    .b_im (h_b_im),
    .p_re (h_re),
    .p_im (h_im)
  );

  always_ff @(posedge clk) begin
    h_word <= {h_im, h_re};
  end

  // pulse table, registered inside
  logic [7:0]         table_count;
  logic [7:0]         table_bin;
  logic               table_request;
  logic signed [15:0] pulse0;
  logic signed [15:0] pulse1;
  logic signed [15:0] pulse_q;

  assign table_request = stream_mode ? token[0] : token[4];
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
    .clk (clk),
    .bin (table_bin),
    .p0  (pulse0),
    .p1  (pulse1)
  );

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

  always_ff @(posedge clk) begin
    pz_re_high <= pulse_q * $signed(z_re[15:8]);
    pz_re_low <= pulse_q * $signed({1'b0, z_re[7:0]});
    pz_im_high <= pulse_q * $signed(z_im[15:8]);
    pz_im_low <= pulse_q * $signed({1'b0, z_im[7:0]});
  end

  logic signed [31:0] pz_re;
  logic signed [31:0] pz_im;
  logic signed [17:0] pz_re_kept;
  logic signed [17:0] pz_im_kept;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;

  assign pz_re = (32'(pz_re_high) <<< 8) + 32'(pz_re_low) + 32'sd8192;
  assign pz_im = (32'(pz_im_high) <<< 8) + 32'(pz_im_low) + 32'sd8192;
  assign pz_re_kept = pz_re[31:14];
  assign pz_im_kept = pz_im[31:14];

  always_ff @(posedge clk) begin
    x_re <= saturate16(pz_re_kept);
    x_im <= saturate16(pz_im_kept);
  end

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

  // channel bus gateway register
  logic stream_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_valid <= 1'b0;
      ch_first <= 1'b0;
      ch_data <= 56'd0;
      stream_first <= 1'b0;
    end else begin
      ch_valid <= stream_mode && stage[1];
      ch_first <= stream_mode && stage[1] && !stream_first;
      if (chan_start) begin
        stream_first <= 1'b0;
      end else if (stream_mode && stage[1]) begin
        stream_first <= 1'b1;
      end
      if (stream_mode && stage[1]) begin
        ch_data <= {28'd0, saturate14(x_im), saturate14(x_re)};
      end
    end
  end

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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    square_re_high <= x_re * $signed(x_re[15:8]);
    square_re_low <= x_re * $signed({1'b0, x_re[7:0]});
    square_im_high <= x_im * $signed(x_im[15:8]);
    square_im_low <= x_im * $signed({1'b0, x_im[7:0]});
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

  assign config_word = solving ? cfg_delta : cfg_sigma2;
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

  always_ff @(posedge clk) begin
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

  nopal_est_recip u_recip (
    .clk      (clk),
    .value    (denominator),
    .mantissa (recip),
    .shift    (recip_shift)
  );

  always_ff @(posedge clk) begin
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
  assign scale = use_direct ? recip : recip_q;
  assign scale_shift = use_direct ? recip_shift : recip_shift_q;
  assign w_x_re = slot_re[slot_w_count[2:1]][slot_w_count[0]];
  assign w_x_nim = slot_nim[slot_w_count[2:1]][slot_w_count[0]];

  logic signed [24:0] scaled_re_high;
  logic signed [24:0] scaled_re_low;
  logic signed [25:0] scaled_im_high;
  logic signed [25:0] scaled_im_low;
  logic signed [6:0]  amount_1;

  always_ff @(posedge clk) begin
    scaled_re_high <= w_x_re * $signed({1'b0, scale[15:8]});
    scaled_re_low <= w_x_re * $signed({1'b0, scale[7:0]});
    scaled_im_high <= w_x_nim * $signed({1'b0, scale[15:8]});
    scaled_im_low <= w_x_nim * $signed({1'b0, scale[7:0]});
    amount_1 <= (solving ? RP_BASE : W_BASE) - $signed({2'b00, scale_shift});
  end

  logic signed [33:0] scaled_re;
  logic signed [33:0] scaled_im;
  logic signed [6:0]  amount_2;

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    aligned_re <= align(scaled_re, amount_2);
    aligned_im <= align(scaled_im, amount_2);
  end

  logic signed [33:0] rounded_re;
  logic signed [33:0] rounded_im;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;

  assign rounded_re = (aligned_re + 34'sd1) >>> 1;
  assign rounded_im = (aligned_im + 34'sd1) >>> 1;

  function automatic logic signed [15:0] saturate_wide(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -34'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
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
  logic signed [22:0] mu_term;
  logic signed [30:0] mu_sum;

  assign mu_g_re = slot_re[slot_mu_count[2:1]][slot_mu_count[0]];
  assign mu_g_nim = slot_nim[slot_mu_count[2:1]][slot_mu_count[0]];

  always_ff @(posedge clk) begin
    mu_re_high <= out_re * $signed(mu_g_re[15:8]);
    mu_re_low <= out_re * $signed({1'b0, mu_g_re[7:0]});
    mu_im_high <= out_im * $signed(mu_g_nim[16:8]);
    mu_im_low <= out_im * $signed({1'b0, mu_g_nim[7:0]});
    mu_re <= (32'(mu_re_high) <<< 8) + 32'(mu_re_low);
    mu_im <= (33'(mu_im_high) <<< 8) + 33'(mu_im_low);
    mu_term <= 23'((34'(mu_re) + 34'(mu_im)) >>> 10);
  end

  logic [8:0] mu_count;
  logic       mu_last;
  logic signed [30:0] mu_rounded;

  assign mu_rounded = (mu_sum + 31'sd64) >>> 7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_sum <= 31'sd0;
      mu_count <= 9'd0;
      mu_last <= 1'b0;
      mu0 <= 16'd0;
      sweep_done <= 1'b0;
      init_done <= 1'b0;
      init_done_ev <= 1'b0;
    end else begin
      mu_last <= 1'b0;
      sweep_done <= 1'b0;
      init_done_ev <= 1'b0;
      if (sweep_start) begin
        mu_sum <= 31'sd0;
        mu_count <= 9'd0;
      end else if (stage[20] && !solving && !stream_mode) begin
        mu_sum <= mu_sum + 31'(mu_term);
        mu_count <= mu_count + 9'd1;
        mu_last <= mu_count == 9'd255;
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
      if (init_start) begin
        init_done <= 1'b0;
      end else if (out_write && solving && out_count == 8'd255) begin
        init_done <= 1'b1;
        init_done_ev <= 1'b1;
      end
    end
  end

  assign mu1 = 16'd0;

endmodule
