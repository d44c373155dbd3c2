module tb_regs;

  import nopal_regs_pkg::*;

  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_run;
  logic         cfg_region_on;
  logic [7:0]   cfg_frame_blocks;
  logic [15:0]  cfg_sigma2;
  logic [15:0]  cfg_delta;
  logic [7:0]   cfg_llr_scale;
  logic [127:0] cfg_pilot_bits;
  logic         cmd_init;
  logic [1:0]   st_region_state = 2'd2;
  logic         st_busy = 1'b1;
  logic         st_init_done = 1'b1;
  logic [15:0]  st_mu0 = 16'h1234;
  logic [15:0]  st_mu1 = 16'h0567;
  logic [15:0]  st_block_count = 16'd42;
  logic [15:0]  st_loop_cycles = 16'd1077;
  logic [5:0]   events = '0;

  int errors = 0;
  int init_pulses = 0;

  assign hready = hreadyout;

  always #7.5 hclk = ~hclk;
  always #3.71 clk = ~clk;

  nopal_regs dut (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (1'b0),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .irq                (irq),
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_run            (cfg_run),
    .cfg_region_on      (cfg_region_on),
    .cfg_frame_blocks   (cfg_frame_blocks),
    .cfg_sigma2         (cfg_sigma2),
    .cfg_delta          (cfg_delta),
    .cfg_llr_scale      (cfg_llr_scale),
    .cfg_pilot_bits     (cfg_pilot_bits),
    .cmd_init           (cmd_init),
    .st_region_state    (st_region_state),
    .st_busy            (st_busy),
    .st_init_done       (st_init_done),
    .st_mu0             (st_mu0),
    .st_mu1             (st_mu1),
    .st_block_count     (st_block_count),
    .st_loop_cycles     (st_loop_cycles),
    .ev_input_error     (events[0]),
    .ev_frame_error     (events[1]),
    .ev_ack_fall        (events[2]),
    .ev_power_up_done   (events[3]),
    .ev_power_down_done (events[4]),
    .ev_init_done       (events[5])
  );

  always @(posedge clk) begin
    if (cmd_init) begin
      init_pulses++;
    end
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: 0x%08h, expected 0x%08h", what, seen, expected);
      errors++;
    end
  endtask

  // one transfer: address phase, then data phase with the bus idle
  task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     input logic [2:0] size, output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
    read_data = hrdata;
    if (hresp !== 1'b0 || hreadyout !== 1'b1) begin
      $display("FAIL response at 0x%03h", address);
      errors++;
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb(1'b1, address, data, 3'b010, unused);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ahb(1'b0, address, 32'd0, 3'b010, value);
    check($sformatf("read 0x%03h", address), value, expected);
  endtask

  task automatic wait_config_landed();
    logic [31:0] value;
    int polls = 0;
    do begin
      ahb(1'b0, ADDR_STATUS, 32'd0, 3'b010, value);
      polls++;
    end while (value[4] && polls < 400);
    if (value[4]) begin
      $display("FAIL configuration never landed");
      errors++;
    end
  endtask

  // release hresetn on a falling edge and start a write in the same cycle
  task automatic release_hclk_reset_with_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hresetn = 1'b1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
  endtask

  task automatic pulse_event(input int bit_index);
    @(negedge clk);
    events[bit_index] = 1'b1;
    @(negedge clk);
    events[bit_index] = 1'b0;
  endtask

  task automatic write_all(input logic [7:0] seed);
    write_word(ADDR_FRAME_BLOCKS, {24'd0, seed});
    write_word(ADDR_SIGMA2, {16'd0, seed, 8'h11});
    write_word(ADDR_DELTA, {16'd0, seed, 8'h22});
    write_word(ADDR_LLR_SCALE, {24'd0, seed ^ 8'h5A});
    write_word(ADDR_PILOT0, {4{seed}});
    write_word(ADDR_PILOT1, {4{seed ^ 8'hFF}});
    write_word(ADDR_PILOT2, {seed, 24'hABCDEF});
    write_word(ADDR_PILOT3, {24'h123456, seed});
    write_word(ADDR_CTRL, 32'h3);
  endtask

  task automatic check_clk_side(input logic [7:0] seed, input logic run, input string when);
    check({when, " frame_blocks"}, {24'd0, cfg_frame_blocks}, {24'd0, seed});
    check({when, " sigma2"}, {16'd0, cfg_sigma2}, {16'd0, seed, 8'h11});
    check({when, " delta"}, {16'd0, cfg_delta}, {16'd0, seed, 8'h22});
    check({when, " llr_scale"}, {24'd0, cfg_llr_scale}, {24'd0, seed ^ 8'h5A});
    check({when, " pilot0"}, cfg_pilot_bits[31:0], {4{seed}});
    check({when, " pilot1"}, cfg_pilot_bits[63:32], {4{seed ^ 8'hFF}});
    check({when, " pilot2"}, cfg_pilot_bits[95:64], {seed, 24'hABCDEF});
    check({when, " pilot3"}, cfg_pilot_bits[127:96], {24'h123456, seed});
    check({when, " run"}, {31'd0, cfg_run}, {31'd0, run});
    check({when, " region_on"}, {31'd0, cfg_region_on}, {31'd0, run});
  endtask

  // the clk side may only ever hold a value that software wrote, or its reset value
  logic [15:0] sigma2_allowed [$];
  always @(posedge clk) begin
    if (rst_n && !(cfg_sigma2 inside {sigma2_allowed})) begin
      $display("FAIL clk side sigma2 took 0x%04h, never written", cfg_sigma2);
      errors++;
    end
  end

  initial begin
    logic [31:0] value;
    sigma2_allowed.push_back(16'h0000);
    for (int i = 0; i < 256; i++) begin
      sigma2_allowed.push_back({i[7:0], 8'h11});
    end

    // both domains out of reset, first transfer in the first hclk cycle
    #40;
    rst_n = 1'b1;
    #100;
    release_hclk_reset_with_write(ADDR_FRAME_BLOCKS, 32'd7);
    read_expect(ADDR_FRAME_BLOCKS, 32'd7);
    read_expect(ADDR_ID, ID_VALUE);
    wait_config_landed();
    check("first write at clk side", {24'd0, cfg_frame_blocks}, 32'd7);

    // back-to-back write and read of one register
    @(negedge hclk);
    hsel = 1'b1;
    haddr = ADDR_SIGMA2;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    haddr = ADDR_SIGMA2;
    hwrite = 1'b0;
    hwdata = 32'h0000_3311;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    check("read after write", hrdata, 32'h0000_3311);

    // every configuration word
    write_all(8'h35);
    read_expect(ADDR_PILOT2, {8'h35, 24'hABCDEF});
    read_expect(ADDR_CTRL, 32'h3);
    wait_config_landed();
    check_clk_side(8'h35, 1'b1, "after writes");

    // unmapped address and byte size
    write_word(12'h3F0, 32'hFFFF_FFFF);
    read_expect(12'h3F0, 32'd0);
    ahb(1'b1, ADDR_FRAME_BLOCKS, 32'd99, 3'b000, value);
    read_expect(ADDR_FRAME_BLOCKS, 32'h35);

    // status snapshot
    repeat (20) @(posedge hclk);
    read_expect(ADDR_STATUS, 32'h0000_000E);
    read_expect(ADDR_MU0, 32'h1234);
    read_expect(ADDR_MU1, 32'h0567);
    read_expect(ADDR_BLOCK_COUNT, 32'd42);
    read_expect(ADDR_LOOP_CYCLES, 32'd1077);
    st_block_count = 16'd43;
    repeat (20) @(posedge hclk);
    read_expect(ADDR_BLOCK_COUNT, 32'd43);

    // events, enable and write-one-to-clear
    write_word(ADDR_IRQ_ENABLE, 32'h3F);
    for (int i = 0; i < 6; i++) begin
      pulse_event(i);
      repeat (8) @(posedge hclk);
      read_expect(ADDR_IRQ_STATUS, 32'(1 << i));
      check($sformatf("irq after event %0d", i), {31'd0, irq}, 32'd1);
      write_word(ADDR_IRQ_STATUS, 32'(1 << i));
      read_expect(ADDR_IRQ_STATUS, 32'd0);
    end
    pulse_event(IRQ_FRAME_ERROR);
    repeat (8) @(posedge hclk);
    write_word(ADDR_IRQ_ENABLE, 32'h0);
    repeat (2) @(posedge hclk);
    check("irq masked", {31'd0, irq}, 32'd0);
    write_word(ADDR_IRQ_STATUS, 32'h3F);
    write_word(ADDR_IRQ_ENABLE, 32'h3F);

    // initialization command gives one pulse
    init_pulses = 0;
    write_word(ADDR_CTRL, 32'h7);
    read_expect(ADDR_CTRL, 32'h3);
    wait_config_landed();
    repeat (4) @(posedge clk);
    check("init pulses", init_pulses, 1);

    // clk reset alone while software writes: the clk side is refreshed, and no event is invented
    write_word(ADDR_SIGMA2, 32'h0000_4411);
    @(negedge clk);
    rst_n = 1'b0;
    write_word(ADDR_SIGMA2, 32'h0000_5511);
    check("clk reset clears run", {31'd0, cfg_run}, 32'd0);
    write_word(ADDR_FRAME_BLOCKS, 32'h35);
    @(negedge clk);
    rst_n = 1'b1;
    write_word(ADDR_SIGMA2, 32'h0000_3511);
    wait_config_landed();
    check_clk_side(8'h35, 1'b1, "after clk reset");
    read_expect(ADDR_IRQ_STATUS, 32'd0);
    check("init not repeated", init_pulses, 1);

    // clk reset shorter than an hclk period
    #3;
    rst_n = 1'b0;
    #5;
    rst_n = 1'b1;
    wait_config_landed();
    check_clk_side(8'h35, 1'b1, "after short clk reset");
    read_expect(ADDR_IRQ_STATUS, 32'd0);

    // hclk reset alone: the clk side follows the reset values, then a write in the first cycle
    pulse_event(IRQ_ACK_FALL);
    pulse_event(IRQ_ACK_FALL);
    pulse_event(IRQ_POWER_UP_DONE);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    release_hclk_reset_with_write(ADDR_LLR_SCALE, 32'h66);
    read_expect(ADDR_LLR_SCALE, 32'h66);
    read_expect(ADDR_IRQ_STATUS, 32'd0);
    wait_config_landed();
    check("hclk reset clears run", {31'd0, cfg_run}, 32'd0);
    check("hclk reset clears sigma2", {16'd0, cfg_sigma2}, 32'd0);
    check("write after hclk reset", {24'd0, cfg_llr_scale}, 32'h66);
    write_word(ADDR_IRQ_ENABLE, 32'h3F);
    pulse_event(IRQ_INPUT_ERROR);
    repeat (8) @(posedge hclk);
    read_expect(ADDR_IRQ_STATUS, 32'h1);

    // both resets overlapping in mid-traffic
    write_all(8'h77);
    @(negedge hclk);
    hresetn = 1'b0;
    #20;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    @(negedge hclk);
    release_hclk_reset_with_write(ADDR_CTRL, 32'h1);
    write_all(8'h78);
    wait_config_landed();
    check_clk_side(8'h78, 1'b1, "after both resets");

    if (errors == 0) begin
      $display("tb_regs: 1 passed, 0 failed");
    end else begin
      $fatal(1, "tb_regs: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_regs: time-out, 0 passed, 1 failed");
  end

endmodule
