`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam real PERIOD_NS = 50.0;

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
  logic [PATTERN_BITS-1:0] patterns[CHAINS];
  int errors[CHAINS];
  int arrival[CHAINS];
  int request_low;
  int shifts;
  int longest;
  int flops;
  int spare_flops;
  int stitched;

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

  // the first bit is always 1, so the output stays 0 until exactly the chain's length
  function automatic logic [PATTERN_BITS-1:0] make_pattern(int chain);
    logic [31:0] state;
    logic [PATTERN_BITS-1:0] bits;
    state = 32'h1234_5677 + 32'(chain) * 32'h9e37_79b9;
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      bits[bit_index] = state[0];
    end
    bits[0] = 1'b1;
    return bits;
  endfunction

  function automatic logic pattern_bit(int chain, int shift);
    if (shift < 0 || shift >= PATTERN_BITS) begin
      return 1'b0;
    end
    return patterns[chain][shift];
  endfunction

  // sample the outputs before the rising edge, then drive the next input bit
  task automatic shift_cycle(int shift, bit check);
    @(negedge clk);
    shifts++;
    if (pctl_req !== 1'b1) begin
      request_low++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      expected = pattern_bit(chain, shift - lengths[chain]);
      if (check && scan_out[chain] !== expected) begin
        if (errors[chain] < 3) begin
          $display("chain %0d: shift %0d, scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
        end
        errors[chain]++;
      end
      if (check && scan_out[chain] === 1'b1 && arrival[chain] < 0) begin
        arrival[chain] = shift;
      end
      scan_in[chain] = pattern_bit(chain, shift);
    end
  endtask

  initial begin
    int passed;
    int failed;

    read_chains();
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "no +flops=N given");
    end
    if (!$value$plusargs("spare_flops=%d", spare_flops)) begin
      spare_flops = 0;
    end
    longest = 0;
    stitched = 0;
    foreach (lengths[chain]) begin
      patterns[chain] = make_pattern(chain);
      errors[chain] = 0;
      arrival[chain] = -1;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      stitched += lengths[chain];
    end
    request_low = 0;
    shifts = 0;

    // reset in scan mode, then flush every chain with zeros
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    for (int shift = -longest - 8; shift < 0; shift++) begin
      shift_cycle(shift, 1'b0);
    end

    // the pattern follows the zeros, and every output is compared from the first shift on
    for (int shift = 0; shift < longest + PATTERN_BITS + 8; shift++) begin
      shift_cycle(shift, 1'b1);
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > 0 && errors[chain] == 0) begin
        $display("PASS chain %0d, length %0d", chain, lengths[chain]);
        passed++;
      end else begin
        $display("FAIL chain %0d, expected length %0d, %s, %0d bits wrong", chain, lengths[chain],
                 arrival[chain] < 0 ? "no 1 seen" : $sformatf("first 1 after %0d shifts", arrival[chain]),
                 errors[chain]);
        failed++;
      end
    end
    if (stitched == flops) begin
      $display("PASS chains hold all %0d scan flops, %0d of the function and %0d spare", flops,
               flops - spare_flops, spare_flops);
      passed++;
    end else begin
      $display("FAIL chains hold %0d of %0d scan flops", stitched, flops);
      failed++;
    end
    if (request_low == 0) begin
      $display("PASS pctl_req high through %0d shifts", shifts);
      passed++;
    end else begin
      $display("FAIL pctl_req not high in %0d shifts", request_low);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
