`timescale 1ns/1ps

module reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #3.75 clk = ~clk;

  initial begin
    #1.3;
    forever #7.5 hclk = ~hclk;
  end

  wire        s_axis_tready;
  wire [15:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        m_axis_tuser;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  wire        irq;
  wire        pctl_req;
  wire [15:0] scan_out;

  // inputs idle and known, so that any unknown left comes from the design's own state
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
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .pctl_req      (pctl_req),
    .pctl_ack      (1'b0),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  int passed = 0;
  int failed = 0;

  task automatic judge(input bit good, input string what);
    if (good) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // unknown edges per output, counted from the last cycles of reset on
  localparam int CLK_OUTPUTS = 5;
  localparam int OUTPUTS = 8;
  localparam string NAMES [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "pctl_req",
                                         "hreadyout", "hresp", "irq"};
  wire [OUTPUTS-1:0] outputs = {irq, hresp, hreadyout, pctl_req, m_axis_tuser, m_axis_tlast, m_axis_tvalid,
                                s_axis_tready};
  bit checking = 0;
  int unknown [OUTPUTS] = '{default: 0};
  int first_unknown [OUTPUTS] = '{default: -1};
  int clk_edges = 0;

  function automatic void note(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      if ($isunknown(outputs[i])) begin
        if (first_unknown[i] < 0) begin
          first_unknown[i] = clk_edges;
        end
        unknown[i]++;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      clk_edges++;
      note(0, CLK_OUTPUTS - 1);
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      note(CLK_OUTPUTS, OUTPUTS - 1);
    end
  end

  // a variable without a value must read as unknown, or the check proves nothing
  logic never_set;

  initial begin
    judge($isunknown(never_set), "simulation runs in four states");

    // both resets held from the unknown start, then released apart from each other
    repeat (RESET_CYCLES) @(posedge clk);
    checking = 1;
    @(posedge hclk);
    #1 hresetn = 1'b1;
    @(posedge clk);
    #2 rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        judge(1, $sformatf("%s known from reset cycle %0d on", NAMES[i], RESET_CYCLES));
      end else begin
        judge(0, $sformatf("%s known from reset cycle %0d on (unknown at %0d edges, the first %0d clk cycles into the check)",
                           NAMES[i], RESET_CYCLES, unknown[i], first_unknown[i]));
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("a control output is unknown after reset");
    end
    $finish;
  end

endmodule
