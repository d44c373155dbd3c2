`timescale 1ns/1ps

module shift_power_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        pctl_req;

  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  // both clocks run at the shift rate, in phase
  nopal_fde dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (24'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .hclk          (clk),
    .hresetn       (hresetn),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd0),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .pctl_req      (pctl_req),
    .pctl_ack      (1'b0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int lengths[CHAINS];
  logic streams[CHAINS][$];
  int errors[CHAINS];
  int checked[CHAINS];
  int longest;
  int flops;
  int stitched;
  int settle;
  int window;
  int total;

  // chain table from the stitch stage: number, clock, length
  task automatic read_chains();
    string path;
    string clock;
    int file;
    int number;
    int length;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    foreach (lengths[chain]) begin
      lengths[chain] = 0;
    end
    while ($fscanf(file, "%d %s %d\n", number, clock, length) == 3) begin
      if (number >= 0 && number < CHAINS) begin
        lengths[number] = length;
      end
    end
    $fclose(file);
  endtask

  // a free-running stream a chain, from an xorshift generator with its own seed
  task automatic make_streams(int count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h2545_f491 + 32'(chain) * 32'h9e37_79b9;
      streams[chain].delete();
      for (int shift = 0; shift < count; shift++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        streams[chain].push_back(state[7]);
      end
    end
  endtask

  // sample the outputs before the rising edge, then drive the next input bit
  // a chain is checked once its first input bit can have reached the output
  task automatic shift_cycle(int shift);
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > 0 && shift >= lengths[chain]) begin
        logic expected;
        expected = streams[chain][shift - lengths[chain]];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3) begin
            $display("chain %0d: shift %0d, scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
      scan_in[chain] = streams[chain][shift];
    end
  endtask

  initial begin
    int passed;
    int failed;

    read_chains();
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "no +flops=N given");
    end
    if (!$value$plusargs("settle=%d", settle)) begin
      settle = 8;
    end
    if (!$value$plusargs("window=%d", window)) begin
      window = 100;
    end
    longest = 0;
    stitched = 0;
    foreach (lengths[chain]) begin
      errors[chain] = 0;
      checked[chain] = 0;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      stitched += lengths[chain];
    end
    total = longest + settle + window;
    make_streams(total);

    // reset in scan mode, then shift pseudo-random bits into every chain without a break
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    for (int shift = 0; shift < total; shift++) begin
      if (shift == longest + settle) begin
        $display("window from %0.1f ns, %0d shifts", $realtime, window);
      end
      shift_cycle(shift);
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > 0 && checked[chain] > 0 && errors[chain] == 0) begin
        $display("PASS chain %0d, length %0d, %0d bits compared", chain, lengths[chain], checked[chain]);
        passed++;
      end else begin
        $display("FAIL chain %0d, length %0d, %0d of %0d bits wrong", chain, lengths[chain], errors[chain],
                 checked[chain]);
        failed++;
      end
    end
    if (stitched == flops) begin
      $display("PASS chains hold all %0d scan flops", flops);
      passed++;
    end else begin
      $display("FAIL chains hold %0d of %0d scan flops", stitched, flops);
      failed++;
    end
    $display("window ends at %0.1f ns", $realtime);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
