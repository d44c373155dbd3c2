`timescale 1ns/1ps

module isolation_tb;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00c;
  localparam logic [11:0] REG_LOOP_CYCLES = 12'h030;
  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_REGION_ON = 32'h2;
  localparam logic [31:0] CTRL_INIT = 32'h4;
  localparam int ACK_FALL_BIT = 2;
  localparam int POWER_UP_DONE_BIT = 3;
  localparam int POWER_DOWN_DONE_BIT = 4;
  localparam int INIT_DONE_BIT = 3;
  localparam logic [1:0] REGION_OFF = 2'd0;
  localparam logic [1:0] REGION_ON = 2'd2;

  localparam int BLOCK_SAMPLES = 288;
  localparam int BLOCK_WORDS = 128;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_SAMPLES = 32768;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;

  always #3.75 clk = ~clk;

  initial begin
    #2.1;
    forever #7.513 hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // design
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [23:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  wire         s_axis_tready;
  wire  [15:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  wire         pctl_req;
  logic        pctl_ack = 1'b0;
  wire  [15:0] scan_out;

  nopal_fde dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .pctl_req      (pctl_req),
    .pctl_ack      (pctl_ack),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  `include "hooks.sv"

  // results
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

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "isolation run failed");
    end
    $finish;
  endtask

  // run options
  string case_dir = "tests/cases/workload";
  string fault = "none";
  real   rail_delay_ns = 2000.0;
  int    off_cycles = 300;
  longint cycle_limit = 60000;

  initial begin
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("rail_delay_ns=%f", rail_delay_ns));
    void'($value$plusargs("off_cycles=%d", off_cycles));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
  end

  always @(posedge clk) begin
    if (cycle == cycle_limit) begin
      $display("cycle %0d: run stopped at the cycle limit", cycle);
      report();
    end
  end

  // power controller with the rail's delay
  bit     rail_on = 0;
  bit     late_release = 0;
  int     rail_offs = 0;
  int     rail_ons = 0;

  initial begin
    always_on_start();
    region_rail_off();
  end

  initial begin
    forever begin
      @(pctl_req);
      if (pctl_req === 1'b1 && !rail_on) begin
        #(rail_delay_ns);
        if (pctl_req === 1'b1) begin
          rail_on = 1;
          rail_ons++;
          if (!late_release) begin
            region_rail_on();
          end
          pctl_ack = 1'b1;
          $display("cycle %0d: rail on", cycle);
        end
      end else if (pctl_req === 1'b0 && rail_on) begin
        #(rail_delay_ns);
        if (pctl_req === 1'b0) begin
          pctl_ack = 1'b0;
          rail_on = 0;
          rail_offs++;
          region_rail_off();
          $display("cycle %0d: rail off", cycle);
        end
      end
    end
  end

  // region flops that no reset reached, when the clamps open
  always @(posedge clamp_enable) begin
    if (rail_on) begin
      #1;
      $display("cycle %0d: clamps open, %0d of %0d region flops unknown", cycle, region_unknown(), REGION_FLOPS);
    end
  end

  // The late-release fault keeps the region unknown until the clamps have been open for 20 cycles,
  // as a region without a working reset would be.
  always @(posedge clamp_enable) begin
    if (late_release && rail_on) begin
      repeat (20) @(posedge clk);
      region_rail_on();
      $display("cycle %0d: region state released late", cycle);
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    data = hrdata;
  endtask

  task automatic wait_status(input int bit_index, input logic [1:0] region_state, input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
      if (polls > 4000) begin
        judge(0, what);
        report();
      end
    end while (bit_index >= 0 ? !status[bit_index] : status[1:0] !== region_state);
  endtask

  // case files
  logic [25:0] stimulus [MAX_SAMPLES];
  logic [17:0] expected_iterative [MAX_WORDS];
  logic [17:0] expected_sbs [MAX_WORDS];
  logic [31:0] registers [256];
  int samples = 0;
  int register_writes = 0;

  task automatic load_case();
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      stimulus[i] = 'x;
    end
    for (int i = 0; i < 256; i++) begin
      registers[i] = 'x;
    end
    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    $readmemh({case_dir, "/expected.hex"}, expected_iterative);
    $readmemh({case_dir, "/expected_sbs.hex"}, expected_sbs);
    $readmemh({case_dir, "/registers.hex"}, registers);
    while (samples < MAX_SAMPLES && ^stimulus[samples] !== 1'bx) begin
      samples++;
    end
    while (register_writes < 128 && ^registers[2 * register_writes] !== 1'bx) begin
      register_writes++;
    end
    // the data fault changes one sample in every block from the second data block on
    if (fault == "sample") begin
      for (int i = 2 * BLOCK_SAMPLES + 100; i < samples; i += BLOCK_SAMPLES) begin
        stimulus[i] ^= 26'h1;
      end
    end
    if (samples == 0 || register_writes == 0) begin
      judge(0, $sformatf("case %s loaded", case_dir));
      finish_run();
    end
  endtask

  // sample source, back to back
  bit stream_on = 0;
  int sample_index = 0;
  int blocks_taken = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      sample_index = sample_index + 1;
      if (s_axis_tlast) begin
        blocks_taken = blocks_taken + 1;
      end
    end
    if (stream_on && sample_index < samples) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= stimulus[sample_index];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // decoder side: every block against its own expectation
  int  word = 0;
  int  block = 0;
  int  block_errors = 0;
  bit  block_sbs = 0;
  bit  seen_sbs = 0;
  int  first_after_power_up = -1;
  int  first_after_errors = -1;
  int  blocks_iterative = 0;
  int  blocks_sbs = 0;
  int  blocks_wrong = 0;
  logic [17:0] got;
  logic [17:0] want;

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (word == 0) begin
        block_sbs = m_axis_tuser;
      end
      want = block_sbs ? expected_sbs[block * BLOCK_WORDS + word] : expected_iterative[block * BLOCK_WORDS + word];
      if (got !== want) begin
        if (block_errors < 4) begin
          $display("block %0d word %0d: got %05h, expected %05h", block, word, got, want);
        end
        block_errors++;
      end
      if (word == BLOCK_WORDS - 1) begin
        $display("cycle %0d: block %0d %s, %0d words wrong", cycle, block,
                 block_sbs ? "symbol-by-symbol" : "iterative", block_errors);
        if (block_errors > 0) begin
          blocks_wrong++;
        end
        if (block_sbs) begin
          blocks_sbs++;
          seen_sbs = 1;
        end else begin
          blocks_iterative++;
          if (seen_sbs && first_after_power_up < 0) begin
            first_after_power_up = block;
            first_after_errors = block_errors;
          end
        end
        word = 0;
        block++;
        block_errors = 0;
      end else begin
        word++;
      end
    end
  end

  // unknown values on the always-on flops, which start at zero
  bit x_check_on = 0;
  int leak_edges = 0;
  int port_x_edges = 0;

  task automatic check_always_on(input string clock_name);
    int shown;
    if (^always_on_parity === 1'bx) begin
      if (leak_edges == 0) begin
        shown = 0;
        $display("cycle %0d (%s): unknown reached always-on flops:", cycle, clock_name);
        for (int i = 0; i < ALWAYS_ON_BITS && shown < 10; i++) begin
          if (always_on_value(i) === 1'bx) begin
            $display("  %s", always_on_name(i));
            shown++;
          end
        end
      end
      leak_edges++;
    end
  endtask

  // scan_out is left out: outside scan mode it follows the last flop of its chain and has no defined value.
  // the region chains are judged below, while their clamps hold them low
  always @(posedge clk) begin
    if (x_check_on) begin
      check_always_on("clk");
      if (^{s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tlast, m_axis_tuser, pctl_req} === 1'bx) begin
        if (port_x_edges == 0) begin
          $display("cycle %0d: unknown on an output: tready %b tvalid %b tdata %h tlast %b tuser %b pctl_req %b",
                   cycle, s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tlast, m_axis_tuser, pctl_req);
        end
        port_x_edges++;
      end
    end
  end

  always @(posedge hclk) begin
    if (x_check_on) begin
      check_always_on("hclk");
      if (^{hreadyout, hresp, hrdata, irq} === 1'bx) begin
        if (port_x_edges == 0) begin
          $display("cycle %0d: unknown on an AHB output: hreadyout %b hresp %b hrdata %h irq %b",
                   cycle, hreadyout, hresp, hrdata, irq);
        end
        port_x_edges++;
      end
    end
  end

  // whether the region shows unknown at its boundary while the rail is off
  int  off_samples = 0;
  int  off_unknown = 0;
  int  scan_off_wrong = 0;

  always @(posedge clk) begin
    if (!rail_on && rail_offs > 0) begin
      off_samples++;
      if (clamp_input === 1'bx) begin
        off_unknown++;
      end
      if (scan_out[14:12] !== 3'b000) begin
        if (scan_off_wrong == 0) begin
          $display("cycle %0d: region scan outputs %b while the rail is off", cycle, scan_out[14:12]);
        end
        scan_off_wrong++;
      end
    end
  end

  // run
  logic [31:0] events = 'x;
  logic [31:0] loop_cycles;
  longint      down_cycle;
  longint      off_cycle;
  longint      up_cycle;
  longint      on_cycle;

  initial begin
    load_case();
    $display("case %s: %0d samples, %0d registers, fault %s", case_dir, samples, register_writes, fault);
    $display("%0d always-on flop outputs, %0d region flops, %0d region SRAMs", ALWAYS_ON_BITS, REGION_FLOPS,
             REGION_SRAMS);

    // both resets
    @(posedge clk);
    x_check_on = 1;
    repeat (8) @(posedge clk);
    @(posedge hclk);
    #1 hresetn = 1'b1;
    @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // configuration, initialization and the first power-up
    for (int i = 0; i < register_writes; i++) begin
      ahb_write(registers[2 * i][11:0], registers[2 * i + 1]);
    end
    ahb_write(REG_CTRL, CTRL_INIT);
    wait_status(INIT_DONE_BIT, 0, "initialization finished");
    ahb_write(REG_CTRL, CTRL_RUN | CTRL_REGION_ON);
    wait_status(-1, REGION_ON, "region powered up at the start");
    $display("cycle %0d: region on, stream starts", cycle);
    stream_on = 1;

    // power cycle in mid-stream
    // the request goes out once the first data block has been in pass 2, so the region holds live data
    do begin
      ahb_read(REG_LOOP_CYCLES, loop_cycles);
    end while (loop_cycles == 0);
    down_cycle = cycle;
    $display("cycle %0d: power-down requested", cycle);

    // the clamp and reset faults act from here on, so that they hit the mid-stream power cycle
    if (fault == "clamp") begin
      break_clamp();
    end
    if (fault == "scan_clamp") begin
      if (SCAN_CLAMPS == 0) begin
        judge(0, "scan clamp fault needs a netlist with stitched chains");
        finish_run();
      end
      break_scan_clamp();
    end
    late_release = (fault == "late_release");
    ahb_write(REG_CTRL, CTRL_RUN);
    wait_status(-1, REGION_OFF, "region powered down");
    off_cycle = cycle;
    repeat (off_cycles) @(posedge clk);
    up_cycle = cycle;
    ahb_write(REG_CTRL, CTRL_RUN | CTRL_REGION_ON);
    wait_status(-1, REGION_ON, "region powered up again");
    on_cycle = cycle;
    $display("power cycle: down requested at %0d, off at %0d, up requested at %0d, on at %0d",
             down_cycle, off_cycle, up_cycle, on_cycle);

    // to the first iterative block after power-up
    wait (first_after_power_up >= 0);
    repeat (200) @(posedge clk);

    ahb_read(REG_IRQ_STATUS, events);
    report();
  end

  // A leak ends the run 200 cycles later, because unknown state does not recover and the
  // remaining steps would only wait for the cycle limit.
  longint stop_cycle = -1;

  always @(posedge clk) begin
    if (stop_cycle < 0 && (leak_edges > 0 || port_x_edges > 0)) begin
      stop_cycle = cycle + 200;
    end
    if (cycle == stop_cycle) begin
      $display("cycle %0d: run stopped after an unknown value", cycle);
      report();
    end
  end

  task automatic report();
    judge(first_after_errors == 0, $sformatf("first iterative block after power-up (data block %0d) is bit-exact",
                                             first_after_power_up));
    judge(rail_offs == 1 && rail_ons == 2, $sformatf("region rail cycled off and on in mid-stream (%0d offs, %0d ons)",
                                                     rail_offs, rail_ons));
    judge(off_samples > 0 && off_unknown == off_samples,
          $sformatf("region boundary unknown while the rail was off (%0d of %0d cycles)", off_unknown,
                    off_samples));
    judge(off_samples > 0 && scan_off_wrong == 0,
          $sformatf("region scan outputs low while the rail was off (%0d of %0d cycles wrong, %0d clamps)",
                    scan_off_wrong, off_samples, SCAN_CLAMPS));
    judge(events[ACK_FALL_BIT] === 1'b0 && events[POWER_DOWN_DONE_BIT] === 1'b1 && events[POWER_UP_DONE_BIT] === 1'b1,
          $sformatf("power events without ACK_FALL (IRQ_STATUS 0x%02h)", events));
    judge(leak_edges == 0, $sformatf("no unknown reached an always-on flop (%0d flop outputs, %0d clock edges with a leak)",
                                      ALWAYS_ON_BITS, leak_edges));
    judge(port_x_edges == 0, $sformatf("no unknown on an output port (%0d clock edges with one)", port_x_edges));
    judge(blocks_wrong == 0 && block > 0,
          $sformatf("every output block bit-exact (%0d iterative, %0d symbol-by-symbol, %0d wrong)",
                    blocks_iterative, blocks_sbs, blocks_wrong));
    finish_run();
  endtask

endmodule
