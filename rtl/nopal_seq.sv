module nopal_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_rst_n,
  input  logic        scan_mode,

  input  logic        cfg_run,
  input  logic        cfg_region_on,
  input  logic [7:0]  cfg_frame_blocks,
  input  logic        cmd_init,

  input  logic        in_block_ready,
  input  logic        in_block_pilot,
  output logic        in_rd_start,

  output logic        est_init_start,
  input  logic        est_init_done,
  input  logic        est_init_event,
  output logic        est_sweep_start,
  input  logic        est_sweep_done,
  output logic        est_chan_start,
  input  logic [15:0] mu0,
  input  logic [15:0] mu1,

  output logic        eq_sweep_start,
  output logic        eq_sweep_pass2,
  output logic        eq_sweep_sbs,
  output logic        eq_drain_start,

  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic        eq_valid,
  input  logic        eq_first,
  input  logic [1:0]  eq_tag,
  input  logic        sm_valid,
  input  logic        sm_first,
  input  logic        pl_valid,
  input  logic        pl_first,
  input  logic        eng_valid,
  input  logic [7:0]  eng_index,
  input  logic [3:0]  eng_tag,

  output logic        it_det_start,
  output logic        it_det_pass2,
  output logic        it_det_half,
  output logic        it_sm_start,
  output logic        it_drain_start,
  output logic        it_drain_half,
  input  logic        region_busy,
  output logic        if_flush,

  output logic        out_push,
  output logic        out_push_sbs,
  output logic        out_flush,
  input  logic        out_block_done,

  output logic        clk_it,
  output logic        rst_it_n,
  output logic        iso_en_n,
  output logic        pctl_req,
  input  logic        pctl_ack,

  output logic [1:0]  st_region_state,
  output logic        st_busy,
  output logic [15:0] st_block_count,
  output logic [15:0] st_loop_cycles,
  output logic        ev_frame_error,
  output logic        ev_ack_fall,
  output logic        ev_power_up_done,
  output logic        ev_power_down_done
);

  import nopal_pkg::*;

  // the longest register path behind the engine and the write; a register added on the way must be
  // counted in nopal_pkg, or a memory is taken as complete before its last write
  localparam int WRITE_DELAY = (ENGINE_OUT_REGISTERS > RXSPEC_STORE_REGISTERS ? ENGINE_OUT_REGISTERS
                                                                               : RXSPEC_STORE_REGISTERS) + 1;

  typedef enum logic [3:0] {
    F_IDLE,
    F_RX,
    F_SWEEP,
    F_PASS1,
    F_DET1,
    F_SM,
    F_PASS2,
    F_SBS_DRAIN,
    F_SBS_WAIT,
    F_ABORT,
    F_INIT
  } front_state_t;

  typedef enum logic [1:0] {
    B_IDLE,
    B_DETIN,
    B_DET,
    B_DRAIN
  } back_state_t;

  front_state_t front;
  back_state_t  back;
  logic         front_pilot;
  logic         front_iterative;
  logic [2:0]   front_number;
  logic [2:0]   back_number;

  // power
  logic region_on;
  logic region_lost;
  logic gate_enable;
  logic iterative_outstanding;
  logic aborting;

  // output blocks in flight
  logic [2:0] pushed;
  logic [2:0] drained;
  logic [2:0] undrained;
  logic [7:0] block_iterative;
  logic [2:0] iterative_count;

  // engine observation
  logic       last_word;
  logic [1:0] source;
  logic [4:0] completion;
  logic [4:0] completion_line [WRITE_DELAY];
  logic       rxspec_done;
  logic       detin0_done;
  logic       decisions_done;
  logic       smspec_done;
  logic       detin1_done;
  logic [7:0] eq_words;
  logic       eq_input_pass2;
  logic       eq_input_end;
  logic       pass2_input_done;
  logic       eq_sweep_active;
  logic       est_sweep_active;
  logic       decision_drain_active;
  logic [8:0] since_first;
  logic       engine_quiet;
  logic       any_first;

  // region operations
  logic det_active;
  logic det_busy_seen;
  logic det_finished;
  logic flush_interference;
  logic flush_phase;
  logic pass2_sweep_start;
  logic pass2_sweep_open;

  // frames, init and measurement
  logic        init_pending;
  logic [7:0]  data_blocks;
  logic        frame_seen;
  logic        frame_flagged;
  logic        loop_running;
  logic [15:0] loop_count;
  logic        rx_start_ok;
  logic        decide;
  logic        decide_iterative;

  nopal_seq_power u_power (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_rst_n            (test_rst_n),
    .scan_mode             (scan_mode),
    .request               (cfg_region_on),
    .iterative_outstanding (iterative_outstanding),
    .aborting              (aborting),
    .region_on             (region_on),
    .region_lost           (region_lost),
    .gate_enable           (gate_enable),
    .rst_it_n              (rst_it_n),
    .iso_en_n              (iso_en_n),
    .pctl_req              (pctl_req),
    .pctl_ack              (pctl_ack),
    .state_code            (st_region_state),
    .ev_ack_fall           (ev_ack_fall),
    .ev_power_up_done      (ev_power_up_done),
    .ev_power_down_done    (ev_power_down_done)
  );

  nopal_clock_gate u_it_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gclk        (clk_it)
  );

  // last output word of each kind of transform
  assign last_word = eng_valid & (eng_index == 8'd255);
  assign source = eng_tag[1:0];
  assign completion[0] = last_word & (source == SOURCE_RX);
  assign completion[1] = last_word & (source == SOURCE_EQ) & ~eng_tag[TAG_PASS2] & ~eng_tag[TAG_SBS];
  assign completion[2] = last_word & (source == SOURCE_EQ) & eng_tag[TAG_SBS];
  assign completion[3] = last_word & (source == SOURCE_SM);
  assign completion[4] = last_word & (source == SOURCE_EQ) & eng_tag[TAG_PASS2] & ~eng_tag[TAG_SBS];

  // a memory counts as complete once the bus registers and the write behind the engine have passed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WRITE_DELAY; i++) begin
        completion_line[i] <= '0;
      end
    end else begin
      completion_line[0] <= completion;
      for (int i = 1; i < WRITE_DELAY; i++) begin
        completion_line[i] <= completion_line[i - 1];
      end
    end
  end

  // engine input of the equalizer
  assign eq_input_end = eq_valid & ~eq_first & (eq_words == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_words <= '0;
      eq_input_pass2 <= 1'b0;
    end else if (eq_valid) begin
      eq_words <= eq_first ? 8'd1 : eq_words + 8'd1;
      if (eq_first) begin
        eq_input_pass2 <= eq_tag[0];
      end
    end
  end

  // cycles since the last transform entered the engine
  assign any_first = (rx_valid & rx_first) | (eq_valid & eq_first) | (sm_valid & sm_first) | (pl_valid & pl_first);
  assign engine_quiet = since_first[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_first <= 9'd256;
    end else if (any_first) begin
      since_first <= 9'd1;
    end else if (!engine_quiet) begin
      since_first <= since_first + 9'd1;
    end
  end

  // blocks pushed to the output and not yet taken by it
  assign undrained = pushed - drained;
  assign iterative_outstanding = iterative_count != 3'd0;

  // detector operation: started, busy seen, busy gone
  assign det_finished = det_active & det_busy_seen & ~region_busy;

  // a pass-2 sweep started at this edge, or one still taking interference words
  assign pass2_sweep_start = front == F_SM && smspec_done;
  assign pass2_sweep_open = front == F_PASS2 && eq_sweep_active && !eq_input_end;

  // a block is iterative only with the region fully on and no power-down asked for
  assign decide = front == F_RX && rxspec_done && !front_pilot;
  assign decide_iterative = region_on & cfg_region_on;

  assign rx_start_ok = front == F_IDLE && in_block_ready && cfg_run && est_init_done && !init_pending
                       && (in_block_pilot || undrained <= 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front <= F_IDLE;
      back <= B_IDLE;
      front_pilot <= 1'b0;
      front_iterative <= 1'b0;
      front_number <= '0;
      back_number <= '0;
      pushed <= '0;
      drained <= '0;
      block_iterative <= '0;
      iterative_count <= '0;
      rxspec_done <= 1'b0;
      detin0_done <= 1'b0;
      decisions_done <= 1'b0;
      smspec_done <= 1'b0;
      detin1_done <= 1'b0;
      pass2_input_done <= 1'b0;
      eq_sweep_active <= 1'b0;
      est_sweep_active <= 1'b0;
      decision_drain_active <= 1'b0;
      det_active <= 1'b0;
      det_busy_seen <= 1'b0;
      flush_interference <= 1'b0;
      flush_phase <= 1'b0;
      init_pending <= 1'b0;
      data_blocks <= '0;
      frame_seen <= 1'b0;
      frame_flagged <= 1'b0;
      loop_running <= 1'b0;
      loop_count <= '0;
      st_loop_cycles <= '0;
      st_block_count <= '0;
      in_rd_start <= 1'b0;
      est_init_start <= 1'b0;
      est_sweep_start <= 1'b0;
      est_chan_start <= 1'b0;
      eq_sweep_start <= 1'b0;
      eq_sweep_pass2 <= 1'b0;
      eq_sweep_sbs <= 1'b0;
      eq_drain_start <= 1'b0;
      it_det_start <= 1'b0;
      it_det_pass2 <= 1'b0;
      it_det_half <= 1'b0;
      it_sm_start <= 1'b0;
      it_drain_start <= 1'b0;
      it_drain_half <= 1'b0;
      out_push <= 1'b0;
      out_push_sbs <= 1'b0;
      ev_frame_error <= 1'b0;
    end else begin
      in_rd_start <= 1'b0;
      est_init_start <= 1'b0;
      est_sweep_start <= 1'b0;
      est_chan_start <= 1'b0;
      eq_sweep_start <= 1'b0;
      eq_drain_start <= 1'b0;
      it_det_start <= 1'b0;
      it_sm_start <= 1'b0;
      it_drain_start <= 1'b0;
      out_push <= 1'b0;
      ev_frame_error <= 1'b0;

      // completion flags
      if (completion_line[WRITE_DELAY - 1][0]) rxspec_done <= 1'b1;
      if (completion_line[WRITE_DELAY - 1][1]) detin0_done <= 1'b1;
      if (completion_line[WRITE_DELAY - 1][2]) decisions_done <= 1'b1;
      if (completion_line[WRITE_DELAY - 1][3]) smspec_done <= 1'b1;
      if (completion_line[WRITE_DELAY - 1][4]) detin1_done <= 1'b1;
      if (eq_input_end && eq_input_pass2) pass2_input_done <= 1'b1;

      // who is reading rxspec
      if (eq_input_end) begin
        eq_sweep_active <= 1'b0;
        flush_interference <= 1'b0;
      end
      if (est_sweep_done) begin
        est_sweep_active <= 1'b0;
      end
      flush_phase <= ~flush_phase;

      // detector operation
      if (det_active && region_busy) begin
        det_busy_seen <= 1'b1;
      end
      if (det_finished) begin
        det_active <= 1'b0;
      end

      // output blocks taken
      if (out_block_done) begin
        drained <= drained + 3'd1;
        if (decision_drain_active && drained == front_number) begin
          decision_drain_active <= 1'b0;
        end
      end
      iterative_count <= iterative_count
                         + 3'(decide && decide_iterative)
                         - 3'(out_block_done && block_iterative[drained]);

      // loop turn
      if (loop_running) begin
        if (loop_count != 16'hFFFF) begin
          loop_count <= loop_count + 16'd1;
        end
        if (completion_line[WRITE_DELAY - 1][4]) begin
          loop_running <= 1'b0;
          if (loop_count >= st_loop_cycles) begin
            st_loop_cycles <= loop_count + 16'd1;
          end
        end
      end

      if (cmd_init) begin
        init_pending <= 1'b1;
      end

      // front: the newest block
      case (front)
        F_IDLE: begin
          if (init_pending && back == B_IDLE && undrained == 3'd0) begin
            est_init_start <= 1'b1;
            init_pending <= 1'b0;
            front <= F_INIT;
          end else if (rx_start_ok) begin
            in_rd_start <= 1'b1;
            rxspec_done <= 1'b0;
            front_pilot <= in_block_pilot;
            st_block_count <= st_block_count + 16'd1;
            front <= F_RX;

            // frame count: a mismatch is reported once a frame, at the pilot or at the block too many
            if (in_block_pilot) begin
              if (frame_seen && cfg_frame_blocks != 8'd0 && !frame_flagged && data_blocks != cfg_frame_blocks) begin
                ev_frame_error <= 1'b1;
              end
              data_blocks <= '0;
              frame_seen <= 1'b1;
              frame_flagged <= 1'b0;
            end else begin
              if (data_blocks != 8'hFF) begin
                data_blocks <= data_blocks + 8'd1;
              end
              if (frame_seen && cfg_frame_blocks != 8'd0 && !frame_flagged && data_blocks == cfg_frame_blocks) begin
                ev_frame_error <= 1'b1;
                frame_flagged <= 1'b1;
              end
            end
          end
        end

        F_INIT: begin
          if (est_init_event) begin
            front <= F_IDLE;
          end
        end

        F_RX: begin
          if (rxspec_done && front_pilot) begin
            if (back != B_DETIN && back != B_DET) begin
              est_sweep_start <= 1'b1;
              est_sweep_active <= 1'b1;
              front <= F_SWEEP;
            end
          end else if (decide) begin
            eq_sweep_start <= 1'b1;
            eq_sweep_pass2 <= 1'b0;
            eq_sweep_sbs <= ~decide_iterative;
            eq_sweep_active <= 1'b1;
            detin0_done <= 1'b0;
            decisions_done <= 1'b0;
            out_push <= 1'b1;
            out_push_sbs <= ~decide_iterative;
            block_iterative[pushed] <= decide_iterative;
            front_iterative <= decide_iterative;
            front_number <= pushed;
            pushed <= pushed + 3'd1;
            front <= F_PASS1;
          end
        end

        F_SWEEP: begin
          if (est_sweep_done) begin
            front <= F_IDLE;
          end
        end

        F_PASS1: begin
          if (front_iterative) begin
            if (detin0_done && !det_active && back != B_DETIN && back != B_DET) begin
              it_det_start <= 1'b1;
              it_det_pass2 <= 1'b0;
              it_det_half <= front_number[0];
              det_active <= 1'b1;
              det_busy_seen <= 1'b0;
              front <= F_DET1;
            end
          end else if (decisions_done) begin
            front <= F_SBS_DRAIN;
          end
        end

        F_DET1: begin
          if (det_finished) begin
            it_sm_start <= 1'b1;
            smspec_done <= 1'b0;
            loop_running <= 1'b1;
            loop_count <= '0;
            front <= F_SM;
          end
        end

        F_SM: begin
          if (pass2_sweep_start) begin
            est_chan_start <= 1'b1;
            eq_sweep_start <= 1'b1;
            eq_sweep_pass2 <= 1'b1;
            eq_sweep_sbs <= 1'b0;
            eq_sweep_active <= 1'b1;
            detin1_done <= 1'b0;
            pass2_input_done <= 1'b0;
            front <= F_PASS2;
          end
        end

        F_PASS2: begin
          if (pass2_input_done && back == B_IDLE) begin
            back <= B_DETIN;
            back_number <= front_number;
            front <= F_IDLE;
          end
        end

        F_SBS_DRAIN: begin
          if (drained == front_number) begin
            eq_drain_start <= 1'b1;
            decision_drain_active <= 1'b1;
            front <= F_SBS_WAIT;
          end
        end

        F_SBS_WAIT: begin
          if (out_block_done && drained == front_number) begin
            front <= F_IDLE;
          end
        end

        F_ABORT: begin
          if (!eq_sweep_active && engine_quiet) begin
            front <= F_IDLE;
          end
        end

        default: front <= F_IDLE;
      endcase

      // back: the previous iterative block, from its pass-2 input to its drain
      case (back)
        B_DETIN: begin
          if (detin1_done && !det_active && front != F_DET1 && front != F_SM) begin
            it_det_start <= 1'b1;
            it_det_pass2 <= 1'b1;
            it_det_half <= back_number[0];
            det_active <= 1'b1;
            det_busy_seen <= 1'b0;
            back <= B_DET;
          end
        end

        B_DET: begin
          if (det_finished) begin
            back <= B_DRAIN;
          end
        end

        B_DRAIN: begin
          if (drained == back_number) begin
            it_drain_start <= 1'b1;
            it_drain_half <= back_number[0];
            back <= B_IDLE;
          end
        end

        default: ;
      endcase

      // A lost region: iterative work stops, and the output stage finishes those blocks with zeros.
      // The states are those before the edge, so a step taken at this edge is caught here too: a
      // pass-2 sweep started now is flushed, and one whose input has just ended is not, or the flush
      // would outlive it.
      if (region_lost) begin
        back <= B_IDLE;
        det_active <= 1'b0;
        loop_running <= 1'b0;
        if (front_iterative && (front == F_PASS1 || front == F_DET1 || front == F_SM || front == F_PASS2)) begin
          front <= F_ABORT;
        end
        if (pass2_sweep_start || pass2_sweep_open) begin
          flush_interference <= 1'b1;
        end
      end
    end
  end

  assign out_flush = region_lost;

  // the region stays off until the work that a loss cut short has ended
  assign aborting = region_lost || front == F_ABORT;

  // the equalizer still expects one interference word per bin pair
  assign if_flush = flush_interference & flush_phase;

  assign st_busy = front != F_IDLE || back != B_IDLE || undrained != 3'd0 || init_pending;

  // checks
  logic [15:0] mu0_seen;
  logic [15:0] mu1_seen;
  logic        rxspec_write;
  logic        pass2_pending;
  bit          reset_seen = 1'b0;

  assign rxspec_write = eng_valid & ((source == SOURCE_RX) | (source == SOURCE_PILOT) | ((source == SOURCE_EQ) & eng_tag[TAG_SBS]));
  assign pass2_pending = back == B_DETIN || back == B_DET
                         || (front_iterative && (front == F_PASS1 || front == F_DET1 || front == F_SM || front == F_PASS2));

  // the checks wait for rst_n low at a clock edge, because rst_n comes from flops
  // that a simulation may start at 1, and these reset only at the first edge
  always_ff @(posedge clk) begin
    mu0_seen <= mu0;
    mu1_seen <= mu1;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert ($onehot0({rx_valid, eq_valid, sm_valid, pl_valid}))
        else $error("two engine inputs in one cycle");
      assert (!(any_first && !engine_quiet))
        else $error("transform entered the engine while another was still entering");
      assert (!(rxspec_write && (eq_sweep_active || est_sweep_active || decision_drain_active)))
        else $error("rxspec written while a sweep reads it");
      assert (!((mu0 != mu0_seen || mu1 != mu1_seen) && pass2_pending))
        else $error("mu changed before the previous frame's last detector pass 2");
      assert (!(out_push && undrained >= 3'd4))
        else $error("more than four output blocks in flight");
    end
  end

endmodule
