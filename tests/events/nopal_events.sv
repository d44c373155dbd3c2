`timescale 1ns/1ps

module nopal_events;

  nopal_fde_tb bench ();

  // steps
  typedef enum int {
    GONE,
    RECEIVE,
    WEIGHT_SWEEP,
    INIT,
    PASS1,
    DET1,
    SOFT_MEAN,
    PASS2,
    DET2,
    DRAIN_WAIT,
    DRAIN,
    SBS_SWEEP,
    SBS_DRAIN,
    CUT
  } step_t;

  function automatic string step_name(input step_t step);
    case (step)
      RECEIVE: return "receive";
      WEIGHT_SWEEP: return "weight_sweep";
      INIT: return "init";
      PASS1: return "pass1";
      DET1: return "det1";
      SOFT_MEAN: return "soft_mean";
      PASS2: return "pass2";
      DET2: return "det2";
      DRAIN_WAIT: return "drain_wait";
      DRAIN: return "drain";
      SBS_SWEEP: return "sbs_sweep";
      SBS_DRAIN: return "sbs_drain";
      CUT: return "cut";
      default: return "gone";
    endcase
  endfunction

  // blocks and initializations in order of their start
  localparam int ENTRIES = 4096;

  step_t  step [ENTRIES];
  string  label [ENTRIES];
  longint step_cycle [ENTRIES];
  bit     pushed [ENTRIES];
  bit     iterative [ENTRIES];
  int     first_live;
  int     entries;
  int     data_blocks;
  int     pilots;
  int     inits;
  int     det_entry;
  bit     det_busy_seen;

  // log
  int      log_file;
  string   run;
  int      seed;
  int      logged;
  int      errors;
  longint  rises;
  realtime last_rise;
  int      kind_count [string];
  string   port_text;

  // bench events between two samples
  realtime pending_time [$];
  string   pending_kind [$];
  string   pending_value [$];
  string   pending_port [$];

  initial begin
    string file_name;
    first_live = 0;
    entries = 0;
    data_blocks = 0;
    pilots = 0;
    inits = 0;
    det_entry = -1;
    det_busy_seen = 0;
    logged = 0;
    errors = 0;
    rises = 0;
    last_rise = 0;
    log_file = 0;
    port_text = "in=0 out=0.0";
    if (!$value$plusargs("test=%s", run)) begin
      run = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("events=%s", file_name)) begin
      $display("EVENTS ERROR: no +events=FILE given");
      $finish;
    end
    log_file = $fopen(file_name, "w");
    if (log_file == 0) begin
      $display("EVENTS ERROR: cannot write %s", file_name);
      $finish;
    end
    $fdisplay(log_file, "run %s seed %0d", run, seed);
  end

  final begin
    if (log_file != 0) begin
      $fdisplay(log_file, "end %0d events", logged);
      $fclose(log_file);
    end
    $display("EVENTS %0d logged, %0d monitor errors", logged, errors);
  end

  function automatic void monitor_error(input string what);
    errors++;
    $display("EVENTS ERROR at cycle %0d: %s", rises, what);
    if (log_file != 0) begin
      $fdisplay(log_file, "error at cycle %0d: %s", rises, what);
    end
  endfunction

  function automatic void note(input string kind, input string value);
    pending_time.push_back($realtime);
    pending_kind.push_back(kind);
    pending_value.push_back(value);
    pending_port.push_back(port_text);
  endfunction

  // entry table
  function automatic int add_entry(input string name, input step_t first);
    if (entries >= ENTRIES) begin
      monitor_error("entry table full");
      return -1;
    end
    step[entries] = first;
    label[entries] = name;
    step_cycle[entries] = rises;
    pushed[entries] = 0;
    iterative[entries] = 0;
    entries++;
    return entries - 1;
  endfunction

  function automatic void move(input int entry, input step_t next);
    step[entry] = next;
    step_cycle[entry] = rises;
    while (first_live < entries && step[first_live] == GONE) begin
      first_live++;
    end
  endfunction

  // the oldest entry in a step, or the newest live one
  function automatic int oldest_in(input step_t wanted);
    for (int i = first_live; i < entries; i++) begin
      if (step[i] == wanted) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int newest_live();
    for (int i = entries - 1; i >= first_live; i--) begin
      if (step[i] != GONE) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void advance(input step_t from, input step_t to, input string pulse);
    int entry;
    entry = oldest_in(from);
    if (entry < 0) begin
      monitor_error($sformatf("%s with no entry in step %s", pulse, step_name(from)));
    end else begin
      move(entry, to);
    end
  endfunction

  function automatic string steps_text();
    string text;
    text = "";
    for (int i = first_live; i < entries; i++) begin
      if (step[i] != GONE) begin
        text = {text, (text == "") ? "" : " ",
                $sformatf("%s:%s+%0d", label[i], step_name(step[i]), rises - step_cycle[i])};
      end
    end
    return (text == "") ? "idle" : text;
  endfunction

  // schedule from the sequencer's start pulses and the units' done and busy signals
  function automatic void follow_schedule();
    int entry;

    // output stage takes its blocks in push order
    if (bench.dut.out_block_done) begin
      entry = -1;
      for (int i = first_live; i < entries && entry < 0; i++) begin
        if (step[i] != GONE && pushed[i]) begin
          entry = i;
        end
      end
      if (entry < 0) begin
        monitor_error("out_block_done with no block pushed");
      end else begin
        if (step[entry] != DRAIN && step[entry] != SBS_DRAIN && step[entry] != CUT) begin
          monitor_error($sformatf("out_block_done for %s in step %s", label[entry], step_name(step[entry])));
        end
        move(entry, GONE);
      end
    end

    // detector pass 2 ends once busy has been high and is low again
    if (det_entry >= 0) begin
      if (bench.dut.region_busy) begin
        det_busy_seen = 1;
      end else if (det_busy_seen) begin
        if (step[det_entry] == DET2) begin
          move(det_entry, DRAIN_WAIT);
        end
        det_entry = -1;
      end
    end

    if (bench.dut.ev_init_done) begin
      advance(INIT, GONE, "ev_init_done");
    end
    if (bench.dut.est_sweep_done) begin
      advance(WEIGHT_SWEEP, GONE, "est_sweep_done");
    end

    if (bench.dut.in_rd_start) begin
      if (bench.dut.in_block_pilot) begin
        void'(add_entry($sformatf("p%0d", pilots), RECEIVE));
        pilots++;
      end else begin
        void'(add_entry($sformatf("d%0d", data_blocks), RECEIVE));
        data_blocks++;
      end
    end
    if (bench.dut.est_init_start) begin
      void'(add_entry($sformatf("i%0d", inits), INIT));
      inits++;
    end

    if (bench.dut.est_sweep_start) begin
      entry = newest_live();
      if (entry < 0 || step[entry] != RECEIVE || label[entry][0] != "p") begin
        monitor_error("est_sweep_start without a pilot in its received transform");
      end else begin
        move(entry, WEIGHT_SWEEP);
      end
    end

    if (bench.dut.eq_sweep_start) begin
      if (bench.dut.eq_sweep_pass2) begin
        advance(SOFT_MEAN, PASS2, "pass-2 eq_sweep_start");
      end else begin
        entry = newest_live();
        if (entry < 0 || step[entry] != RECEIVE || label[entry][0] != "d") begin
          monitor_error("pass-1 eq_sweep_start without a data block in its received transform");
        end else begin
          pushed[entry] = bench.dut.out_push;
          iterative[entry] = !bench.dut.eq_sweep_sbs;
          move(entry, bench.dut.eq_sweep_sbs ? SBS_SWEEP : PASS1);
        end
      end
    end

    if (bench.dut.it_det_start) begin
      if (bench.dut.it_det_pass2) begin
        entry = oldest_in(PASS2);
        if (entry < 0) begin
          monitor_error("pass-2 it_det_start with no block in its pass-2 sweep");
        end else begin
          move(entry, DET2);
          det_entry = entry;
          det_busy_seen = 0;
        end
      end else begin
        advance(PASS1, DET1, "pass-1 it_det_start");
      end
    end
    if (bench.dut.it_sm_start) begin
      advance(DET1, SOFT_MEAN, "it_sm_start");
    end
    if (bench.dut.it_drain_start) begin
      advance(DRAIN_WAIT, DRAIN, "it_drain_start");
    end
    if (bench.dut.eq_drain_start) begin
      advance(SBS_SWEEP, SBS_DRAIN, "eq_drain_start");
    end

    // a lost region ends every iterative block in zeros
    if (bench.dut.out_flush) begin
      for (int i = first_live; i < entries; i++) begin
        if (iterative[i] && step[i] >= PASS1 && step[i] <= DRAIN) begin
          move(i, CUT);
        end
      end
      det_entry = -1;
    end
  endfunction

  function automatic void clear_schedule();
    for (int i = first_live; i < entries; i++) begin
      step[i] = GONE;
    end
    first_live = entries;
    det_entry = -1;
  endfunction

  // one line an event, with the cycle and steps in force when it happened
  function automatic void write_pending(input bit before_rise);
    string  kind;
    longint cycle;
    while (pending_time.size() > 0 && (!before_rise || pending_time[0] < last_rise)) begin
      kind = pending_kind.pop_front();
      cycle = (pending_time.pop_front() < last_rise) ? rises - 1 : rises;
      kind_count[kind] = kind_count.exists(kind) ? kind_count[kind] + 1 : 1;
      $fdisplay(log_file, "%0d %s#%0d %s %s %s", cycle, kind, kind_count[kind], pending_value.pop_front(),
                pending_port.pop_front(), steps_text());
      logged++;
    end
  endfunction

  // bench variables that the runs set at fixed points
  int  seen_limit;
  int  seen_index;
  bit  seen_enable;
  int  seen_sink_mode;
  real seen_period;

  initial begin
    seen_limit = 0;
    seen_index = 0;
    seen_enable = 0;
    seen_sink_mode = 0;
    seen_period = 0.0;
  end

  always @(bench.u_source.enable) begin
    if (bench.active && bench.u_source.enable != seen_enable) begin
      note("source_enable", $sformatf("%0d", bench.u_source.enable));
    end
    seen_enable = bench.u_source.enable;
  end

  always @(bench.u_source.index) begin
    if (bench.active && bench.u_source.index != seen_index && bench.u_source.index != seen_index + 1) begin
      note("source_restart", $sformatf("%0d", bench.u_source.index));
    end
    seen_index = bench.u_source.index;
  end

  always @(bench.u_source.limit) begin
    if (bench.active && bench.u_source.limit != seen_limit) begin
      note("source_limit", $sformatf("%0d", bench.u_source.limit));
    end
    seen_limit = bench.u_source.limit;
  end

  always @(bench.u_sink.mode) begin
    if (bench.active && bench.u_sink.mode != seen_sink_mode) begin
      note("sink_mode", $sformatf("%0d", bench.u_sink.mode));
    end
    seen_sink_mode = bench.u_sink.mode;
  end

  always @(bench.clk_period_ns) begin
    if (bench.active && bench.clk_period_ns != seen_period) begin
      note("clk_period", $sformatf("%0.1f", bench.clk_period_ns));
    end
    seen_period = bench.clk_period_ns;
  end

  always @(posedge bench.clk) begin
    rises++;
    last_rise = $realtime;
  end

  // the design's flops settle at the rising edge, so the schedule is sampled at the falling one
  always @(negedge bench.clk) begin
    if (log_file != 0) begin
      write_pending(1);
      follow_schedule();
      write_pending(0);
      if (!bench.rst_n) begin
        clear_schedule();
      end

      // the bench clears its records in the same step as a reset, so events show the ports of the cycle before
      port_text = $sformatf("in=%0d out=%0d.%0d", bench.u_source.accepted_blocks, bench.u_scoreboard.block,
                            bench.u_scoreboard.word);
    end
  end

  // resets and the acknowledge can change between two samples
  always @(negedge bench.rst_n) begin
    if (bench.active) note("rst_n_fall", "-");
  end

  always @(posedge bench.rst_n) begin
    if (bench.active) note("rst_n_rise", "-");
  end

  always @(negedge bench.hresetn) begin
    if (bench.active) note("hresetn_fall", "-");
  end

  always @(posedge bench.hresetn) begin
    if (bench.active) note("hresetn_rise", "-");
  end

  always @(posedge bench.pctl_ack) begin
    if (bench.active) note("ack_rise", "-");
  end

  always @(negedge bench.pctl_ack) begin
    if (bench.active) note("ack_fall", bench.u_power.dropped ? "drop" : "rail");
  end

  // CTRL writes, from the address phase to the data phase
  bit ctrl_address;

  initial begin
    ctrl_address = 0;
  end

  always @(posedge bench.hclk) begin
    if (!bench.hresetn || !bench.active) begin
      ctrl_address = 0;
    end else if (bench.hready) begin
      if (ctrl_address) begin
        note("ctrl_write", $sformatf("0x%0h", bench.hwdata));
      end
      ctrl_address = bench.hsel && bench.htrans[1] && bench.hwrite && bench.haddr[11:2] == 10'd1;
    end
  end

endmodule
