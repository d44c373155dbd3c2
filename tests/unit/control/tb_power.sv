module tb_power;

  import nopal_pkg::*;

  localparam int RAIL_DELAY = 400;
  localparam int ENGINE_LATENCY = 522;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  always #3.75 clk = ~clk;

  // configuration
  logic       cfg_run = 1'b0;
  logic       cfg_region_on = 1'b0;
  logic [7:0] cfg_frame_blocks = 8'd3;
  logic       cmd_init = 1'b0;

  // sequencer
  logic        in_rd_start;
  logic        est_init_start;
  logic        est_init_done = 1'b0;
  logic        est_init_event = 1'b0;
  logic        est_sweep_start;
  logic        est_sweep_done = 1'b0;
  logic        est_chan_start;
  logic        eq_sweep_start;
  logic        eq_sweep_pass2;
  logic        eq_sweep_sbs;
  logic        eq_drain_start;
  logic        rx_valid = 1'b0;
  logic        rx_first = 1'b0;
  logic        eq_valid = 1'b0;
  logic        eq_first = 1'b0;
  logic [1:0]  eq_tag = '0;
  logic        sm_valid;
  logic        sm_first;
  logic        eng_valid = 1'b0;
  logic [7:0]  eng_index = '0;
  logic [3:0]  eng_tag = '0;
  logic        it_det_start;
  logic        it_det_pass2;
  logic        it_det_half;
  logic        it_sm_start;
  logic        it_drain_start;
  logic        it_drain_half;
  logic        region_busy;
  logic        if_flush;
  logic        out_push;
  logic        out_push_sbs;
  logic        out_flush;
  logic        out_block_done;
  logic        clk_it;
  logic        rst_it_n;
  logic        iso_en_n;
  logic        pctl_req;
  logic        pctl_ack = 1'b0;
  logic [1:0]  st_region_state;
  logic        st_busy;
  logic [15:0] st_block_count;
  logic [15:0] st_loop_cycles;
  logic        ev_frame_error;
  logic        ev_ack_fall;
  logic        ev_power_up_done;
  logic        ev_power_down_done;

  // output stage
  logic        llr_valid;
  logic        llr_ready;
  logic        dec_valid = 1'b0;
  logic        dec_last = 1'b0;
  logic        dec_ready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  // region outputs before the clamps
  logic        it_busy = 1'b0;
  logic        it_sm_valid = 1'b0;
  logic        it_sm_first = 1'b0;
  logic        it_llr_valid = 1'b0;
  logic        it_llr_last = 1'b0;
  logic        it_if_valid = 1'b0;
  logic        if_valid;

  // the board: the rail follows the request after a delay, the acknowledge follows the rail
  logic rail_on = 1'b0;
  logic fault = 1'b0;
  always @(posedge pctl_req) begin
    #(RAIL_DELAY * 7.5);
    if (pctl_req && !fault) begin
      rail_on = 1'b1;
      #(20 * 7.5);
      pctl_ack = pctl_req;
    end
  end
  always @(negedge pctl_req) begin
    #(RAIL_DELAY * 7.5);
    rail_on = 1'b0;
    #(20 * 7.5);
    pctl_ack = 1'b0;
  end

  nopal_seq dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_rst_n         (rst_n),
    .scan_mode          (scan_mode),
    .cfg_run            (cfg_run),
    .cfg_region_on      (cfg_region_on),
    .cfg_frame_blocks   (cfg_frame_blocks),
    .cmd_init           (cmd_init),
    .in_block_ready     (1'b1),
    .in_block_pilot     (block_is_pilot),
    .in_rd_start        (in_rd_start),
    .est_init_start     (est_init_start),
    .est_init_done      (est_init_done),
    .est_init_event     (est_init_event),
    .est_sweep_start    (est_sweep_start),
    .est_sweep_done     (est_sweep_done),
    .est_chan_start     (est_chan_start),
    .mu0                (16'd100),
    .mu1                (16'd0),
    .eq_sweep_start     (eq_sweep_start),
    .eq_sweep_pass2     (eq_sweep_pass2),
    .eq_sweep_sbs       (eq_sweep_sbs),
    .eq_drain_start     (eq_drain_start),
    .rx_valid           (rx_valid),
    .rx_first           (rx_first),
    .eq_valid           (eq_valid),
    .eq_first           (eq_first),
    .eq_tag             (eq_tag),
    .sm_valid           (sm_valid),
    .sm_first           (sm_first),
    .pl_valid           (1'b0),
    .pl_first           (1'b0),
    .eng_valid          (eng_valid),
    .eng_index          (eng_index),
    .eng_tag            (eng_tag),
    .it_det_start       (it_det_start),
    .it_det_pass2       (it_det_pass2),
    .it_det_half        (it_det_half),
    .it_sm_start        (it_sm_start),
    .it_drain_start     (it_drain_start),
    .it_drain_half      (it_drain_half),
    .region_busy        (region_busy),
    .if_flush           (if_flush),
    .out_push           (out_push),
    .out_push_sbs       (out_push_sbs),
    .out_flush          (out_flush),
    .out_block_done     (out_block_done),
    .clk_it             (clk_it),
    .rst_it_n           (rst_it_n),
    .iso_en_n           (iso_en_n),
    .pctl_req           (pctl_req),
    .pctl_ack           (pctl_ack),
    .st_region_state    (st_region_state),
    .st_busy            (st_busy),
    .st_block_count     (st_block_count),
    .st_loop_cycles     (st_loop_cycles),
    .ev_frame_error     (ev_frame_error),
    .ev_ack_fall        (ev_ack_fall),
    .ev_power_up_done   (ev_power_up_done),
    .ev_power_down_done (ev_power_down_done)
  );

  nopal_out u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (out_push),
    .push_sbs      (out_push_sbs),
    .flush         (out_flush),
    .block_done    (out_block_done),
    .llr_valid     (llr_valid),
    .llr_data      (16'h7001),
    .llr_last      (llr_last),
    .llr_ready     (llr_ready),
    .dec_valid     (dec_valid),
    .dec_data      (16'h0DEC),
    .dec_last      (dec_last),
    .dec_ready     (dec_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // clamps
  logic llr_last;
  assign region_busy = it_busy & iso_en_n;
  assign sm_valid = it_sm_valid & iso_en_n;
  assign sm_first = it_sm_first & iso_en_n;
  assign llr_valid = it_llr_valid & iso_en_n;
  assign llr_last = it_llr_last & iso_en_n;
  assign if_valid = (it_if_valid & iso_en_n) | if_flush;

  // a frame is a pilot and three data blocks
  int blocks_started = 0;
  logic block_is_pilot;
  assign block_is_pilot = blocks_started % 4 == 0;
  always @(posedge clk) begin
    if (in_rd_start) begin
      blocks_started <= blocks_started + 1;
    end
  end

  // engine: last output words, in input order, a fixed latency after each first input
  longint engine_time [$];
  logic [3:0] engine_tag [$];
  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic engine_input(input logic [3:0] tag);
    engine_time.push_back(cycle + ENGINE_LATENCY);
    engine_tag.push_back(tag);
  endtask

  always @(posedge clk) begin
    eng_valid <= 1'b0;
    if (engine_time.size() != 0 && engine_time[0] <= cycle) begin
      void'(engine_time.pop_front());
      eng_valid <= 1'b1;
      eng_index <= 8'd255;
      eng_tag <= engine_tag.pop_front();
    end
  end

  // input buffer: 256 words after rd_start
  always @(posedge clk) begin
    if (in_rd_start) begin
      fork
        begin
          @(posedge clk);
          engine_input({2'b00, SOURCE_RX});
          rx_valid <= 1'b1;
          rx_first <= 1'b1;
          @(posedge clk);
          rx_first <= 1'b0;
          repeat (255) @(posedge clk);
          rx_valid <= 1'b0;
        end
      join_none
    end
  end

  // estimator
  always @(posedge clk) begin
    if (est_init_start) begin
      fork
        begin
          est_init_done <= 1'b0;
          repeat (300) @(posedge clk);
          est_init_done <= 1'b1;
          est_init_event <= 1'b1;
          @(posedge clk);
          est_init_event <= 1'b0;
        end
      join_none
    end
    if (est_sweep_start) begin
      fork
        begin
          repeat (512) @(posedge clk);
          est_sweep_done <= 1'b1;
          @(posedge clk);
          est_sweep_done <= 1'b0;
        end
      join_none
    end
  end

  // equalizer: pass 1 at once, pass 2 once interference words come in
  int interference_words = 0;
  always @(posedge clk) begin
    if (if_valid) begin
      interference_words <= interference_words + 1;
    end
  end

  task automatic eq_input(input logic pass2, input logic sbs);
    engine_input({sbs, pass2, SOURCE_EQ});
    eq_valid <= 1'b1;
    eq_first <= 1'b1;
    eq_tag <= {sbs, pass2};
    @(posedge clk);
    eq_first <= 1'b0;
    repeat (255) @(posedge clk);
    eq_valid <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (eq_sweep_start) begin
      fork
        begin
          automatic logic pass2 = eq_sweep_pass2;
          automatic logic sbs = eq_sweep_sbs;
          if (pass2) begin
            automatic int base = interference_words;
            wait (interference_words >= base + 8);
          end else begin
            repeat (10) @(posedge clk);
          end
          @(posedge clk);
          eq_input(pass2, sbs);
        end
      join_none
    end
    if (eq_drain_start) begin
      fork
        begin
          automatic int started = generation;
          for (int word = 0; word < 128 && started == generation; word++) begin
            @(posedge clk);
            while (!dec_ready) @(posedge clk);
            dec_valid <= 1'b1;
            dec_last <= word == 127;
            @(posedge clk);
            dec_valid <= 1'b0;
            dec_last <= 1'b0;
          end
        end
      join_none
    end
  end

  // region: runs only on clk_it; the canceller answers the channel stream
  always @(posedge clk_it or negedge rst_it_n) begin
    if (!rst_it_n) begin
      it_busy <= 1'b0;
      it_sm_valid <= 1'b0;
      it_sm_first <= 1'b0;
      it_llr_valid <= 1'b0;
      it_llr_last <= 1'b0;
      it_if_valid <= 1'b0;
    end
  end

  always @(posedge clk_it) begin
    if (rst_it_n && !rail_on) begin
      $display("FAIL region clocked and out of reset with the rail off at %0t", $time);
      errors++;
    end
    if (it_det_start) begin
      fork
        begin
          @(posedge clk_it);
          it_busy <= 1'b1;
          repeat (280) @(posedge clk_it);
          it_busy <= 1'b0;
        end
      join_none
    end
    if (it_sm_start) begin
      fork
        begin
          repeat (3) @(posedge clk_it);
          if (iso_en_n) begin
            engine_input({2'b00, SOURCE_SM});
          end
          for (int word = 0; word < 128; word++) begin
            it_sm_valid <= 1'b1;
            it_sm_first <= word == 0;
            @(posedge clk_it);
            it_sm_valid <= 1'b0;
            it_sm_first <= 1'b0;
            @(posedge clk_it);
          end
        end
      join_none
    end
    if (est_chan_start) begin
      fork
        begin
          repeat (12) @(posedge clk_it);
          for (int word = 0; word < 128; word++) begin
            it_if_valid <= 1'b1;
            @(posedge clk_it);
            it_if_valid <= 1'b0;
            @(posedge clk_it);
          end
        end
      join_none
    end
    if (it_drain_start) begin
      fork
        begin
          for (int word = 0; word < 128; word++) begin
            @(posedge clk_it);
            while (!llr_ready) @(posedge clk_it);
            it_llr_valid <= 1'b1;
            it_llr_last <= word == 127;
            @(posedge clk_it);
            it_llr_valid <= 1'b0;
            it_llr_last <= 1'b0;
          end
        end
      join_none
    end
  end

  // order of the power sequence
  int errors = 0;
  logic clock_seen_in_reset = 1'b0;
  always @(negedge rst_it_n) begin
    clock_seen_in_reset = 1'b0;
  end
  always @(posedge clk_it) begin
    if (!rst_it_n) begin
      clock_seen_in_reset = 1'b1;
    end
  end

  // a clk reset stops every model activity of the units it resets
  int generation = 0;
  always @(negedge rst_n) begin
    generation++;
    engine_time.delete();
    engine_tag.delete();
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      if (iso_en_n && !rail_on) begin
        $display("FAIL clamps open with the rail off at %0t", $time);
        errors++;
      end
      if (iso_en_n && !rst_it_n) begin
        $display("FAIL clamps open with the region in reset at %0t", $time);
        errors++;
      end
      if ($rose(rst_it_n) && !clock_seen_in_reset) begin
        $display("FAIL region reset released before the region clock ran at %0t", $time);
        errors++;
      end
      if ($fell(pctl_req) && (iso_en_n || rst_it_n)) begin
        $display("FAIL request dropped before clamp and reset at %0t", $time);
        errors++;
      end
      if ($rose(pctl_req) && pctl_ack) begin
        $display("FAIL request raised while the acknowledge was still high at %0t", $time);
        errors++;
      end
      if ($isunknown({iso_en_n, rst_it_n, pctl_req, clk_it})) begin
        $display("FAIL unknown region control at %0t", $time);
        errors++;
      end
    end
  end

  // output blocks: whole, iterative ones only while the region was on
  int out_words = 0;
  int out_blocks = 0;
  int out_iterative = 0;
  int out_sbs = 0;
  int voided_words = 0;
  always @(posedge clk) begin
    if (m_axis_tvalid) begin
      if (m_axis_tlast !== (out_words == 127)) begin
        $display("FAIL tlast on word %0d at %0t", out_words, $time);
        errors++;
      end
      if (m_axis_tuser) begin
        if (m_axis_tdata != 16'h0DEC) begin
          $display("FAIL decision word %h", m_axis_tdata);
          errors++;
        end
      end else if (m_axis_tdata == 16'd0) begin
        voided_words++;
      end else if (m_axis_tdata != 16'h7001) begin
        $display("FAIL llr word %h", m_axis_tdata);
        errors++;
      end
      if (m_axis_tlast) begin
        out_words = 0;
        out_blocks++;
        if (m_axis_tuser) out_sbs++;
        else out_iterative++;
      end else begin
        out_words++;
      end
    end
  end

  task automatic wait_state(input logic [1:0] code, input int limit, input string what);
    int waited = 0;
    while (st_region_state != code && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (st_region_state != code) begin
      $display("FAIL %s: region state %0d after %0d cycles", what, st_region_state, limit);
      errors++;
    end
  endtask

  int ack_falls = 0;
  int up_done = 0;
  int down_done = 0;
  always @(posedge clk) begin
    if (ev_ack_fall) ack_falls++;
    if (ev_power_up_done) up_done++;
    if (ev_power_down_done) down_done++;
  end

  int data_blocks_started;

  initial begin
    #20;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    if (pctl_req !== 1'b0 || iso_en_n !== 1'b0 || rst_it_n !== 1'b0) begin
      $display("FAIL reset state is not off");
      errors++;
    end

    // initialization, then symbol-by-symbol blocks with the region off
    @(negedge clk);
    cmd_init = 1'b1;
    @(negedge clk);
    cmd_init = 1'b0;
    wait (est_init_done);
    cfg_run = 1'b1;
    repeat (6000) @(posedge clk);

    // power-up in mid-stream
    cfg_region_on = 1'b1;
    wait_state(2'd2, RAIL_DELAY * 3, "power-up");
    repeat (12000) @(posedge clk);
    if (out_iterative == 0) begin
      $display("FAIL no iterative block after power-up");
      errors++;
    end

    // power-down in mid-stream: iterative blocks in flight finish first
    cfg_region_on = 1'b0;
    wait_state(2'd0, 6000 + RAIL_DELAY * 3, "power-down");
    repeat (3000) @(posedge clk);

    // a request during the power-up transition: acted on after it
    cfg_region_on = 1'b1;
    repeat (50) @(posedge clk);
    cfg_region_on = 1'b0;
    wait_state(2'd0, 8000 + RAIL_DELAY * 6, "request withdrawn during power-up");

    // clk reset alone with the region on
    cfg_region_on = 1'b1;
    wait_state(2'd2, RAIL_DELAY * 3, "second power-up");
    repeat (4000) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    cfg_run = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    if (pctl_req !== 1'b0) begin
      $display("FAIL request high after clk reset");
      errors++;
    end
    cfg_run = 1'b1;
    out_words = 0;
    wait_state(2'd2, RAIL_DELAY * 6, "power-up after clk reset");

    // acknowledge falls during a pass-2 sweep, with the previous block draining
    wait (dut.front == 4'd6);
    repeat (5) @(posedge clk);
    fault = 1'b1;
    pctl_ack = 1'b0;
    repeat (5) @(posedge clk);
    rail_on = 1'b0;
    repeat (15) @(posedge clk);
    if (iso_en_n !== 1'b0 || ack_falls != 1) begin
      $display("FAIL acknowledge fall not handled");
      errors++;
    end
    repeat (8000) @(posedge clk);
    if (st_region_state != 2'd0) begin
      $display("FAIL region came back without a new request");
      errors++;
    end
    cfg_region_on = 1'b0;
    repeat (RAIL_DELAY + 100) @(posedge clk);
    fault = 1'b0;
    cfg_region_on = 1'b1;
    wait_state(2'd2, RAIL_DELAY * 3, "power-up after a lost acknowledge");
    repeat (6000) @(posedge clk);

    // scan mode: clamps open, request high, clock gate open
    cfg_run = 1'b0;
    repeat (6000) @(posedge clk);
    scan_mode = 1'b1;
    #1;
    if (iso_en_n !== 1'b1 || pctl_req !== 1'b1) begin
      $display("FAIL scan mode does not open the clamps and hold the request");
      errors++;
    end

    $display("blocks %0d (iterative %0d, symbol-by-symbol %0d), voided words %0d, loop cycles %0d",
             out_blocks, out_iterative, out_sbs, voided_words, st_loop_cycles);
    if (up_done != 5 || down_done != 2) begin
      $display("FAIL %0d power-up and %0d power-down events", up_done, down_done);
      errors++;
    end
    if (voided_words == 0) begin
      $display("FAIL the lost acknowledge voided no block");
      errors++;
    end
    if (errors == 0) begin
      $display("tb_power: 1 passed, 0 failed");
    end else begin
      $fatal(1, "tb_power: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "tb_power: time-out, 0 passed, 1 failed");
  end

endmodule
