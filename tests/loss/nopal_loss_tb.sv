`timescale 1ns/1ps

module nopal_loss_tb #(
  parameter int NUM_COMPONENTS = 1
);

  // register map
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00c;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;

  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_REGION_ON = 32'h2;
  localparam logic [31:0] CTRL_INIT = 32'h4;

  localparam int STATUS_INIT_DONE = 3;
  localparam int STATUS_CONFIG_PENDING = 4;
  localparam logic [1:0] REGION_OFF = 2'd0;
  localparam logic [1:0] REGION_ON = 2'd2;

  localparam logic [31:0] EVENT_INPUT_ERROR = 32'h01;
  localparam logic [31:0] EVENT_FRAME_ERROR = 32'h02;
  localparam logic [31:0] EVENT_ACK_FALL = 32'h04;
  localparam logic [31:0] EVENT_POWER_UP_DONE = 32'h08;
  localparam logic [31:0] EVENT_INIT_DONE = 32'h20;
  localparam logic [31:0] EVENTS_ALL = 32'h3f;
  localparam logic [31:0] EVENTS_ERROR = EVENT_INPUT_ERROR | EVENT_FRAME_ERROR;

  // case of three frames, each a pilot and two data blocks
  localparam int BLOCK_SAMPLES = 288;
  localparam int BLOCK_WORDS = 128;
  localparam int FRAME_SAMPLES = 3 * BLOCK_SAMPLES;
  localparam int FRAMES = 3;
  localparam int BLOCKS = 2 * FRAMES;
  localparam int FIRST_BLOCKS = 4;
  localparam int MAX_WORDS = 2048;
  localparam int MAX_PUSHES = 16;

  // time limits from the first sample of frame 0 and from the release of frame 2
  localparam int STREAM_LIMIT = 30000;
  localparam int FRAME_LIMIT = 15000;

  // an iterative block in flight may still show LLRs held in the output buffer after the loss
  localparam int HELD_WORDS_CYCLES = 64;

  // a block decided this long after pctl_ack rose again finds the region on
  localparam int POWER_UP_CYCLES = 24;

  // pctl_ack falling in cycle D reaches the sequencer's outputs in cycle D + 3
  localparam int SYNC_CYCLES = 3;

  localparam real CLK_NS = 6.667;
  localparam real HCLK_NS = 15.0;
  localparam real HCLK_PHASE_NS = 3.1;

  // late losses in the pass-2 sweeps, from the sweep's start
  localparam int FIRST_SWEEP_LOSS = 196;
  localparam int SECOND_SWEEP_LOSS = 60;
  localparam int DELAYED_ANSWER_CYCLES = 150;

  // answers to a loss
  localparam int ANSWER_LATE = 0;
  localparam int ANSWER_NOW = 1;
  localparam int ANSWER_DELAYED = 2;

  // clocks and resets
  logic   clk;
  logic   hclk;
  logic   rst_n;
  logic   hresetn;
  logic   active;
  logic   port_active;
  longint cycle;

  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    active = 1'b0;
    cycle = 0;
    fork
      forever #(CLK_NS / 2.0) clk = ~clk;
      begin
        #(HCLK_PHASE_NS);
        forever #(HCLK_NS / 2.0) hclk = ~hclk;
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign port_active = active && rst_n;

  // design ports
  logic [23:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        pctl_req;
  logic        pctl_ack;
  logic [15:0] scan_out;

  nopal_fde #(
    .NUM_COMPONENTS (NUM_COMPONENTS)
  ) dut (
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
    .hready        (hready),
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

  nopal_axis_source u_source (
    .clk    (clk),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .tlast  (s_axis_tlast),
    .tuser  (s_axis_tuser)
  );

  nopal_axis_sink u_sink (
    .clk    (clk),
    .active (port_active),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser)
  );

  nopal_ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  nopal_power_model u_power (
    .active   (active),
    .pctl_req (pctl_req),
    .pctl_ack (pctl_ack)
  );

  // expected words of the case
  string       case_dir;
  logic [31:0] iterative [BLOCKS * BLOCK_WORDS];
  logic [31:0] symbol_by_symbol [BLOCKS * BLOCK_WORDS];
  logic [31:0] register_file [64];
  int          case_registers;

  // records of a trial
  longint      first_cycle;
  int          samples_in;
  int          words_out;
  logic [17:0] word_seen [MAX_WORDS];
  longint      word_cycle [MAX_WORDS];
  int          pushes;
  longint      push_cycle [MAX_PUSHES];
  int          sweeps2;
  longint      sweep2_cycle [MAX_PUSHES];
  bit          dropped;
  longint      drop_cycle;
  longint      reach_cycle;
  longint      ack_back_cycle;
  int          rises_at_drop;
  string       reason;

  function automatic void clear_records();
    first_cycle = -1;
    samples_in = 0;
    words_out = 0;
    pushes = 0;
    sweeps2 = 0;
    dropped = 0;
    drop_cycle = -1;
    reach_cycle = -1;
    ack_back_cycle = -1;
    reason = "";
  endfunction

  initial begin
    clear_records();
  end

  always @(posedge clk) begin
    if (port_active) begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (samples_in == 0) begin
          first_cycle = cycle;
        end
        samples_in++;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (words_out < MAX_WORDS) begin
          word_seen[words_out] = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
          word_cycle[words_out] = cycle;
        end
        words_out++;
      end

      // decisions and pass-2 sweeps, from the nets between the sequencer and the units
      if (dut.out_push === 1'b1 && pushes < MAX_PUSHES) begin
        push_cycle[pushes] = cycle;
        pushes++;
      end
      if (dut.eq_sweep_start === 1'b1 && dut.eq_sweep_pass2 === 1'b1 && sweeps2 < MAX_PUSHES) begin
        sweep2_cycle[sweeps2] = cycle;
        sweeps2++;
      end

      if (dropped && reach_cycle < 0 && pctl_req === 1'b0) begin
        reach_cycle = cycle;
      end
      if (dropped && reach_cycle >= 0 && ack_back_cycle < 0 && pctl_ack === 1'b1) begin
        ack_back_cycle = cycle;
      end
    end
  end

  // the first failure of a trial is the one reported
  function automatic void note(input string what);
    if (reason == "") begin
      reason = what;
    end
  endfunction

  function automatic bit failed();
    return reason != "";
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // registers
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > limit) begin
        note($sformatf("%s (STATUS 0x%02h)", what, status));
        return;
      end
    end while ((status & mask) != value);
  endtask

  // events cross apart from the status fields and can arrive after them
  task automatic expect_events(input logic [31:0] required, input logic [31:0] forbidden, input string what);
    logic [31:0] events;
    int          polls;
    polls = 0;
    do begin
      read_register(REG_IRQ_STATUS, events);
      polls++;
    end while ((events & required) != required && polls < 20);
    if ((events & required) != required || (events & forbidden) != 0) begin
      note($sformatf("%s (IRQ_STATUS 0x%02h)", what, events));
    end
    u_ahb.write(REG_IRQ_STATUS, events);
  endtask

  task automatic load_case();
    string file_name;
    int    samples;

    file_name = {case_dir, "/stimulus.hex"};
    samples = u_source.load(file_name);
    if (samples != FRAMES * FRAME_SAMPLES) begin
      $display("BENCH FAIL: %s holds %0d samples, not %0d", file_name, samples, FRAMES * FRAME_SAMPLES);
      $finish;
    end
    load_words({case_dir, "/expected.hex"}, iterative);
    load_words({case_dir, "/expected_sbs.hex"}, symbol_by_symbol);

    // address and value pairs
    for (int i = 0; i < 64; i++) begin
      register_file[i] = 32'hffff_ffff;
    end
    $readmemh({case_dir, "/registers.hex"}, register_file);
    case_registers = 0;
    while (case_registers < 32 && register_file[2 * case_registers][31:12] == 20'd0) begin
      case_registers++;
    end
    if (case_registers == 0) begin
      $display("BENCH FAIL: %s/registers.hex holds no register", case_dir);
      $finish;
    end
  endtask

  task automatic load_words(input string file_name, ref logic [31:0] words [BLOCKS * BLOCK_WORDS]);
    for (int i = 0; i < BLOCKS * BLOCK_WORDS; i++) begin
      words[i] = 32'hffff_ffff;
    end
    $readmemh(file_name, words);
    for (int i = 0; i < BLOCKS * BLOCK_WORDS; i++) begin
      if (words[i][31:18] != 14'd0) begin
        $display("BENCH FAIL: %s holds %0d words, not %0d", file_name, i, BLOCKS * BLOCK_WORDS);
        $finish;
      end
    end
  endtask

  // both resets, the case's registers, the pilot initialization and a powered region
  task automatic start_trial(input real rail_delay_ns, input real jitter_ns);
    logic [31:0] status;

    u_source.enable = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(2);
    u_source.restart(0);
    u_source.limit = 2 * FRAME_SAMPLES;
    u_power.rail_delay_ns = rail_delay_ns;
    u_power.jitter_ns = jitter_ns;
    active = 1'b1;
    wait_cycles(8);
    u_power.resync();
    clear_records();
    @(posedge hclk);
    hresetn <= 1'b1;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(4);

    u_ahb.write(REG_IRQ_ENABLE, EVENTS_ALL);
    for (int i = 0; i < case_registers; i++) begin
      u_ahb.write(register_file[2 * i][11:0], register_file[2 * i + 1]);
    end
    u_ahb.write(REG_CTRL, CTRL_INIT);
    wait_status(1 << STATUS_INIT_DONE, 1 << STATUS_INIT_DONE, 2000, "pilot initialization did not finish",
                status);
    u_ahb.write(REG_CTRL, CTRL_RUN | CTRL_REGION_ON);
    wait_status(32'h3, REGION_ON, 4000, "region did not power up", status);
    wait_cycles(20);
    expect_events(EVENT_INIT_DONE | EVENT_POWER_UP_DONE, EVENTS_ERROR | EVENT_ACK_FALL,
                  "initialization or power-up not reported alone");
  endtask

  // pctl_ack falls during cycle drop_target
  task automatic drop_at(input longint drop_target);
    do begin
      @(posedge clk);
      #(1.0);
    end while (cycle < drop_target);
    rises_at_drop = u_power.rises;
    drop_cycle = cycle;
    dropped = 1;
    u_power.drop();
  endtask

  // REGION_ON through 0 and back to 1, each word landed before the next
  task automatic switch_region_again();
    logic [31:0] status;
    if (u_power.rises != rises_at_drop) begin
      note("pctl_req rose again before REGION_ON was written 0 and 1");
    end
    u_ahb.write(REG_CTRL, CTRL_RUN);
    wait_status(1 << STATUS_CONFIG_PENDING, 0, 100, "CONFIG_PENDING stays set", status);
    u_ahb.write(REG_CTRL, CTRL_RUN | CTRL_REGION_ON);
  endtask

  task automatic answer(input int mode, input int delay);
    int waited;
    case (mode)
      ANSWER_NOW: begin
        waited = 0;
        while (irq !== 1'b1) begin
          @(posedge clk);
          waited++;
          if (waited > 400) begin
            note("no interrupt within 400 cycles of the pctl_ack fall");
            return;
          end
        end
        switch_region_again();
      end
      ANSWER_DELAYED: begin
        while (reach_cycle < 0 || cycle < reach_cycle + delay) begin
          @(posedge clk);
          if (cycle > drop_cycle + delay + 400) begin
            note("the pctl_ack fall did not reach pctl_req");
            return;
          end
        end
        switch_region_again();
      end
      default: ;
    endcase
  endtask

  task automatic wait_words(input int count, input int samples, input longint limit_cycle, input string what);
    while (words_out < count || samples_in < samples) begin
      @(posedge clk);
      if (cycle > limit_cycle) begin
        if (samples_in < samples) begin
          note($sformatf("time-out %s: %0d of %0d samples taken, s_axis_tready %b, %0d of %0d blocks out",
                         what, samples_in, samples, s_axis_tready, words_out / BLOCK_WORDS, count / BLOCK_WORDS));
        end else begin
          note($sformatf("time-out %s: %0d of %0d blocks out (%0d words)", what, words_out / BLOCK_WORDS,
                         count / BLOCK_WORDS, words_out));
        end
        return;
      end
    end
  endtask

  // kinds a block may take
  localparam int KIND_ITERATIVE = 0;
  localparam int KIND_CUT = 1;
  localparam int KIND_SBS = 2;
  localparam int KIND_EITHER = 3;

  // kind that the interface allows for a block decided in a given cycle
  function automatic int allowed_kind(input longint decided);
    if (!dropped || (reach_cycle >= 0 && ack_back_cycle >= 0 && decided >= ack_back_cycle + POWER_UP_CYCLES)) begin
      return KIND_ITERATIVE;
    end
    // a block pushed in the cycle in which the fall arrives was decided with the region still on
    if (reach_cycle < 0 || decided <= reach_cycle) begin
      return KIND_CUT;
    end
    if (ack_back_cycle < 0 || decided < ack_back_cycle) begin
      return KIND_SBS;
    end
    return KIND_EITHER;
  endfunction

  // one letter a block: I iterative, Z zero, C cut after some LLRs, S symbol-by-symbol, ? not judged
  string blocks_seen;

  function automatic void judge_block(input int b);
    int          first;
    int          kind;
    int          cut;
    bit          tuser;
    logic [17:0] want;
    logic [17:0] got;
    string       where;

    first = b * BLOCK_WORDS;
    tuser = word_seen[first][17];
    where = $sformatf("block %0d", b);
    for (int m = 0; m < BLOCK_WORDS; m++) begin
      got = word_seen[first + m];
      if (got[17] != tuser) begin
        note($sformatf("%s: tuser changed at word %0d", where, m));
        blocks_seen = {blocks_seen, "?"};
        return;
      end
      if (got[16] != (m == BLOCK_WORDS - 1)) begin
        note($sformatf("%s: tlast %0b on word %0d", where, got[16], m));
        blocks_seen = {blocks_seen, "?"};
        return;
      end
    end

    kind = allowed_kind(push_cycle[b]);
    if (kind == KIND_EITHER) begin
      kind = tuser ? KIND_SBS : KIND_ITERATIVE;
    end
    if (tuser != (kind == KIND_SBS)) begin
      note($sformatf("%s decided in cycle %0d: tuser %0b, %0b expected", where, push_cycle[b] - first_cycle, tuser,
                     kind == KIND_SBS));
      blocks_seen = {blocks_seen, "?"};
      return;
    end

    // a cut block has the model's LLRs up to its cut and zeros from there
    cut = BLOCK_WORDS;
    for (int m = 0; m < BLOCK_WORDS; m++) begin
      got = word_seen[first + m];
      want = (kind == KIND_SBS) ? symbol_by_symbol[first + m][17:0] : iterative[first + m][17:0];
      if (kind == KIND_CUT && m >= cut) begin
        want = {got[17:16], 16'd0};
      end
      if (kind == KIND_CUT && m < cut && got != want && got[15:0] == 16'd0 && word_cycle[first + m] >= reach_cycle) begin
        cut = m;
        want = {got[17:16], 16'd0};
      end
      if (got != want) begin
        if (kind == KIND_CUT) begin
          note($sformatf("%s word %0d: got 0x%05h, expected 0x%05h or zero after the loss", where, m, got, want));
        end else begin
          note($sformatf("%s word %0d: got 0x%05h, expected 0x%05h", where, m, got, want));
        end
        blocks_seen = {blocks_seen, "?"};
        return;
      end
      if (kind == KIND_CUT && m < cut && want[15:0] != 16'd0 && word_cycle[first + m] > reach_cycle + HELD_WORDS_CYCLES) begin
        note($sformatf("%s word %0d: an LLR %0d cycles after the loss", where, m, word_cycle[first + m] - reach_cycle));
        blocks_seen = {blocks_seen, "?"};
        return;
      end
    end
    if (kind == KIND_SBS) begin
      blocks_seen = {blocks_seen, "S"};
    end else if (cut == 0) begin
      blocks_seen = {blocks_seen, "Z"};
    end else if (cut < BLOCK_WORDS) begin
      blocks_seen = {blocks_seen, "C"};
    end else begin
      blocks_seen = {blocks_seen, "I"};
    end
  endfunction

  // frames 0 and 1 back to back with an optional fall and its answer, then frame 2 in a clean region
  task automatic run_trial(input longint offset, input int mode, input int delay);
    logic [31:0] status;
    longint      limit_cycle;

    start_trial(mode == ANSWER_LATE ? 2700.0 : 5 * CLK_NS, mode == ANSWER_LATE ? 400.0 : 0.0);
    if (failed()) begin
      return;
    end
    u_source.enable = 1;
    while (samples_in == 0) begin
      @(posedge clk);
    end
    limit_cycle = first_cycle + STREAM_LIMIT;

    fork
      begin
        if (offset >= 0) begin
          drop_at(first_cycle + offset);
          answer(mode, delay);
        end
      end
      wait_words(FIRST_BLOCKS * BLOCK_WORDS, 2 * FRAME_SAMPLES, limit_cycle, "in frames 0 and 1");
    join
    if (failed()) begin
      read_register(REG_STATUS, status);
      reason = {reason, $sformatf(", STATUS 0x%02h", status)};
      return;
    end
    if (dropped && reach_cycle < 0) begin
      note("pctl_req still high after the pctl_ack fall");
      return;
    end

    // a lost region stays off until software switches it off and on
    if (dropped && mode == ANSWER_LATE) begin
      wait_cycles(200);
      if (pctl_req !== 1'b0 || u_power.rises != rises_at_drop) begin
        note("the region came back without REGION_ON written 0 and 1");
      end
      expect_events(EVENT_ACK_FALL, EVENTS_ERROR, "ACK_FALL not reported alone");
      wait_status(32'h1f, (1 << STATUS_INIT_DONE) | REGION_OFF, 50,
                  "not idle with the region off once the blocks had left", status);
      if (failed()) begin
        return;
      end
      switch_region_again();
    end
    wait_status(32'h3, REGION_ON, 4000, "region not on again", status);
    if (failed()) begin
      return;
    end
    wait_cycles(20);
    if (dropped) begin
      expect_events(mode == ANSWER_LATE ? EVENT_POWER_UP_DONE : EVENT_ACK_FALL | EVENT_POWER_UP_DONE,
                    EVENTS_ERROR, "ACK_FALL or POWER_UP_DONE missing, or an error event");
    end

    // a further frame after the loss
    u_source.limit = FRAMES * FRAME_SAMPLES;
    wait_words(BLOCKS * BLOCK_WORDS, FRAMES * FRAME_SAMPLES, cycle + FRAME_LIMIT, "in frame 2");
    if (failed()) begin
      return;
    end
    wait_cycles(500);
    if (words_out != BLOCKS * BLOCK_WORDS) begin
      note($sformatf("%0d words out, %0d expected", words_out, BLOCKS * BLOCK_WORDS));
      return;
    end
    if (pushes != BLOCKS) begin
      note($sformatf("%0d blocks decided, %0d expected", pushes, BLOCKS));
      return;
    end
    wait_status(32'h1f, (1 << STATUS_INIT_DONE) | REGION_ON, 50, "not idle with the region on at the end", status);
    expect_events(0, EVENTS_ALL & ~EVENT_INIT_DONE, "event after the region was on again");

    blocks_seen = "";
    for (int b = 0; b < BLOCKS; b++) begin
      judge_block(b);
      if (b == FIRST_BLOCKS - 1) begin
        blocks_seen = {blocks_seen, " "};
      end
    end
    for (int b = FIRST_BLOCKS; b < BLOCKS; b++) begin
      if (allowed_kind(push_cycle[b]) != KIND_ITERATIVE) begin
        note($sformatf("block %0d of the frame after the loss decided before the region was on", b));
      end
    end
  endtask

  // event cycles of the clean run, from the pilot's first sample
  longint latency;
  longint push2_at;
  longint sweep2_at;
  longint sweep2b_at;
  longint frame_end_at;

  task automatic reference();
    run_trial(-1, ANSWER_LATE, 0);
    if (failed()) begin
      $display("trial clean: FAIL %s", reason);
      $display("BENCH FAIL: the clean run failed");
      $finish;
    end
    if (sweeps2 < 2) begin
      $display("BENCH FAIL: %0d pass-2 sweeps in the clean run", sweeps2);
      $finish;
    end
    latency = word_cycle[0] - first_cycle;
    push2_at = push_cycle[1] - first_cycle;
    sweep2_at = sweep2_cycle[0] - first_cycle;
    sweep2b_at = sweep2_cycle[1] - first_cycle;
    frame_end_at = word_cycle[2 * BLOCK_WORDS - 1] - first_cycle;
    $display("trial clean: blocks %s: PASS", blocks_seen);
    $display("clean run: L %0d, data block 2 pushed in %0d (L%s), pass-2 sweeps in %0d (L%s) and %0d, last word of frame 0 in %0d",
             latency, push2_at, signed_text(push2_at - latency), sweep2_at, signed_text(sweep2_at - latency), sweep2b_at,
             frame_end_at);
  endtask

  function automatic string signed_text(input longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  int trials;
  int trials_failed;
  int aimed;

  // fall timed so that it reaches the sequencer at event + delta
  task automatic aimed_trial(input string name, input longint event_at, input int delta, input int mode,
                             input int delay);
    longint offset;
    offset = event_at - SYNC_CYCLES + delta;
    run_trial(offset, mode, delay);
    report({name, " ", signed_text(delta)}, event_at);
  endtask

  task automatic report(input string name, input longint event_at);
    string where;
    trials++;
    where = "";
    if (drop_cycle >= 0) begin
      where = {", fall at L", signed_text(drop_cycle - first_cycle - latency)};
      if (reach_cycle >= 0) begin
        where = {where, $sformatf(" reached in %0d", reach_cycle - first_cycle)};
        if (event_at >= 0) begin
          where = {where, " (event ", signed_text(reach_cycle - first_cycle - event_at), ")"};
          if (reach_cycle - first_cycle == event_at) begin
            aimed++;
          end
        end
      end
      if (ack_back_cycle >= 0) begin
        where = {where, $sformatf(", pctl_ack high again %0d cycles after it", ack_back_cycle - drop_cycle)};
      end
    end
    if (failed()) begin
      trials_failed++;
      $display("trial %s%s: FAIL %s", name, where, reason);
    end else begin
      $display("trial %s%s, blocks %s: PASS", name, where, blocks_seen);
    end
  endtask

  string run;
  int    window;
  int    step;
  int    first_offset;
  int    last_offset;
  int    delay;

  initial begin
    #(1);
    if (!$value$plusargs("run=%s", run)) begin
      run = "clean";
    end
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL: no +case given");
      $finish;
    end
    window = 3;
    void'($value$plusargs("window=%d", window));
    step = 200;
    void'($value$plusargs("step=%d", step));
    delay = 0;
    void'($value$plusargs("delay=%d", delay));
    trials = 0;
    trials_failed = 0;
    aimed = 0;

    load_case();
    $display("run %s, %0d components, case %s", run, NUM_COMPONENTS, case_dir);
    reference();
    first_offset = 0;
    last_offset = int'(frame_end_at);
    void'($value$plusargs("first=%d", first_offset));
    void'($value$plusargs("last=%d", last_offset));

    case (run)
      "clean": ;
      "a": begin
        for (int delta = -window; delta <= window; delta++) begin
          aimed_trial("a", push2_at, delta, ANSWER_LATE, 0);
        end
      end
      "b": begin
        for (int delta = -window; delta <= window; delta++) begin
          aimed_trial("b", sweep2_at, delta, ANSWER_LATE, 0);
        end
      end
      "c": begin
        for (int delta = -window; delta <= window; delta++) begin
          aimed_trial("c", sweep2_at + FIRST_SWEEP_LOSS, delta, ANSWER_NOW, 0);
        end

        // The answer starts 150 cycles after the fall and lands at a point that the hclk phase moves, so
        // this window is wider.
        for (int delta = -3 * window; delta <= 3 * window; delta++) begin
          aimed_trial("c-delayed", sweep2b_at + SECOND_SWEEP_LOSS, delta, ANSWER_DELAYED, DELAYED_ANSWER_CYCLES);
        end
      end
      "sweep_late", "sweep_now": begin
        for (int offset = first_offset; offset <= last_offset; offset += step) begin
          if (run == "sweep_late") begin
            run_trial(offset, ANSWER_LATE, 0);
          end else begin
            run_trial(offset, delay > 0 ? ANSWER_DELAYED : ANSWER_NOW, delay);
          end
          report($sformatf("%s %0d", run, offset), -1);
        end
      end
      default: begin
        $display("BENCH FAIL: unknown run %s", run);
        $finish;
      end
    endcase

    if (run == "a" || run == "b" || run == "c") begin
      if (aimed == 0) begin
        $display("BENCH FAIL: no fall of run %s reached the sequencer in its event's cycle", run);
        $finish;
      end
    end
    $display("LOSS %s: %0d trials, %0d failed, L %0d", run, trials, trials_failed, latency);
    $finish;
  end

endmodule
