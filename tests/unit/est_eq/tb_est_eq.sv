`timescale 1ns / 1ps

module tb_est_eq #(
  parameter int NUM_COMPONENTS = 1
);
  import nopal_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = !clk;

  logic [127:0] cfg_pilot_bits;
  logic [15:0]  cfg_sigma2;
  logic [15:0]  cfg_delta;
  logic         init_start = 1'b0;
  logic         init_done;
  logic         init_done_ev;
  logic         pl_valid;
  logic         pl_first;
  logic [15:0]  pl_re;
  logic [15:0]  pl_im;
  logic         eng_valid = 1'b0;
  logic         eng_first = 1'b0;
  logic [7:0]   eng_index = 8'd0;
  logic [15:0]  eng_re = 16'd0;
  logic [15:0]  eng_im = 16'd0;
  logic [3:0]   eng_tag = 4'd0;
  logic         est_sweep_start = 1'b0;
  logic         sweep_done;
  logic         y_rd_en;
  logic [7:0]   y_rd_addr;
  logic [31:0]  y_rd_data;
  logic         w_rd_en;
  logic [7:0]   w_rd_addr;
  logic [63:0]  w_rd_data;
  logic         chan_start = 1'b0;
  logic         ch_valid;
  logic         ch_first;
  logic [55:0]  ch_data;
  logic [15:0]  mu0;
  logic [15:0]  mu1;
  logic         eq_sweep_start = 1'b0;
  logic         sweep_pass2 = 1'b0;
  logic         sweep_sbs = 1'b0;
  logic         if_valid = 1'b0;
  logic [55:0]  if_data = 56'd0;
  logic         eq_valid;
  logic         eq_first;
  logic [15:0]  eq_re;
  logic [15:0]  eq_im;
  logic [1:0]   eq_tag;
  logic         drain_start = 1'b0;
  logic         dec_valid;
  logic [15:0]  dec_data;
  logic         dec_last;
  logic         dec_ready = 1'b0;

  nopal_est #(.NUM_COMPONENTS(NUM_COMPONENTS)) u_est (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_pilot_bits (cfg_pilot_bits),
    .cfg_sigma2     (cfg_sigma2),
    .cfg_delta      (cfg_delta),
    .init_start     (init_start),
    .init_done      (init_done),
    .init_done_ev   (init_done_ev),
    .pl_valid       (pl_valid),
    .pl_first       (pl_first),
    .pl_re          (pl_re),
    .pl_im          (pl_im),
    .eng_valid      (eng_valid),
    .eng_first      (eng_first),
    .eng_index      (eng_index),
    .eng_re         (eng_re),
    .eng_im         (eng_im),
    .eng_tag        (eng_tag),
    .sweep_start    (est_sweep_start),
    .sweep_done     (sweep_done),
    .y_rd_en        (y_rd_en),
    .y_rd_addr      (y_rd_addr),
    .y_rd_data      (y_rd_data),
    .w_rd_en        (w_rd_en),
    .w_rd_addr      (w_rd_addr),
    .w_rd_data      (w_rd_data),
    .chan_start     (chan_start),
    .ch_valid       (ch_valid),
    .ch_first       (ch_first),
    .ch_data        (ch_data),
    .mu0            (mu0),
    .mu1            (mu1)
  );

  nopal_eq #(.NUM_COMPONENTS(NUM_COMPONENTS)) u_eq (
    .clk         (clk),
    .rst_n       (rst_n),
    .eng_valid   (eng_valid),
    .eng_first   (eng_first),
    .eng_index   (eng_index),
    .eng_re      (eng_re),
    .eng_im      (eng_im),
    .eng_tag     (eng_tag),
    .sweep_start (eq_sweep_start),
    .sweep_pass2 (sweep_pass2),
    .sweep_sbs   (sweep_sbs),
    .w_rd_en     (w_rd_en),
    .w_rd_addr   (w_rd_addr),
    .w_rd_data   (w_rd_data),
    .y_rd_en     (y_rd_en),
    .y_rd_addr   (y_rd_addr),
    .y_rd_data   (y_rd_data),
    .if_valid    (if_valid),
    .if_data     (if_data),
    .eq_valid    (eq_valid),
    .eq_first    (eq_first),
    .eq_re       (eq_re),
    .eq_im       (eq_im),
    .eq_tag      (eq_tag),
    .drain_start (drain_start),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .dec_last    (dec_last),
    .dec_ready   (dec_ready)
  );

  // vectors
  logic [127:0] pilot_bits_file [1];
  logic [15:0]  config_file [2];
  logic [31:0]  pilot_feed [256];
  logic [31:0]  pilot_out [256];
  logic [31:0]  rp_expected [256];
  logic [31:0]  y_pilot [256];
  logic [31:0]  h_expected [256];
  logic [63:0]  w_expected [256];
  logic [15:0]  mu_expected [2];
  logic [55:0]  chan_expected [256];
  logic [31:0]  y_data [256];
  logic [31:0]  eq1_expected [256];
  logic [55:0]  if_words [128];
  logic [31:0]  eq2_expected [256];
  logic [31:0]  sbs_out [256];
  logic [15:0]  llr_expected [128];
  logic [15:0]  changes [5];
  logic [127:0] pilot_bits_new [1];
  logic [31:0]  pilot_feed_new [256];
  logic [31:0]  rp_early [256];
  logic [31:0]  rp_early_new [256];
  logic [31:0]  rp_late [256];
  logic [31:0]  rp_late_new [256];
  logic [63:0]  w_sigma2 [256];

  string folder;
  int    errors = 0;
  int    cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // latencies that the schedule relies on; latency_skew moves every expected value, to see the check fail
  int latency_skew = 0;

  task automatic check_latency(input string what, input int got, input int want);
    if (got != want + latency_skew) begin
      errors++;
      $display("MISMATCH %s latency: got %0d cycles, want %0d", what, got, want + latency_skew);
    end
  endtask

  int mismatches [string];

  task automatic check(input string what, input int index, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      errors++;
      mismatches[what] = mismatches.exists(what) ? mismatches[what] + 1 : 1;
      if (mismatches[what] <= 4) begin
        $display("MISMATCH %s[%0d]: got %h, want %h", what, index, got, want);
      end
    end
  endtask

  task automatic drive_engine(input logic [3:0] tag, input logic [31:0] words [256]);
    for (int n = 0; n < 256; n++) begin
      @(posedge clk);
      eng_valid <= 1'b1;
      eng_first <= n == 0;
      eng_index <= 8'(n);
      eng_re <= words[n][15:0];
      eng_im <= words[n][31:16];
      eng_tag <= tag;
    end
    @(posedge clk);
    eng_valid <= 1'b0;
    eng_first <= 1'b0;
  endtask

  // captured engine inputs
  int   eq_count = 0;
  int   eq_first_cycle = -1;
  logic [31:0] eq_seen [256];

  always @(posedge clk) begin
    if (eq_valid) begin
      if (eq_count < 256) begin
        eq_seen[eq_count] <= {eq_im, eq_re};
      end
      if (eq_count == 0) begin
        eq_first_cycle <= cycle;
        if (!eq_first) begin
          errors++;
          $display("MISMATCH eq_first missing");
        end
      end
      eq_count <= eq_count + 1;
    end
  end

  int   ch_count = 0;
  int   ch_first_cycle = -1;
  logic [55:0] ch_seen [256];

  always @(posedge clk) begin
    if (ch_valid) begin
      ch_seen[ch_count] <= ch_data;
      if (ch_count == 0) begin
        ch_first_cycle <= cycle;
      end
      ch_count <= ch_count + 1;
    end
  end

  int last_y_read = -1;

  always @(posedge clk) begin
    if (y_rd_en) begin
      last_y_read <= cycle;
    end
  end

  // cycle of the last write of each Rp and weight word
  int rp_written [256];
  int w_written [256];

  always @(posedge clk) begin
    if (u_est.u_chest.u_macro.en && u_est.u_chest.u_macro.we && u_est.u_chest.u_macro.wmask[63:32] != 32'd0) begin
      rp_written[u_est.u_chest.u_macro.addr] <= cycle;
    end
    if (u_est.u_weights.u_macro.en && u_est.u_weights.u_macro.we) begin
      w_written[u_est.u_weights.u_macro.addr] <= cycle;
    end
  end

  int   feed_count = 0;

  always @(posedge clk) begin
    if (pl_valid) begin
      check("pilot_feed", feed_count, {32'd0, pl_im, pl_re}, {32'd0, pilot_feed[feed_count % 256]});
      if ((feed_count % 256 == 0) != pl_first) begin
        errors++;
        $display("MISMATCH pl_first at %0d", feed_count);
      end
      feed_count <= feed_count + 1;
    end
  end

  // W and H of the frame, taken after the pilot sweep
  logic [63:0] w_kept [256];
  logic [31:0] h_kept [256];

  // a memory write this many cycles after a configuration write comes from work started after it
  localparam int PIPELINE = 64;

  // One initialization. DELTA and PILOT_BITS are written again during the pilot feed, or in the
  // solve when late is set, and Rp must follow the values at init_start.
  task automatic initialize(input string name, input logic [15:0] delta_start, input logic [15:0] delta_new, input bit late,
                            input bit keeps, input logic [31:0] rp_want [256], input logic [31:0] rp_new [256]);
    int first_feed;
    int init_cycle;
    int start;
    int change_cycle;
    int change_feed;
    int rp_altered;
    int feed_altered;

    first_feed = feed_count;
    @(posedge clk);
    cfg_delta <= delta_start;
    init_start <= 1'b1;
    init_cycle = cycle;
    @(posedge clk);
    init_start <= 1'b0;
    if (!late) begin
      repeat (100) @(posedge clk);
      cfg_pilot_bits <= pilot_bits_new[0];
      cfg_delta <= delta_new;
      change_cycle = cycle;
      change_feed = feed_count - first_feed;
      repeat (170) @(posedge clk);
    end else begin
      repeat (270) @(posedge clk);
    end
    drive_engine({2'b00, SOURCE_PILOT}, pilot_out);
    start = cycle;
    if (late) begin
      repeat (250) @(posedge clk);
      cfg_pilot_bits <= pilot_bits_new[0];
      cfg_delta <= delta_new;
      change_cycle = cycle;
      change_feed = 256;
    end
    while (!init_done_ev) @(posedge clk);
    $display("%s: %0d cycles from the last pilot word to init_done", name, cycle - start);
    check_latency({name, " done"}, cycle - start, 536);
    if (feed_count != first_feed + 256) begin
      errors++;
      $display("MISMATCH pilot feed count %0d", feed_count - first_feed);
    end
    for (int a = 0; a < 256; a++) begin
      check({name, " rp"}, a, {32'd0, u_est.u_chest.u_macro.memory[a][63:32]}, {32'd0, rp_want[a]});
      if (keeps) begin
        check({name, " h kept"}, a, {32'd0, u_est.u_chest.u_macro.memory[a][31:0]}, {32'd0, h_kept[a]});
        check({name, " w0 kept"}, a, {32'd0, u_est.u_weights.u_macro.memory[a][31:0]}, {32'd0, w_kept[a][31:0]});
        check({name, " w1 kept"}, a, {32'd0, u_est.u_weights.u_macro.memory[a][63:32]}, {32'd0, w_kept[a][63:32]});
      end
    end

    // the values written later must differ where they could still act
    rp_altered = 0;
    feed_altered = 0;
    for (int a = 0; a < 256; a++) begin
      if (rp_written[a] > change_cycle + PIPELINE && rp_new[a] != rp_want[a]) begin
        rp_altered++;
      end
      if (a >= change_feed && pilot_feed_new[a] != pilot_feed[a]) begin
        feed_altered++;
      end
    end
    if (late) begin
      $display("%s: DELTA and PILOT_BITS written %0d cycles after the last pilot word; the new DELTA alters %0d Rp words written after it",
               name, change_cycle - start, rp_altered);
    end else if (delta_new != delta_start) begin
      $display("%s: DELTA and PILOT_BITS written %0d cycles after init_start; the new DELTA alters %0d Rp words, the new bits %0d feed words",
               name, change_cycle - init_cycle, rp_altered, feed_altered);
    end else begin
      $display("%s: PILOT_BITS written %0d cycles after init_start; the new bits alter %0d feed words",
               name, change_cycle - init_cycle, feed_altered);
    end
    if ((delta_new != delta_start && rp_altered == 0) || (!late && feed_altered == 0)) begin
      errors++;
      $display("MISMATCH %s: the values written alter nothing", name);
    end
    cfg_pilot_bits <= pilot_bits_file[0];
    cfg_delta <= config_file[1];
  endtask

  initial begin
    int start;
    int if_cycle;
    int llr_count;
    int change_cycle;
    int altered;
    string corrupt = "";

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    void'($value$plusargs("latency_skew=%d", latency_skew));
    void'($value$plusargs("corrupt=%s", corrupt));
    $readmemh({folder, "/pilot_bits.hex"}, pilot_bits_file);
    $readmemh({folder, "/config.hex"}, config_file);
    $readmemh({folder, "/pilot_feed.hex"}, pilot_feed);
    $readmemh({folder, "/pilot_out.hex"}, pilot_out);
    $readmemh({folder, "/rp.hex"}, rp_expected);
    $readmemh({folder, "/y_pilot.hex"}, y_pilot);
    $readmemh({folder, "/h.hex"}, h_expected);
    $readmemh({folder, "/w.hex"}, w_expected);
    $readmemh({folder, "/mu.hex"}, mu_expected);
    $readmemh({folder, "/chan.hex"}, chan_expected);
    $readmemh({folder, "/y_data.hex"}, y_data);
    $readmemh({folder, "/eq1.hex"}, eq1_expected);
    $readmemh({folder, "/if.hex"}, if_words);
    $readmemh({folder, "/eq2.hex"}, eq2_expected);
    $readmemh({folder, "/sbs_out.hex"}, sbs_out);
    $readmemh({folder, "/llr.hex"}, llr_expected);
    $readmemh({folder, "/changes.hex"}, changes);
    $readmemh({folder, "/pilot_bits_new.hex"}, pilot_bits_new);
    $readmemh({folder, "/pilot_feed_new.hex"}, pilot_feed_new);
    $readmemh({folder, "/rp_early.hex"}, rp_early);
    $readmemh({folder, "/rp_early_new.hex"}, rp_early_new);
    $readmemh({folder, "/rp_late.hex"}, rp_late);
    $readmemh({folder, "/rp_late_new.hex"}, rp_late_new);
    $readmemh({folder, "/w_sigma2.hex"}, w_sigma2);
    cfg_pilot_bits = pilot_bits_file[0];
    cfg_sigma2 = config_file[0];
    cfg_delta = config_file[1];

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // initialization, with new pilot bits written in the feed
    initialize("init", config_file[1], config_file[1], 1'b0, 1'b0, rp_expected, rp_expected);

    // pilot sweep
    drive_engine({2'b00, SOURCE_RX}, y_pilot);
    repeat (3) @(posedge clk);
    start = cycle + 1;
    @(posedge clk);
    est_sweep_start <= 1'b1;
    @(posedge clk);
    est_sweep_start <= 1'b0;
    repeat (200) @(posedge clk);
    cfg_sigma2 <= changes[0];
    change_cycle = cycle;
    while (!sweep_done) @(posedge clk);
    $display("pilot sweep: sweep_done %0d cycles after sweep_start, last rxspec read at %0d", cycle - start, last_y_read - start);
    check_latency("sweep_done", cycle - start, NUM_COMPONENTS == 2 ? 561 : 539);
    check_latency("last rxspec read", last_y_read - start, 510);
    for (int a = 0; a < 256; a++) begin
      check("h", a, {32'd0, u_est.u_chest.u_macro.memory[a][31:0]}, {32'd0, h_expected[a]});
      check("w0", a, {32'd0, u_est.u_weights.u_macro.memory[a][31:0]}, {32'd0, w_expected[a][31:0]});
      if (NUM_COMPONENTS == 2) begin
        check("w1", a, {32'd0, u_est.u_weights.u_macro.memory[a][63:32]}, {32'd0, w_expected[a][63:32]});
      end
    end
    @(posedge clk);
    check("mu0", 0, {48'd0, mu0}, {48'd0, mu_expected[0]});
    check("mu1", 0, {48'd0, mu1}, {48'd0, mu_expected[1]});

    // SIGMA2 written in mid-sweep must not reach the weights
    altered = 0;
    for (int a = 0; a < 256; a++) begin
      if (w_written[a] > change_cycle + PIPELINE && w_sigma2[a] != w_expected[a]) begin
        altered++;
      end
    end
    $display("pilot sweep: SIGMA2 written %0d cycles after sweep_start; the new value alters %0d weight words written after it",
             change_cycle - start, altered);
    if (altered == 0) begin
      errors++;
      $display("MISMATCH pilot sweep: the SIGMA2 written alters nothing");
    end
    cfg_sigma2 <= config_file[0];
    for (int a = 0; a < 256; a++) begin
      w_kept[a] = u_est.u_weights.u_macro.memory[a];
      h_kept[a] = u_est.u_chest.u_macro.memory[a][31:0];
    end
    case (corrupt)
      "w0_kept": w_kept[201][0] ^= 1'b1;
      "w1_kept": w_kept[201][32] ^= 1'b1;
      "h_kept": h_kept[200][0] ^= 1'b1;
      default: ;
    endcase

    // initializations in the frame change Rp alone, whenever DELTA and PILOT_BITS are written, and
    // the frame's channel stream and both passes follow them
    initialize("init early", changes[1], changes[2], 1'b0, 1'b1, rp_early, rp_early_new);
    initialize("init late", changes[3], changes[4], 1'b1, 1'b1, rp_late, rp_late_new);

    // channel stream
    repeat (3) @(posedge clk);
    start = cycle + 1;
    @(posedge clk);
    chan_start <= 1'b1;
    @(posedge clk);
    chan_start <= 1'b0;
    repeat (270) @(posedge clk);
    $display("channel stream: first word %0d cycles after chan_start, %0d words", ch_first_cycle - start, ch_count);
    check_latency("channel stream", ch_first_cycle - start, 6);
    if (ch_count != 256) begin
      errors++;
    end
    for (int i = 0; i < 256; i++) begin
      check("chan", i, {8'd0, ch_seen[i]}, {8'd0, chan_expected[i]});
    end

    // pass 1
    drive_engine({2'b00, SOURCE_RX}, y_data);
    repeat (3) @(posedge clk);
    eq_count = 0;
    start = cycle + 1;
    sweep_pass2 <= 1'b0;
    sweep_sbs <= 1'b0;
    @(posedge clk);
    eq_sweep_start <= 1'b1;
    @(posedge clk);
    eq_sweep_start <= 1'b0;
    repeat (300) @(posedge clk);
    $display("pass 1: first engine word %0d cycles after sweep_start, %0d words", eq_first_cycle - start, eq_count);
    check_latency("pass 1", eq_first_cycle - start, 9);
    if (eq_count != 256) begin
      errors++;
    end
    for (int i = 0; i < 256; i++) begin
      check("eq1", i, {32'd0, eq_seen[i]}, {32'd0, eq1_expected[i]});
    end

    // pass 2, paced by the interference bus
    eq_count = 0;
    sweep_pass2 <= 1'b1;
    @(posedge clk);
    eq_sweep_start <= 1'b1;
    @(posedge clk);
    eq_sweep_start <= 1'b0;
    repeat (5) @(posedge clk);
    if_cycle = cycle + 1;
    for (int k = 0; k < 128; k++) begin
      @(posedge clk);
      if_valid <= 1'b1;
      if_data <= if_words[k];
      @(posedge clk);
      if_valid <= 1'b0;
    end
    repeat (20) @(posedge clk);
    $display("pass 2: first engine word %0d cycles after the first interference word, %0d words", eq_first_cycle - if_cycle, eq_count);
    check_latency("pass 2", eq_first_cycle - if_cycle, 9);
    if (eq_count != 256 || eq_tag != 2'b01) begin
      errors++;
      $display("MISMATCH pass 2 count %0d tag %b", eq_count, eq_tag);
    end
    for (int i = 0; i < 256; i++) begin
      check("eq2", i, {32'd0, eq_seen[i]}, {32'd0, eq2_expected[i]});
    end

    // symbol-by-symbol decisions with a stalling reader
    drive_engine({1'b1, 1'b0, SOURCE_EQ}, sbs_out);
    repeat (3) @(posedge clk);
    @(posedge clk);
    drain_start <= 1'b1;
    @(posedge clk);
    drain_start <= 1'b0;
    llr_count = 0;
    while (llr_count < 128) begin
      @(posedge clk);
      if (dec_valid) begin
        check("llr", llr_count, {48'd0, dec_data}, {48'd0, llr_expected[llr_count]});
        if (dec_last != (llr_count == 127)) begin
          errors++;
          $display("MISMATCH dec_last at %0d", llr_count);
        end
        llr_count++;
      end
      dec_ready <= ($urandom % 3) != 0;
      if (cycle - start > 200000) begin
        break;
      end
    end
    dec_ready <= 1'b1;
    repeat (10) @(posedge clk);
    if (dec_valid) begin
      errors++;
      $display("MISMATCH extra decision word");
    end

    if (errors != 0) begin
      foreach (mismatches[what]) begin
        $display("MISMATCH %s: %0d words", what, mismatches[what]);
      end
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
