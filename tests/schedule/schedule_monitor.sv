module loop_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        region_tick,
  input logic        region_lost,
  input logic        sm_start,
  input logic        smean_read,
  input logic        soft_mean_valid,
  input logic        soft_mean_first,
  input logic        engine_in_first,
  input logic [3:0]  engine_in_tag,
  input logic        eng_valid,
  input logic        eng_first,
  input logic [7:0]  eng_index,
  input logic [3:0]  eng_tag,
  input logic        smspec_write,
  input logic [7:0]  smspec_addr,
  input logic        chan_start,
  input logic        channel_valid,
  input logic        channel_first,
  input logic        channel_far_first,
  input logic        interference_valid,
  input logic        interference_far_valid,
  input logic        detin_write,
  input logic [7:0]  detin_addr,
  input logic        detin1_done,
  input logic [15:0] loop_register
);

  import nopal_pkg::*;

  localparam int NATURAL_DELAY = 255;

  // events of one loop turn, in the order they occur
  typedef enum int {
    SM_START,
    SMEAN_READ,
    SOFT_MEAN_BUS,
    SOFT_MEAN_IN,
    SOFT_MEAN_OUT,
    SOFT_MEAN_LAST,
    SMSPEC_LAST_WRITE,
    CHAN_START,
    CHANNEL_WORD,
    INTERFERENCE_WORD,
    PASS2_IN,
    PASS2_OUT,
    PASS2_LAST,
    DETIN_LAST_WRITE,
    DETIN_COMPLETE,
    EVENTS
  } loop_event_t;

  longint cycle;
  longint stamp [EVENTS];
  longint channel_far;
  longint interference_far;
  int     step;
  int     turn;
  logic   detin1_seen;

  logic soft_mean_tag;
  logic pass2_tag;
  logic pass2_in_tag;

  assign soft_mean_tag = eng_tag[1:0] == SOURCE_SM;
  assign pass2_tag = eng_tag[1:0] == SOURCE_EQ && eng_tag[TAG_PASS2] && !eng_tag[TAG_SBS];
  assign pass2_in_tag = engine_in_tag[1:0] == SOURCE_EQ && engine_in_tag[TAG_PASS2] && !engine_in_tag[TAG_SBS];

  function automatic void mark(input loop_event_t name, input bit seen);
    if (step == int'(name) && seen) begin
      stamp[name] = cycle;
      step++;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n || region_lost) begin
      step = 0;
    end else begin
      // the steps are tested in order, so events of one cycle are all taken
      mark(SM_START, sm_start);
      mark(SMEAN_READ, region_tick && smean_read);
      mark(SOFT_MEAN_BUS, soft_mean_valid && soft_mean_first);
      mark(SOFT_MEAN_IN, engine_in_first && engine_in_tag[1:0] == SOURCE_SM);
      mark(SOFT_MEAN_OUT, eng_valid && eng_first && soft_mean_tag);
      mark(SOFT_MEAN_LAST, eng_valid && eng_index == 8'd255 && soft_mean_tag);
      mark(SMSPEC_LAST_WRITE, region_tick && smspec_write && smspec_addr == 8'd127);
      mark(CHAN_START, chan_start);
      if (step == int'(CHANNEL_WORD)) begin
        channel_far = -1;
      end
      mark(CHANNEL_WORD, channel_valid && channel_first);
      if (step > int'(CHANNEL_WORD) && channel_far < 0 && region_tick && channel_far_first) begin
        channel_far = cycle;
      end
      if (step == int'(INTERFERENCE_WORD)) begin
        interference_far = -1;
      end
      mark(INTERFERENCE_WORD, interference_valid);
      if (step > int'(INTERFERENCE_WORD) && interference_far < 0 && interference_far_valid) begin
        interference_far = cycle;
      end
      mark(PASS2_IN, engine_in_first && pass2_in_tag);
      mark(PASS2_OUT, eng_valid && eng_first && pass2_tag);
      mark(PASS2_LAST, eng_valid && eng_index == 8'd255 && pass2_tag);
      mark(DETIN_LAST_WRITE, region_tick && detin_write && detin_addr == 8'd255);
      mark(DETIN_COMPLETE, detin1_done && !detin1_seen);
      if (step == int'(EVENTS)) begin
        report();
        step = 0;
      end
    end
    detin1_seen = detin1_done;
  end

  localparam string STAGES [9] = '{"smean_to_bus", "engine_soft_mean", "smspec_write", "smspec_reaction",
                                   "chan_to_channel", "channel_to_interference", "interference_to_engine",
                                   "engine_pass2", "detin_write"};

  // A write edge ends its cycle, so a memory holds the word from the cycle after the write. The
  // canceller works on a bin pair, so its figure starts at the second channel word of the pair.
  function automatic void report();
    longint soft_mean_pipeline;
    longint pass2_pipeline;
    longint stages [9];
    longint total;
    string  line;

    soft_mean_pipeline = stamp[SOFT_MEAN_OUT] - stamp[SOFT_MEAN_IN] - NATURAL_DELAY;
    pass2_pipeline = stamp[PASS2_OUT] - stamp[PASS2_IN] - NATURAL_DELAY;
    stages = '{stamp[SOFT_MEAN_BUS] - stamp[SMEAN_READ],
               soft_mean_pipeline,
               stamp[SMSPEC_LAST_WRITE] + 1 - stamp[SOFT_MEAN_LAST],
               stamp[CHAN_START] - (stamp[SMSPEC_LAST_WRITE] + 1),
               stamp[CHANNEL_WORD] - stamp[CHAN_START],
               stamp[INTERFERENCE_WORD] - (stamp[CHANNEL_WORD] + 1),
               stamp[PASS2_IN] - stamp[INTERFERENCE_WORD],
               pass2_pipeline,
               stamp[DETIN_LAST_WRITE] + 1 - stamp[PASS2_LAST]};
    total = 0;
    turn++;
    line = $sformatf("SCHEDULE turn %0d", turn);
    foreach (stages[i]) begin
      total += stages[i];
      line = {line, $sformatf(" %s=%0d", STAGES[i], stages[i])};
    end
    line = {line, $sformatf(" stages=%0d soft_mean_crossing=%0d channel_crossing=%0d interference_crossing=%0d", total,
                            stamp[SOFT_MEAN_IN] - stamp[SOFT_MEAN_BUS], channel_far - stamp[CHANNEL_WORD],
                            interference_far - stamp[INTERFERENCE_WORD])};
    line = {line, $sformatf(" start_to_read=%0d transforms=%0d", stamp[SMEAN_READ] - stamp[SM_START],
                            stamp[SOFT_MEAN_LAST] - stamp[SOFT_MEAN_IN] - soft_mean_pipeline
                              + stamp[PASS2_LAST] - stamp[PASS2_IN] - pass2_pipeline)};
    line = {line, $sformatf(" loop=%0d loop_cycles=%0d register=%0d at=%0d", stamp[DETIN_LAST_WRITE] + 1 - stamp[SMEAN_READ],
                            stamp[DETIN_COMPLETE] - stamp[SM_START], loop_register, stamp[SM_START])};
    $display("%s", line);
  endfunction

  initial begin
    cycle = 0;
    step = 0;
    turn = 0;
    detin1_seen = 1'b0;
  end

endmodule

module sweep_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       sweep_start,
  input logic       solve_start,
  input logic       issue_read,
  input logic       solving,
  input logic       y_rd_en,
  input logic       sweep_done,
  input logic       h_write,
  input logic       rp_write,
  input logic       init_done,
  input logic       eng_valid,
  input logic [7:0] eng_index,
  input logic [3:0] eng_tag
);

  import nopal_pkg::*;

  longint     cycle;
  longint     start;
  longint     first_read;
  longint     last_read;
  logic [3:0] h_slots;
  longint     pilot_last;
  longint     solve_cycle;
  longint     last_rp_write;
  logic [3:0] read_slots;
  logic [3:0] rp_slots;
  logic       init_seen;

  // slot 0 is the first read of a pair
  function automatic string slots(input logic [3:0] set);
    string text;

    text = "";
    for (int slot = 0; slot < 4; slot++) begin
      if (set[slot]) begin
        text = {text, text == "" ? "" : ",", $sformatf("%0d", slot)};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // pilot sweep, counted from sweep_start
      if (sweep_start) begin
        start = cycle;
        first_read = -1;
        h_slots = '0;
      end
      if (y_rd_en) begin
        if (first_read < 0) begin
          first_read = cycle;
        end
        last_read = cycle;
      end
      if (h_write && first_read >= 0) begin
        h_slots[(cycle - first_read) % 4] = 1'b1;
      end
      if (sweep_done) begin
        $display("SCHEDULE sweep first_read=%0d last_read=%0d rxspec_free=%0d done=%0d h_write_slots=%s at=%0d",
                 first_read - start, last_read - start, last_read + 1 - start, cycle - start, slots(h_slots), start);
      end

      // initialization, counted from the last pilot output word
      if (eng_valid && eng_index == 8'd255 && eng_tag[1:0] == SOURCE_PILOT) begin
        pilot_last = cycle;
      end
      if (solve_start) begin
        solve_cycle = cycle;
        read_slots = '0;
        rp_slots = '0;
      end
      if (issue_read && solving) begin
        read_slots[(cycle - solve_cycle - 1) % 4] = 1'b1;
      end
      if (rp_write) begin
        rp_slots[(cycle - solve_cycle - 1) % 4] = 1'b1;
        last_rp_write = cycle;
      end
      if (init_done && !init_seen) begin
        $display("SCHEDULE init solve_start=%0d solve_read_slots=%s rp_write_slots=%s last_rp_write=%0d init_done=%0d at=%0d",
                 solve_cycle - pilot_last, slots(read_slots), slots(rp_slots), last_rp_write - pilot_last,
                 cycle - pilot_last, pilot_last);
      end
    end
    init_seen = init_done;
  end

  initial begin
    cycle = 0;
    first_read = -1;
    init_seen = 1'b0;
  end

endmodule

bind nopal_fde loop_monitor u_loop_monitor (
  .clk                    (clk),
  .rst_n                  (rst_sync_n),
  .region_tick            (u_seq.gate_enable),
  .region_lost            (u_seq.region_lost),
  .sm_start               (it_sm_start),
  .smean_read             (u_it.u_det.sm_issue),
  .soft_mean_valid        (sm_valid),
  .soft_mean_first        (sm_first),
  .engine_in_first        (u_fft.in_first),
  .engine_in_tag          (u_fft.in_tag),
  .eng_valid              (eng_valid),
  .eng_first              (eng_first),
  .eng_index              (eng_index),
  .eng_tag                (eng_tag),
  .smspec_write           (u_it.u_ic.u_smspec.en && u_it.u_ic.u_smspec.we),
  .smspec_addr            (u_it.u_ic.u_smspec.addr),
  .chan_start             (est_chan_start),
  .channel_valid          (ch_valid),
  .channel_first          (ch_first),
  .channel_far_first      (u_it.ch_valid_q && u_it.ch_first_q),
  .interference_valid     (if_valid),
  .interference_far_valid (u_eq.if_valid_q),
  .detin_write            (u_it.u_det.u_detin.en && u_it.u_det.u_detin.we),
  .detin_addr             (u_it.u_det.u_detin.addr),
  .detin1_done            (u_seq.detin1_done),
  .loop_register          (st_loop_cycles)
);

bind nopal_est sweep_monitor u_sweep_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .sweep_start (sweep_start),
  .solve_start (solve_start),
  .issue_read  (issue_read),
  .solving     (solving),
  .y_rd_en     (y_rd_en),
  .sweep_done  (sweep_done),
  .h_write     (h_write),
  .rp_write    (rp_write),
  .init_done   (init_done),
  .eng_valid   (eng_valid),
  .eng_index   (eng_index),
  .eng_tag     (eng_tag)
);
