module nopal_regs_clk (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic [3:0]   cfg_index,
  input  logic [31:0]  cfg_word,
  input  logic         cfg_init,
  output logic         need_refresh,

  input  logic         snap_req,
  output logic         snap_ack,
  output logic [67:0]  snap_word,

  output logic         cfg_run,
  output logic         cfg_region_on,
  output logic [7:0]   cfg_frame_blocks,
  output logic [15:0]  cfg_sigma2,
  output logic [15:0]  cfg_delta,
  output logic [7:0]   cfg_llr_scale,
  output logic [127:0] cfg_pilot_bits,
  output logic         cmd_init,

  input  logic [1:0]   st_region_state,
  input  logic         st_busy,
  input  logic         st_init_done,
  input  logic [15:0]  st_mu0,
  input  logic [15:0]  st_mu1,
  input  logic [15:0]  st_block_count,
  input  logic [15:0]  st_loop_cycles,

  input  logic [5:0]   events,
  output logic [5:0]   event_toggles
);

  import nopal_regs_pkg::*;

  logic       cfg_req_sync;
  logic       snap_req_sync;
  logic       cfg_load;
  logic [8:0] received;
  logic [1:0] event_phase;
  logic [5:0] event_pending;

  nopal_sync u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  nopal_sync u_snap_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  // configuration words, loaded whole while the request holds them still
  assign cfg_load = cfg_req_sync & ~cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (cfg_load) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run <= 1'b0;
      cfg_region_on <= 1'b0;
      cfg_frame_blocks <= '0;
      cfg_sigma2 <= '0;
      cfg_delta <= '0;
      cfg_llr_scale <= '0;
      cfg_pilot_bits <= '0;
    end else if (cfg_load) begin
      case (cfg_index)
        CFG_FRAME_BLOCKS: cfg_frame_blocks <= cfg_word[7:0];
        CFG_SIGMA2: cfg_sigma2 <= cfg_word[15:0];
        CFG_DELTA: cfg_delta <= cfg_word[15:0];
        CFG_LLR_SCALE: cfg_llr_scale <= cfg_word[7:0];
        CFG_PILOT0: cfg_pilot_bits[31:0] <= cfg_word;
        CFG_PILOT1: cfg_pilot_bits[63:32] <= cfg_word;
        CFG_PILOT2: cfg_pilot_bits[95:64] <= cfg_word;
        CFG_PILOT3: cfg_pilot_bits[127:96] <= cfg_word;
        CFG_CTRL: begin
          cfg_run <= cfg_word[CTRL_RUN];
          cfg_region_on <= cfg_word[CTRL_REGION_ON];
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_init <= 1'b0;
    end else begin
      cmd_init <= cfg_load & (cfg_index == CFG_CTRL) & cfg_init;
    end
  end

  // refresh request until every word has arrived since reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else if (cfg_load && cfg_index <= CFG_CTRL) begin
      received[cfg_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_refresh <= 1'b1;
    end else begin
      need_refresh <= ~&received;
    end
  end

  // status snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_req_sync && !snap_ack) begin
      snap_word <= {st_loop_cycles, st_block_count, st_mu1, st_mu0, st_init_done, st_busy, st_region_state};
    end
  end

  // a toggle moves at most once in four cycles, so hclk sees every level; events in between merge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_phase <= '0;
      event_pending <= '0;
      event_toggles <= '0;
    end else begin
      event_phase <= event_phase + 2'd1;
      if (event_phase == 2'd0) begin
        event_toggles <= event_toggles ^ (event_pending | events);
        event_pending <= '0;
      end else begin
        event_pending <= event_pending | events;
      end
    end
  end

endmodule
