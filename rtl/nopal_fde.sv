module nopal_fde #(
  parameter int NUM_COMPONENTS = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic        pctl_req,
  input  logic        pctl_ack,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // reset release
  logic rst_sync_n;

  // configuration and status, clk domain
  logic         cfg_run;
  logic         cfg_region_on;
  logic [7:0]   cfg_frame_blocks;
  logic [15:0]  cfg_sigma2;
  logic [15:0]  cfg_delta;
  logic [7:0]   cfg_llr_scale;
  logic [127:0] cfg_pilot_bits;
  logic         cmd_init;
  logic [1:0]   st_region_state;
  logic         st_busy;
  logic [15:0]  st_block_count;
  logic [15:0]  st_loop_cycles;
  logic         ev_input_error;
  logic         ev_frame_error;
  logic         ev_ack_fall;
  logic         ev_power_up_done;
  logic         ev_power_down_done;
  logic         ev_init_done;

  // input buffer
  logic        in_block_ready;
  logic        in_block_pilot;
  logic        in_rd_start;
  logic        rx_valid;
  logic        rx_first;
  logic [15:0] rx_re;
  logic [15:0] rx_im;

  // engine sources and output
  logic        eq_valid;
  logic        eq_first;
  logic [15:0] eq_re;
  logic [15:0] eq_im;
  logic [1:0]  eq_tag;
  logic        pl_valid;
  logic        pl_first;
  logic [15:0] pl_re;
  logic [15:0] pl_im;
  logic        eng_valid;
  logic        eng_first;
  logic [7:0]  eng_index;
  logic [15:0] eng_re;
  logic [15:0] eng_im;
  logic [3:0]  eng_tag;

  // estimator and equalizer
  logic        est_init_start;
  logic        est_init_done;
  logic        est_sweep_start;
  logic        est_sweep_done;
  logic        est_chan_start;
  logic        eq_sweep_start;
  logic        eq_sweep_pass2;
  logic        eq_sweep_sbs;
  logic        y_rd_en;
  logic [7:0]  y_rd_addr;
  logic [31:0] y_rd_data;
  logic        w_rd_en;
  logic [7:0]  w_rd_addr;
  logic [63:0] w_rd_data;
  logic [15:0] mu0;
  logic [15:0] mu1;

  // decisions and output
  logic        eq_drain_start;
  logic        dec_valid;
  logic [15:0] dec_data;
  logic        dec_last;
  logic        dec_ready;
  logic        out_push;
  logic        out_push_sbs;
  logic        out_block_done;
  logic        out_flush;

  // region control
  logic clk_it;
  logic rst_it_n;
  logic iso_en_n;
  logic it_det_start;
  logic it_det_pass2;
  logic it_det_half;
  logic it_sm_start;
  logic it_drain_start;
  logic it_drain_half;

  // buses into the region
  logic        eo_valid;
  logic        eo_first;
  logic [1:0]  eo_kind;
  logic [55:0] eo_data;
  logic        ch_valid;
  logic        ch_first;
  logic [55:0] ch_data;
  logic        llr_ready;

  // buses out of the region, before and after the clamps
  logic        it_sm_valid;
  logic        it_sm_first;
  logic [55:0] it_sm_data;
  logic        it_if_valid;
  logic [55:0] it_if_data;
  logic        it_llr_valid;
  logic [15:0] it_llr_data;
  logic        it_llr_last;
  logic        it_busy;
  logic        sm_valid;
  logic        sm_first;
  logic [55:0] sm_data;
  logic        if_valid;
  logic        if_flush;
  logic        eq_if_valid;
  logic [55:0] if_data;
  logic        llr_valid;
  logic [15:0] llr_data;
  logic        llr_last;
  logic        region_busy;

  nopal_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sync_n)
  );

  nopal_regs u_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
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
    .rst_n              (rst_sync_n),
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
    .st_init_done       (est_init_done),
    .st_mu0             (mu0),
    .st_mu1             (mu1),
    .st_block_count     (st_block_count),
    .st_loop_cycles     (st_loop_cycles),
    .ev_input_error     (ev_input_error),
    .ev_frame_error     (ev_frame_error),
    .ev_ack_fall        (ev_ack_fall),
    .ev_power_up_done   (ev_power_up_done),
    .ev_power_down_done (ev_power_down_done),
    .ev_init_done       (ev_init_done)
  );

  nopal_in u_in (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .block_ready   (in_block_ready),
    .block_pilot   (in_block_pilot),
    .rd_start      (in_rd_start),
    .rx_valid      (rx_valid),
    .rx_first      (rx_first),
    .rx_re         (rx_re),
    .rx_im         (rx_im),
    .input_error   (ev_input_error)
  );

  nopal_seq u_seq (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .test_rst_n         (rst_n),
    .scan_mode          (scan_mode),
    .cfg_run            (cfg_run),
    .cfg_region_on      (cfg_region_on),
    .cfg_frame_blocks   (cfg_frame_blocks),
    .cmd_init           (cmd_init),
    .in_block_ready     (in_block_ready),
    .in_block_pilot     (in_block_pilot),
    .in_rd_start        (in_rd_start),
    .est_init_start     (est_init_start),
    .est_init_done      (est_init_done),
    .est_init_event     (ev_init_done),
    .est_sweep_start    (est_sweep_start),
    .est_sweep_done     (est_sweep_done),
    .est_chan_start     (est_chan_start),
    .mu0                (mu0),
    .mu1                (mu1),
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
    .pl_valid           (pl_valid),
    .pl_first           (pl_first),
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

  nopal_fft u_fft (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .rx_valid  (rx_valid),
    .rx_first  (rx_first),
    .rx_re     (rx_re),
    .rx_im     (rx_im),
    .eq_valid  (eq_valid),
    .eq_first  (eq_first),
    .eq_re     (eq_re),
    .eq_im     (eq_im),
    .eq_tag    (eq_tag),
    .sm_valid  (sm_valid),
    .sm_first  (sm_first),
    .sm_data   (sm_data),
    .pl_valid  (pl_valid),
    .pl_first  (pl_first),
    .pl_re     (pl_re),
    .pl_im     (pl_im),
    .out_valid (eng_valid),
    .out_first (eng_first),
    .out_index (eng_index),
    .out_re    (eng_re),
    .out_im    (eng_im),
    .out_tag   (eng_tag),
    .eo_valid  (eo_valid),
    .eo_first  (eo_first),
    .eo_kind   (eo_kind),
    .eo_data   (eo_data)
  );

  nopal_est #(
    .NUM_COMPONENTS (NUM_COMPONENTS)
  ) u_est (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .cfg_pilot_bits (cfg_pilot_bits),
    .cfg_sigma2     (cfg_sigma2),
    .cfg_delta      (cfg_delta),
    .init_start     (est_init_start),
    .init_done      (est_init_done),
    .init_done_ev   (ev_init_done),
    .pl_valid       (pl_valid),
    .pl_first       (pl_first),
    .pl_re          (pl_re),
    .pl_im          (pl_im),
    .eng_valid      (eng_valid),
    .eng_first      (eng_first),
    .eng_index      (eng_index),
    .eng_re         (eng_re),
    .eng_im         (eng_im),
    .eng_tag        (eng_tag),
    .sweep_start    (est_sweep_start),
    .sweep_done     (est_sweep_done),
    .y_rd_en        (y_rd_en),
    .y_rd_addr      (y_rd_addr),
    .y_rd_data      (y_rd_data),
    .w_rd_en        (w_rd_en),
    .w_rd_addr      (w_rd_addr),
    .w_rd_data      (w_rd_data),
    .chan_start     (est_chan_start),
    .ch_valid       (ch_valid),
    .ch_first       (ch_first),
    .ch_data        (ch_data),
    .mu0            (mu0),
    .mu1            (mu1)
  );

  nopal_eq #(
    .NUM_COMPONENTS (NUM_COMPONENTS)
  ) u_eq (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .eng_valid    (eng_valid),
    .eng_first    (eng_first),
    .eng_index    (eng_index),
    .eng_re       (eng_re),
    .eng_im       (eng_im),
    .eng_tag      (eng_tag),
    .sweep_start  (eq_sweep_start),
    .sweep_pass2  (eq_sweep_pass2),
    .sweep_sbs    (eq_sweep_sbs),
    .w_rd_en      (w_rd_en),
    .w_rd_addr    (w_rd_addr),
    .w_rd_data    (w_rd_data),
    .y_rd_en      (y_rd_en),
    .y_rd_addr    (y_rd_addr),
    .y_rd_data    (y_rd_data),
    .if_valid     (eq_if_valid),
    .if_data      (if_data),
    .eq_valid     (eq_valid),
    .eq_first     (eq_first),
    .eq_re        (eq_re),
    .eq_im        (eq_im),
    .eq_tag       (eq_tag),
    .drain_start  (eq_drain_start),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dec_last     (dec_last),
    .dec_ready    (dec_ready)
  );

  nopal_out u_out (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .push          (out_push),
    .push_sbs      (out_push_sbs),
    .flush         (out_flush),
    .block_done    (out_block_done),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_ready     (llr_ready),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .dec_ready     (dec_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  nopal_it #(
    .NUM_COMPONENTS (NUM_COMPONENTS)
  ) u_it (
    .clk_it      (clk_it),
    .rst_it_n    (rst_it_n),
    .scan_en     (scan_en),
    .eo_valid    (eo_valid),
    .eo_first    (eo_first),
    .eo_kind     (eo_kind),
    .eo_data     (eo_data),
    .ch_valid    (ch_valid),
    .ch_first    (ch_first),
    .ch_data     (ch_data),
    .det_start   (it_det_start),
    .det_pass2   (it_det_pass2),
    .det_half    (it_det_half),
    .sm_start    (it_sm_start),
    .drain_start (it_drain_start),
    .drain_half  (it_drain_half),
    .mu0         (mu0),
    .mu1         (mu1),
    .llr_scale   (cfg_llr_scale),
    .llr_ready   (llr_ready),
    .sm_valid    (it_sm_valid),
    .sm_first    (it_sm_first),
    .sm_data     (it_sm_data),
    .if_valid    (it_if_valid),
    .if_data     (it_if_data),
    .llr_valid   (it_llr_valid),
    .llr_data    (it_llr_data),
    .llr_last    (it_llr_last),
    .busy        (it_busy)
  );

  nopal_iso u_iso (
    .iso_en_n       (iso_en_n),
    .it_sm_valid    (it_sm_valid),
    .it_sm_first    (it_sm_first),
    .it_sm_data     (it_sm_data),
    .it_if_valid    (it_if_valid),
    .it_if_data     (it_if_data),
    .it_llr_valid   (it_llr_valid),
    .it_llr_data    (it_llr_data),
    .it_llr_last    (it_llr_last),
    .it_busy        (it_busy),
    .sm_valid       (sm_valid),
    .sm_first       (sm_first),
    .sm_data        (sm_data),
    .if_valid       (if_valid),
    .if_data        (if_data),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_last       (llr_last),
    .busy           (region_busy)
  );

  // after a lost acknowledge the sequencer supplies the interference words of an unfinished pass-2 sweep
  assign eq_if_valid = if_valid | if_flush;

  // chains are stitched after placement; until then the outputs are tied low
  assign scan_out = 16'd0;

endmodule
