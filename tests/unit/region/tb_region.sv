module tb_region #(
  parameter int NUM_COMPONENTS = 1
);

  import nopal_pkg::*;

  localparam int MAX_BLOCKS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic        eo_valid = 1'b0;
  logic        eo_first = 1'b0;
  logic [1:0]  eo_kind = '0;
  logic [55:0] eo_data = '0;
  logic        ch_valid = 1'b0;
  logic        ch_first = 1'b0;
  logic [55:0] ch_data = '0;
  logic        det_start = 1'b0;
  logic        det_pass2 = 1'b0;
  logic        det_half = 1'b0;
  logic        sm_start = 1'b0;
  logic        drain_start = 1'b0;
  logic        drain_half = 1'b0;
  logic [15:0] mu0 = '0;
  logic [15:0] mu1 = '0;
  logic [7:0]  llr_scale = '0;
  logic        llr_ready = 1'b1;
  logic        sm_valid;
  logic        sm_first;
  logic [55:0] sm_data;
  logic        if_valid;
  logic [55:0] if_data;
  logic        llr_valid;
  logic [15:0] llr_data;
  logic        llr_last;
  logic        busy;

  nopal_it #(
    .NUM_COMPONENTS (NUM_COMPONENTS)
  ) dut (
    .clk_it      (clk),
    .rst_it_n    (rst_n),
    .scan_en     (1'b0),
    .eo_valid    (eo_valid),
    .eo_first    (eo_first),
    .eo_kind     (eo_kind),
    .eo_data     (eo_data),
    .ch_valid    (ch_valid),
    .ch_first    (ch_first),
    .ch_data     (ch_data),
    .det_start   (det_start),
    .det_pass2   (det_pass2),
    .det_half    (det_half),
    .sm_start    (sm_start),
    .drain_start (drain_start),
    .drain_half  (drain_half),
    .mu0         (mu0),
    .mu1         (mu1),
    .llr_scale   (llr_scale),
    .llr_ready   (llr_ready),
    .sm_valid    (sm_valid),
    .sm_first    (sm_first),
    .sm_data     (sm_data),
    .if_valid    (if_valid),
    .if_data     (if_data),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data),
    .llr_last    (llr_last),
    .busy        (busy)
  );

  // vectors from the model
  logic [55:0] pass1_words [MAX_BLOCKS * 128];
  logic [55:0] pass2_words [MAX_BLOCKS * 128];
  logic [55:0] spectra_words [MAX_BLOCKS * 128];
  logic [55:0] channel_words [MAX_BLOCKS * 256];
  logic [55:0] soft_mean_words [MAX_BLOCKS * 128];
  logic [55:0] interference_words [MAX_BLOCKS * 128];
  logic [15:0] llr_words [MAX_BLOCKS * 128];
  logic [39:0] params [MAX_BLOCKS];
  logic [7:0]  block_count [1];
  int          blocks;
  string       vectors;

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  // inputs change and outputs are observed at the falling edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input string what, input int index, input logic [55:0] got, input logic [55:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s %0d: got %h, want %h", what, index, got, want);
      end
    end
  endtask

  // output monitors
  int sm_block = 0;
  int sm_count = 0;
  int sm_first_cycle = 0;
  int if_block = 0;
  int if_count = 0;
  int if_first_cycle = 0;
  int llr_block = 0;
  int llr_count = 0;
  int llr_first_cycle = 0;

  always @(negedge clk) begin
    if (sm_valid) begin
      if (sm_first != (sm_count == 0)) begin
        errors++;
        $display("MISMATCH sm_first at word %0d", sm_count);
      end
      if (sm_count == 0) begin
        sm_first_cycle = cycle;
      end
      check("soft mean", sm_count, sm_data, soft_mean_words[sm_block * 128 + sm_count]);
      sm_count++;
    end
    if (if_valid) begin
      if (if_count == 0) begin
        if_first_cycle = cycle;
      end
      check("interference", if_count, if_data, interference_words[if_block * 128 + if_count]);
      if_count++;
    end
    if (llr_valid) begin
      if (llr_count == 0) begin
        llr_first_cycle = cycle;
      end
      check("llr", llr_count, {40'd0, llr_data}, {40'd0, llr_words[llr_block * 128 + llr_count]});
      if (llr_last != (llr_count == 127)) begin
        errors++;
        $display("MISMATCH llr_last at word %0d", llr_count);
      end
      llr_count++;
    end
  end

  // stimulus, applied at the falling edge
  task automatic send_engine_words(input logic [1:0] kind, input int base, input bit pass2_words_sel, input bit spectra_sel);
    for (int i = 0; i < 128; i++) begin
      @(negedge clk);
      eo_valid <= 1'b1;
      eo_first <= i == 0;
      eo_kind <= kind;
      if (spectra_sel) begin
        eo_data <= spectra_words[base + i];
      end else if (pass2_words_sel) begin
        eo_data <= pass2_words[base + i];
      end else begin
        eo_data <= pass1_words[base + i];
      end
      @(negedge clk);
      eo_valid <= 1'b0;
      eo_data <= 'x;
    end
  endtask

  int busy_cycles [2];

  task automatic run_detector(input bit pass2, input bit half);
    int start_cycle;
    @(negedge clk);
    det_start <= 1'b1;
    det_pass2 <= pass2;
    det_half <= half;
    start_cycle = cycle;
    @(negedge clk);
    det_start <= 1'b0;
    det_pass2 <= 1'bx;
    det_half <= 1'bx;
    if (!busy) begin
      errors++;
      $display("MISMATCH busy low after det_start");
    end
    while (busy) begin
      @(negedge clk);
    end
    busy_cycles[pass2] = cycle - start_cycle;
  endtask

  int sm_latency;
  int drain_latency;
  int if_latency = 0;

  task automatic run_soft_means(input int block);
    int start_cycle;
    sm_block = block;
    sm_count = 0;
    @(negedge clk);
    sm_start <= 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    sm_start <= 1'b0;
    while (sm_count < 128) begin
      @(negedge clk);
    end
    sm_latency = sm_first_cycle - start_cycle;
  endtask

  task automatic run_channel(input int block);
    int second_cycle = 0;
    if_block = block;
    if_count = 0;
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      ch_valid <= 1'b1;
      ch_first <= i == 0;
      ch_data <= channel_words[block * 256 + i];
      if (i == 1) begin
        second_cycle = cycle;
      end
    end
    @(negedge clk);
    ch_valid <= 1'b0;
    ch_data <= 'x;
    while (if_count < 128) begin
      @(negedge clk);
    end
    if_latency = if_first_cycle - second_cycle;
  endtask

  // llr_ready patterns (1: random stalls, 2: ten cycles low after every twenty
  // high), and the words that still arrive after it falls, in one process so
  // that the count sees the value set for this cycle
  int ready_pattern = 0;
  int late_words = 0;
  int late_words_max = 0;

  always @(negedge clk) begin
    if (ready_pattern == 1) begin
      llr_ready = ($urandom_range(0, 3) != 0);
    end else if (ready_pattern == 2) begin
      llr_ready = (cycle % 30) < 20;
    end
    if (!llr_ready) begin
      if (llr_valid) begin
        late_words++;
      end
      if (late_words > late_words_max) begin
        late_words_max = late_words;
      end
    end else begin
      late_words = 0;
    end
  end

  int drain_start_cycle;

  task automatic start_drain(input int block);
    llr_block = block;
    llr_count = 0;
    @(negedge clk);
    drain_start <= 1'b1;
    drain_half <= block % 2;
    drain_start_cycle = cycle;
    @(negedge clk);
    drain_start <= 1'b0;
    drain_half <= 1'bx;
  endtask

  task automatic finish_drain();
    while (llr_count < 128) begin
      @(negedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= directory");
    end
    $readmemh({vectors, "/pass1.hex"}, pass1_words);
    $readmemh({vectors, "/pass2.hex"}, pass2_words);
    $readmemh({vectors, "/spectra.hex"}, spectra_words);
    $readmemh({vectors, "/channel.hex"}, channel_words);
    $readmemh({vectors, "/soft_mean.hex"}, soft_mean_words);
    $readmemh({vectors, "/interference.hex"}, interference_words);
    $readmemh({vectors, "/llr.hex"}, llr_words);
    $readmemh({vectors, "/params.hex"}, params);
    $readmemh({vectors, "/blocks.hex"}, block_count);
    blocks = int'(block_count[0]);
    if (blocks == 0 || blocks > MAX_BLOCKS) begin
      $fatal(1, "no blocks in %s", vectors);
    end

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    for (int b = 0; b < blocks; b++) begin
      mu0 <= params[b][23:8];
      mu1 <= params[b][39:24];
      llr_scale <= params[b][7:0];
      send_engine_words(KIND_PASS1, b * 128, 1'b0, 1'b0);
      run_detector(1'b0, b % 2);
      run_soft_means(b);
      send_engine_words(KIND_SPECTRA, b * 128, 1'b0, 1'b1);
      run_channel(b);
      send_engine_words(KIND_PASS2, b * 128, 1'b1, 1'b0);
      // the previous block drains while this one writes its LLRs
      if (b > 0) begin
        fork
          run_detector(1'b1, b % 2);
          begin
            ready_pattern = 1 + b % 2;
            finish_drain();
          end
        join
      end else begin
        run_detector(1'b1, b % 2);
      end
      ready_pattern = 0;
      llr_ready = 1'b1;
      start_drain(b);
      if (b == 0) begin
        finish_drain();
        drain_latency = llr_first_cycle - drain_start_cycle;
      end
    end
    ready_pattern = 2;
    finish_drain();
    ready_pattern = 0;
    repeat (10) @(negedge clk);

    $display("LATENCY pass1_busy %0d", busy_cycles[0]);
    $display("LATENCY pass2_busy %0d", busy_cycles[1]);
    $display("LATENCY sm_start_to_first_word %0d", sm_latency);
    $display("LATENCY second_channel_word_to_interference_word %0d", if_latency);
    $display("LATENCY drain_start_to_first_word %0d", drain_latency);
    $display("FIGURE late_llr_words_max %0d", late_words_max);
    if (late_words_max > 4) begin
      errors++;
      $display("MISMATCH %0d LLR words after llr_ready fell, four planned", late_words_max);
    end
    if (sm_count != 128 || if_count != 128 || llr_count != 128) begin
      errors++;
      $display("MISSING words: soft means %0d, interference %0d, llr %0d", sm_count, if_count, llr_count);
    end
    $display("region: %0d blocks, %0d words checked", blocks, checks);
    if (errors != 0) begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "region test failed");
    end
    $display("%0d passed, 0 failed", checks);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "time-out");
  end

endmodule
