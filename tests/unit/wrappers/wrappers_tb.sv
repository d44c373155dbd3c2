`timescale 1ns/1ps

module wrappers_tb;

  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  int passed = 0;
  int failed = 0;

  always #5 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t %s", $time, what);
      end
    end
  endtask

  // single-port memories share one request stream
  logic        en;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic [15:0] rdata16;
  logic [31:0] rdata32;
  logic [47:0] rdata48;
  logic [63:0] rdata64;

  nopal_sram_1p_256x16 u_sram16 (
    .clk         (clk),
    .test_enable (1'b0),
    .en          (en),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata[15:0]),
    .rdata       (rdata16)
  );

  nopal_sram_1p_256x32 u_sram32 (
    .clk         (clk),
    .test_enable (1'b0),
    .en          (en),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata[31:0]),
    .rdata       (rdata32)
  );

  nopal_sram_1p_256x48 u_sram48 (
    .clk         (clk),
    .test_enable (1'b0),
    .en          (en),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata[47:0]),
    .rdata       (rdata48)
  );

  nopal_sram_1p_256x64 u_sram64 (
    .clk         (clk),
    .test_enable (1'b0),
    .en          (en),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .wmask       (wmask),
    .rdata       (rdata64)
  );

  // two-port memory
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [31:0] rdata2p;

  nopal_sram_2p_256x32 u_sram2p (
    .clk         (clk),
    .test_enable (1'b0),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wdata       (wr_data),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rdata       (rdata2p)
  );

  // reference contents and the two-stage read pipeline
  logic [63:0] model_1p [256];
  logic [63:0] model_masked [256];
  logic [31:0] model_2p [256];
  logic [63:0] stage1_1p;
  logic [63:0] stage2_1p;
  logic [63:0] stage1_masked;
  logic [63:0] stage2_masked;
  logic        stage1_1p_valid = 1'b0;
  logic        stage2_1p_valid = 1'b0;
  logic [31:0] stage1_2p;
  logic [31:0] stage2_2p;
  logic        stage1_2p_valid = 1'b0;
  logic        stage2_2p_valid = 1'b0;
  logic [63:0] expect_1p;
  logic [63:0] expect_masked;
  logic [31:0] expect_2p;
  bit          known_1p = 1'b0;
  bit          known_2p = 1'b0;
  bit          memories_done = 1'b0;

  task automatic memory_step(input bit fill, input int index);
    int choice;

    if (stage2_1p_valid) begin
      expect_1p = stage2_1p;
      expect_masked = stage2_masked;
      known_1p = 1'b1;
    end
    if (stage2_2p_valid) begin
      expect_2p = stage2_2p;
      known_2p = 1'b1;
    end
    if (known_1p) begin
      check(rdata16 == expect_1p[15:0], $sformatf("256x16 read %h, expected %h", rdata16, expect_1p[15:0]));
      check(rdata32 == expect_1p[31:0], $sformatf("256x32 read %h, expected %h", rdata32, expect_1p[31:0]));
      check(rdata48 == expect_1p[47:0], $sformatf("256x48 read %h, expected %h", rdata48, expect_1p[47:0]));
      check(rdata64 == expect_masked, $sformatf("256x64 read %h, expected %h", rdata64, expect_masked));
    end
    if (known_2p) begin
      check(rdata2p == expect_2p, $sformatf("2p 256x32 read %h, expected %h", rdata2p, expect_2p));
    end

    stage2_1p = stage1_1p;
    stage2_masked = stage1_masked;
    stage2_1p_valid = stage1_1p_valid;
    stage2_2p = stage1_2p;
    stage2_2p_valid = stage1_2p_valid;

    // single-port request: fill writes every word unmasked, then a random mix
    choice = fill ? 0 : $urandom_range(0, 3);
    en = (choice != 3);
    we = (choice == 0);
    addr = fill ? 8'(index) : 8'($urandom);
    wdata = {$urandom, $urandom};
    wmask = fill ? '1 : {$urandom, $urandom};
    stage1_1p_valid = en && !we;
    if (en && we) begin
      model_1p[addr] = wdata;
      model_masked[addr] = (model_masked[addr] & ~wmask) | (wdata & wmask);
    end
    if (en && !we) begin
      stage1_1p = model_1p[addr];
      stage1_masked = model_masked[addr];
    end

    // two-port request, never on one address in one cycle unless +collide asks for the wrapper's assertion
    wr_en = fill || ($urandom_range(0, 1) == 1);
    wr_addr = fill ? 8'(index) : 8'($urandom);
    wr_data = $urandom;
    rd_en = !fill && ($urandom_range(0, 2) != 0);
    rd_addr = 8'($urandom);
    if (wr_en && rd_en && rd_addr == wr_addr && !$test$plusargs("collide")) begin
      rd_addr = rd_addr + 8'd1;
    end
    stage1_2p_valid = rd_en;
    if (rd_en) begin
      stage1_2p = model_2p[rd_addr];
    end
    if (wr_en) begin
      model_2p[wr_addr] = wr_data;
    end
  endtask

  // clamp
  logic [7:0] clamp_in;
  logic       clamp_en_n;
  logic [7:0] clamp_out;

  nopal_clamp #(
    .WIDTH (8)
  ) u_clamp (
    .in       (clamp_in),
    .iso_en_n (clamp_en_n),
    .out      (clamp_out)
  );

  // clock gate
  logic gate_enable;
  logic gate_test;
  logic gclk;
  int   gclk_edges = 0;

  nopal_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    gclk_edges++;
  end

  // a register behind the gate must see what a clk register launched on the same edge one cycle later
  logic [7:0] launch = 8'd0;
  logic [7:0] capture_gated;
  logic [7:0] capture_plain;

  always_ff @(posedge clk) begin
    launch <= launch + 8'd1;
  end

  always_ff @(posedge gclk) begin
    capture_gated <= launch;
  end

  always_ff @(posedge clk) begin
    capture_plain <= launch;
  end

  // synchronizers
  logic       sync_rst_n;
  logic [3:0] sync_d;
  logic [3:0] sync_q;
  logic       reset_in_n;
  logic       scan_mode;
  logic       reset_out_n;

  nopal_sync #(
    .WIDTH       (4),
    .RESET_VALUE (1'b1)
  ) u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  nopal_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (reset_out_n)
  );

  initial begin
    en = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    wmask = '0;
    wr_en = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    rd_en = 1'b0;
    rd_addr = '0;
    clamp_in = '0;
    clamp_en_n = 1'b0;
    gate_enable = 1'b0;
    gate_test = 1'b0;
    sync_rst_n = 1'b0;
    sync_d = '0;
    reset_in_n = 1'b0;
    scan_mode = 1'b0;

    // memories
    for (int i = 0; i < 256 + CYCLES; i++) begin
      @(negedge clk);
      memory_step(i < 256, i);
    end
    @(negedge clk);
    en = 1'b0;
    wr_en = 1'b0;
    rd_en = 1'b0;
    repeat (3) begin
      memory_step(1'b0, 0);
      en = 1'b0;
      wr_en = 1'b0;
      rd_en = 1'b0;
      stage1_1p_valid = 1'b0;
      stage1_2p_valid = 1'b0;
      @(negedge clk);
    end
    memories_done = 1'b1;

    // clamp: closed gives zero, open passes every bit
    for (int i = 0; i < 64; i++) begin
      clamp_in = 8'($urandom);
      clamp_en_n = 1'(i % 2);
      #1;
      check(clamp_out == (clamp_en_n ? clamp_in : 8'd0), $sformatf("clamp %b with iso_en_n %b gave %b", clamp_in, clamp_en_n, clamp_out));
    end

    // clock gate: closed, open, test enable, and an enable change while the clock is high
    @(negedge clk);
    gclk_edges = 0;
    repeat (10) @(negedge clk);
    check(gclk_edges == 0, $sformatf("closed gate passed %0d edges", gclk_edges));
    gate_enable = 1'b1;
    gclk_edges = 0;
    repeat (10) begin
      @(negedge clk);
      check(capture_gated == capture_plain, $sformatf("gated register took %h where the clk register took %h", capture_gated, capture_plain));
    end
    check(gclk_edges == 10, $sformatf("open gate passed %0d of 10 edges", gclk_edges));
    gate_enable = 1'b0;
    gate_test = 1'b1;
    gclk_edges = 0;
    repeat (10) @(negedge clk);
    check(gclk_edges == 10, $sformatf("test enable passed %0d of 10 edges", gclk_edges));
    gate_test = 1'b0;
    gate_enable = 1'b1;
    @(posedge clk);
    #2;
    gate_enable = 1'b0;
    #1;
    check(gclk == 1'b1, "gate cut a high clock phase short");
    @(negedge clk);
    #1;
    check(gclk == 1'b0, "gate output high in the low phase");
    gclk_edges = 0;
    repeat (5) @(negedge clk);
    check(gclk_edges == 0, "gate passed edges after closing");

    // data synchronizer: reset value, then two edges from d to q
    check(sync_q == 4'hf, "synchronizer reset value");
    @(negedge clk);
    sync_rst_n = 1'b1;
    for (int i = 0; i < 50; i++) begin
      logic [3:0] previous;
      logic [3:0] sent;
      previous = sync_q;
      sent = 4'($urandom);
      sync_d = sent;
      @(posedge clk);
      #1;
      check(sync_q == previous, $sformatf("synchronizer passed %h after one edge", sent));
      @(posedge clk);
      #1;
      check(sync_q == sent, $sformatf("synchronizer gave %h two edges after %h", sync_q, sent));
    end
    sync_rst_n = 1'b0;
    #1;
    check(sync_q == 4'hf, "synchronizer reset is not asynchronous");

    // reset synchronizer: asynchronous assertion, release on the second edge, bypass in scan mode
    reset_in_n = 1'b0;
    #1;
    check(reset_out_n == 1'b0, "reset not asserted");
    @(negedge clk);
    reset_in_n = 1'b1;
    @(posedge clk);
    #1;
    check(reset_out_n == 1'b0, "reset released on the first edge");
    @(posedge clk);
    #1;
    check(reset_out_n == 1'b1, "reset not released on the second edge");
    #2;
    reset_in_n = 1'b0;
    #1;
    check(reset_out_n == 1'b0, "reset assertion waited for the clock");
    @(negedge clk);
    scan_mode = 1'b1;
    reset_in_n = 1'b1;
    #1;
    check(reset_out_n == 1'b1, "scan mode does not bypass the synchronizer");
    reset_in_n = 1'b0;
    #1;
    check(reset_out_n == 1'b0, "scan mode does not pass the test reset");

    $display("wrappers: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "wrapper checks failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "watchdog expired");
  end

endmodule
