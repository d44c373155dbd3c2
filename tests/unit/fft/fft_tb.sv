module fft_tb #(
  parameter int MAX_CYCLES = 65536
);

  logic clk = 1'b0;
  logic rst_n;

  logic        rx_valid;
  logic        rx_first;
  logic [15:0] rx_re;
  logic [15:0] rx_im;
  logic        eq_valid;
  logic        eq_first;
  logic [15:0] eq_re;
  logic [15:0] eq_im;
  logic [1:0]  eq_tag;
  logic        sm_valid;
  logic        sm_first;
  logic [55:0] sm_data;
  logic        pl_valid;
  logic        pl_first;
  logic [15:0] pl_re;
  logic [15:0] pl_im;
  logic        out_valid;
  logic        out_first;
  logic [7:0]  out_index;
  logic [15:0] out_re;
  logic [15:0] out_im;
  logic [3:0]  out_tag;
  logic        eo_valid;
  logic        eo_first;
  logic [1:0]  eo_kind;
  logic [55:0] eo_data;

  nopal_fft dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .rx_valid  (rx_valid),
    .rx_first  (rx_first),
    .rx_re     (rx_re),
    .rx_im     (rx_im),
    .eq_valid  (eq_valid),
    .eq_first  (eq_first),
    .eq_re     (eq_re),
    .eq_im     (eq_im),
    .eq_tag    (eq_tag),
    .sm_valid  (sm_valid),
    .sm_first  (sm_first),
    .sm_data   (sm_data),
    .pl_valid  (pl_valid),
    .pl_first  (pl_first),
    .pl_re     (pl_re),
    .pl_im     (pl_im),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_index (out_index),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_tag   (out_tag),
    .eo_valid  (eo_valid),
    .eo_first  (eo_first),
    .eo_kind   (eo_kind),
    .eo_data   (eo_data)
  );

  always #5 clk = ~clk;

  logic [163:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string log_file;
  int cycles;
  int log;

  // one stimulus word per cycle, applied after the rising edge
  task automatic apply(input logic [163:0] word);
    rx_re = word[15:0];
    rx_im = word[31:16];
    rx_valid = word[32];
    rx_first = word[33];
    eq_re = word[49:34];
    eq_im = word[65:50];
    eq_valid = word[66];
    eq_first = word[67];
    eq_tag = word[69:68];
    sm_data = word[125:70];
    sm_valid = word[126];
    sm_first = word[127];
    pl_re = word[143:128];
    pl_im = word[159:144];
    pl_valid = word[160];
    pl_first = word[161];
    rst_n = word[162];
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("log=%s", log_file)) begin
      $fatal(1, "usage: +stimulus=FILE +cycles=N +log=FILE");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "more than %0d cycles", MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    log = $fopen(log_file, "w");
    if (log == 0) begin
      $fatal(1, "cannot open %s", log_file);
    end

    apply('0);
    repeat (3) @(posedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      apply(stimulus[cycle]);
      @(negedge clk);
      if (out_valid || out_first || eo_valid || eo_first) begin
        $fdisplay(log, "%0d %0d %0d %0d %0d %h %h %0d %0d %0d %h", cycle, out_valid, out_first, out_index, out_tag, out_re, out_im, eo_valid, eo_first, eo_kind, eo_data);
      end
      @(posedge clk);
    end

    $fclose(log);
    $finish;
  end

endmodule
