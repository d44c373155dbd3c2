module nopal_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  input  logic         clk,
  input  logic         rst_n,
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
  input  logic         ev_input_error,
  input  logic         ev_frame_error,
  input  logic         ev_ack_fall,
  input  logic         ev_power_up_done,
  input  logic         ev_power_down_done,
  input  logic         ev_init_done
);

  import nopal_regs_pkg::*;

  // address phase
  logic        data_write;
  logic [11:2] data_addr;
  logic [11:0] word_addr;

  // software copies
  logic         run;
  logic         region_on;
  logic [7:0]   frame_blocks;
  logic [15:0]  sigma2;
  logic [15:0]  delta;
  logic [7:0]   llr_scale;
  logic [127:0] pilot_bits;
  logic [5:0]   irq_status;
  logic [5:0]   irq_enable;
  logic [31:0]  write_word;
  logic         write_ctrl;
  logic         write_irq_status;

  // configuration transfer
  logic [8:0]  dirty;
  logic [8:0]  written;
  logic        init_pending;
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_ack_sync;
  logic [3:0]  cfg_index;
  logic [31:0] cfg_word;
  logic        cfg_init;
  logic        launch;
  logic [3:0]  next_index;
  logic [31:0] next_word;

  // status snapshot
  logic        snap_req;
  logic        snap_ack;
  logic        snap_ack_sync;
  logic [67:0] snap_word;
  logic [1:0]  region_state;
  logic        busy;
  logic        init_done;
  logic [15:0] mu0;
  logic [15:0] mu1;
  logic [15:0] block_count;
  logic [15:0] loop_cycles;

  // events
  logic [5:0] event_toggles;
  logic       need_refresh;
  logic       need_refresh_sync;
  logic [6:0] crossing_sync;
  logic [5:0] toggles_late;
  logic [5:0] toggles_seen;
  logic [3:0] settle;
  logic       events_masked;
  logic [5:0] event_edges;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_addr <= '0;
    end else if (hready) begin
      data_write <= hsel & htrans[1] & hwrite & (hsize == 3'b010);
      data_addr <= haddr[11:2];
    end
  end

  // haddr bits 1:0 are ignored
  assign word_addr = {data_addr, 2'b00};

  // write decode
  assign write_word = hwdata;
  assign write_ctrl = data_write & (word_addr == ADDR_CTRL);
  assign write_irq_status = data_write & (word_addr == ADDR_IRQ_STATUS);

  always_comb begin
    written = '0;
    if (data_write) begin
      case (word_addr)
        ADDR_FRAME_BLOCKS: written[CFG_FRAME_BLOCKS] = 1'b1;
        ADDR_SIGMA2: written[CFG_SIGMA2] = 1'b1;
        ADDR_DELTA: written[CFG_DELTA] = 1'b1;
        ADDR_LLR_SCALE: written[CFG_LLR_SCALE] = 1'b1;
        ADDR_PILOT0: written[CFG_PILOT0] = 1'b1;
        ADDR_PILOT1: written[CFG_PILOT1] = 1'b1;
        ADDR_PILOT2: written[CFG_PILOT2] = 1'b1;
        ADDR_PILOT3: written[CFG_PILOT3] = 1'b1;
        ADDR_CTRL: written[CFG_CTRL] = 1'b1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      run <= 1'b0;
      region_on <= 1'b0;
      frame_blocks <= '0;
      sigma2 <= '0;
      delta <= '0;
      llr_scale <= '0;
      pilot_bits <= '0;
      irq_enable <= '0;
    end else if (data_write) begin
      case (word_addr)
        ADDR_CTRL: begin
          run <= write_word[CTRL_RUN];
          region_on <= write_word[CTRL_REGION_ON];
        end
        ADDR_IRQ_ENABLE: irq_enable <= write_word[5:0];
        ADDR_FRAME_BLOCKS: frame_blocks <= write_word[7:0];
        ADDR_SIGMA2: sigma2 <= write_word[15:0];
        ADDR_DELTA: delta <= write_word[15:0];
        ADDR_LLR_SCALE: llr_scale <= write_word[7:0];
        ADDR_PILOT0: pilot_bits[31:0] <= write_word;
        ADDR_PILOT1: pilot_bits[63:32] <= write_word;
        ADDR_PILOT2: pilot_bits[95:64] <= write_word;
        ADDR_PILOT3: pilot_bits[127:96] <= write_word;
        default: ;
      endcase
    end
  end

  // read mux
  always_comb begin
    case (word_addr)
      ADDR_ID: hrdata = ID_VALUE;
      ADDR_CTRL: hrdata = {30'd0, region_on, run};
      ADDR_STATUS: hrdata = {27'd0, |dirty | cfg_req | need_refresh_sync, init_done, busy, region_state};
      ADDR_IRQ_STATUS: hrdata = {26'd0, irq_status};
      ADDR_IRQ_ENABLE: hrdata = {26'd0, irq_enable};
      ADDR_FRAME_BLOCKS: hrdata = {24'd0, frame_blocks};
      ADDR_SIGMA2: hrdata = {16'd0, sigma2};
      ADDR_DELTA: hrdata = {16'd0, delta};
      ADDR_LLR_SCALE: hrdata = {24'd0, llr_scale};
      ADDR_MU0: hrdata = {16'd0, mu0};
      ADDR_MU1: hrdata = {16'd0, mu1};
      ADDR_BLOCK_COUNT: hrdata = {16'd0, block_count};
      ADDR_LOOP_CYCLES: hrdata = {16'd0, loop_cycles};
      ADDR_PILOT0: hrdata = pilot_bits[31:0];
      ADDR_PILOT1: hrdata = pilot_bits[63:32];
      ADDR_PILOT2: hrdata = pilot_bits[95:64];
      ADDR_PILOT3: hrdata = pilot_bits[127:96];
      default: hrdata = '0;
    endcase
  end

  // configuration transfer, lowest index first
  always_comb begin
    next_index = CFG_CTRL;
    for (int i = CFG_WORDS - 1; i >= 0; i--) begin
      if (dirty[i]) begin
        next_index = 4'(i);
      end
    end
  end

  always_comb begin
    case (next_index)
      CFG_FRAME_BLOCKS: next_word = {24'd0, frame_blocks};
      CFG_SIGMA2: next_word = {16'd0, sigma2};
      CFG_DELTA: next_word = {16'd0, delta};
      CFG_LLR_SCALE: next_word = {24'd0, llr_scale};
      CFG_PILOT0: next_word = pilot_bits[31:0];
      CFG_PILOT1: next_word = pilot_bits[63:32];
      CFG_PILOT2: next_word = pilot_bits[95:64];
      CFG_PILOT3: next_word = pilot_bits[127:96];
      default: next_word = {30'd0, region_on, run};
    endcase
  end

  assign launch = ~cfg_req & ~cfg_ack_sync & (|dirty);

  // a write in the launch cycle marks its word again, so the newer value follows;
  // the clk side asks for whole passes until it has taken every word since its reset
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      dirty <= '1;
    end else if (need_refresh_sync && dirty == '0) begin
      dirty <= '1;
    end else if (launch) begin
      dirty <= (dirty & ~(9'd1 << next_index)) | written;
    end else begin
      dirty <= dirty | written;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      init_pending <= 1'b0;
    end else if (write_ctrl && write_word[CTRL_INIT]) begin
      init_pending <= 1'b1;
    end else if (launch && next_index == CFG_CTRL) begin
      init_pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_req <= 1'b0;
    end else if (launch) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  // held without reset so that an hclk reset cannot disturb a word the clk side is taking
  always_ff @(posedge hclk) begin
    if (launch) begin
      cfg_index <= next_index;
      cfg_word <= next_word;
      cfg_init <= init_pending & (next_index == CFG_CTRL);
    end
  end

  nopal_sync u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  // status snapshot, repeated without pause
  nopal_sync u_snap_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snap_req <= 1'b0;
    end else if (snap_req && snap_ack_sync) begin
      snap_req <= 1'b0;
    end else if (!snap_req && !snap_ack_sync) begin
      snap_req <= 1'b1;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      region_state <= '0;
      busy <= 1'b0;
      init_done <= 1'b0;
      mu0 <= '0;
      mu1 <= '0;
      block_count <= '0;
      loop_cycles <= '0;
    end else if (snap_req && snap_ack_sync) begin
      region_state <= snap_word[1:0];
      busy <= snap_word[2];
      init_done <= snap_word[3];
      mu0 <= snap_word[19:4];
      mu1 <= snap_word[35:20];
      block_count <= snap_word[51:36];
      loop_cycles <= snap_word[67:52];
    end
  end

  // events
  nopal_sync #(
    .WIDTH       (7),
    .RESET_VALUE (1'b1)
  ) u_event_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({need_refresh, event_toggles}),
    .q     (crossing_sync)
  );

  assign need_refresh_sync = crossing_sync[6];

  // toggles run one cycle behind the refresh flag, so a clk reset that clears them is always masked
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      toggles_late <= '0;
      toggles_seen <= '0;
      settle <= '0;
    end else begin
      toggles_late <= crossing_sync[5:0];
      toggles_seen <= toggles_late;
      settle <= {settle[2:0], 1'b1};
    end
  end

  assign events_masked = need_refresh_sync | ~settle[3];
  assign event_edges = events_masked ? 6'd0 : (toggles_late ^ toggles_seen);

  // an event beats a clear of the same bit
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= '0;
    end else if (write_irq_status) begin
      irq_status <= (irq_status & ~write_word[5:0]) | event_edges;
    end else begin
      irq_status <= irq_status | event_edges;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  nopal_regs_clk u_clk_side (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_index        (cfg_index),
    .cfg_word         (cfg_word),
    .cfg_init         (cfg_init),
    .need_refresh     (need_refresh),
    .snap_req         (snap_req),
    .snap_ack         (snap_ack),
    .snap_word        (snap_word),
    .cfg_run          (cfg_run),
    .cfg_region_on    (cfg_region_on),
    .cfg_frame_blocks (cfg_frame_blocks),
    .cfg_sigma2       (cfg_sigma2),
    .cfg_delta        (cfg_delta),
    .cfg_llr_scale    (cfg_llr_scale),
    .cfg_pilot_bits   (cfg_pilot_bits),
    .cmd_init         (cmd_init),
    .st_region_state  (st_region_state),
    .st_busy          (st_busy),
    .st_init_done     (st_init_done),
    .st_mu0           (st_mu0),
    .st_mu1           (st_mu1),
    .st_block_count   (st_block_count),
    .st_loop_cycles   (st_loop_cycles),
    .events           ({ev_init_done, ev_power_down_done, ev_power_up_done, ev_ack_fall, ev_frame_error, ev_input_error}),
    .event_toggles    (event_toggles)
  );

endmodule
