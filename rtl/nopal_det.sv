module nopal_det #(
  parameter int NUM_COMPONENTS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        busy_set,
  input  logic        det_start,
  input  logic        det_pass2,
  input  logic        det_half,
  input  logic        sm_start,
  input  logic        drain_start,
  input  logic        drain_half,
  input  logic        llr_ready,
  input  logic [15:0] mu0,
  input  logic [15:0] mu1,
  input  logic [7:0]  llr_scale,
  input  logic        detin_wr_en,
  input  logic [7:0]  detin_wr_addr,
  input  logic [63:0] detin_wr_data,
  output logic        sm_valid,
  output logic        sm_first,
  output logic [55:0] sm_data,
  output logic        llr_valid,
  output logic [15:0] llr_data,
  output logic        llr_last,
  output logic        busy
);

  import nopal_pkg::*;

  // the second component costs a bit of metric precision and two front-end stages
  localparam int PART_WIDTH = 9 - NUM_COMPONENTS;
  localparam int SHIFT = NUM_COMPONENTS;
  localparam int GAMMA_WIDTH = 10;
  localparam int FRONT_EXTRA = (NUM_COMPONENTS > 1) ? 2 : 0;
  localparam int LAST = 6 + FRONT_EXTRA;
  localparam int QUANTIZED = 5 + FRONT_EXTRA;
  localparam int FETCH = 4 + FRONT_EXTRA;

  initial begin
    assert (NUM_COMPONENTS == 1 || NUM_COMPONENTS == 2);
  end

  // pass sequence: forward steps at 0..127, backward at 130..257
  logic       pass2;
  logic       half;
  logic       running;
  logic [8:0] sequence_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      sequence_count <= '0;
    end else if (det_start) begin
      running <= 1'b1;
      sequence_count <= '0;
    end else if (running) begin
      sequence_count <= sequence_count + 9'd1;
      if (sequence_count == 9'd257) begin
        running <= 1'b0;
      end
    end
  end

  logic       issue_backward;
  logic       issue_valid;
  logic [6:0] issue_symbol;

  assign issue_backward = sequence_count >= 9'd130;
  assign issue_valid = running && (sequence_count <= 9'd127 || issue_backward);
  assign issue_symbol = issue_backward ? 7'(9'd257 - sequence_count) : sequence_count[6:0];

  // step pipeline, one entry per cycle after the issue
  logic       stage_valid [1:LAST];
  logic       stage_backward [1:LAST];
  logic       stage_first [1:LAST];
  logic [6:0] stage_symbol [1:LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= LAST; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue_valid;
      for (int i = 2; i <= LAST; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  // The pass gate opens on busy_set, a cycle ahead of det_start, and stays open until the
  // last step has taken its ACS edge, so that the idle entries behind it are clocked too.
  logic pass_clock_on;
  logic pass_clk;
  logic steps_in_flight;

  always_comb begin
    steps_in_flight = 1'b0;
    for (int stage = 1; stage < LAST; stage++) begin
      steps_in_flight |= stage_valid[stage];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_clock_on <= 1'b0;
    end else begin
      pass_clock_on <= busy_set || det_start || running || steps_in_flight;
    end
  end

  nopal_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_clock_on),
    .test_enable (scan_en),
    .gclk        (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (det_start) begin
      pass2 <= det_pass2;
      half <= det_half;
    end
  end

  always_ff @(posedge pass_clk) begin
    stage_backward[1] <= issue_backward;
    stage_first[1] <= sequence_count == 9'd0 || sequence_count == 9'd130;
    stage_symbol[1] <= issue_symbol;
    for (int i = 2; i <= LAST; i++) begin
      stage_backward[i] <= stage_backward[i-1];
      stage_first[i] <= stage_first[i-1];
      stage_symbol[i] <= stage_symbol[i-1];
    end
  end

  // soft-mean bus reader, one word every two cycles
  logic       sm_active;
  logic       sm_phase;
  logic       sm_issue;
  logic [6:0] sm_symbol;

  assign sm_issue = sm_start || (sm_active && sm_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_active <= 1'b0;
      sm_phase <= 1'b0;
      sm_symbol <= '0;
    end else begin
      if (sm_start) begin
        sm_active <= 1'b1;
        sm_phase <= 1'b0;
      end else if (sm_active) begin
        sm_phase <= !sm_phase;
      end
      if (sm_issue) begin
        sm_symbol <= sm_symbol + 7'd1;
        if (sm_symbol == 7'd127) begin
          sm_active <= 1'b0;
        end
      end
    end
  end

  // smean: pass-1 writes, then the bus reader and the pass-2 front end read
  logic        smean_write;
  logic [6:0]  smean_write_addr;
  logic [31:0] smean_write_data;
  logic        smean_write_last;
  logic        smean_front_read;
  logic [31:0] smean_rdata;

  assign smean_front_read = issue_valid && pass2;

  nopal_sram_1p_256x32 u_smean (
    .clk         (clk),
    .test_enable (scan_en),
    .en          (smean_write || sm_issue || smean_front_read),
    .we          (smean_write),
    .addr        ({1'b0, smean_write ? smean_write_addr : (sm_issue ? sm_symbol : issue_symbol)}),
    .wdata       (smean_write_data),
    .rdata       (smean_rdata)
  );

  // the checks wait for rst_n low at a clock edge, because rst_n comes from flops
  // that a simulation may start at 1, and these reset only at the first edge
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(smean_write && (sm_issue || smean_front_read)));
      assert (!(sm_issue && smean_front_read));
    end
  end

  logic [1:0] sm_pending;
  logic [1:0] sm_pending_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_pending <= '0;
      sm_pending_first <= '0;
    end else begin
      sm_pending <= {sm_pending[0], sm_issue};
      sm_pending_first <= {sm_pending_first[0], sm_start};
    end
  end

  logic [27:0] sm_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_valid <= 1'b0;
      sm_first <= 1'b0;
      sm_low <= '0;
    end else begin
      sm_valid <= sm_pending[1];
      sm_first <= sm_pending_first[1];
      if (sm_pending[1]) begin
        sm_low[13:0] <= 14'($signed(smean_rdata[7:0]));
        sm_low[27:14] <= 14'($signed(smean_rdata[15:8]));
      end
    end
  end

  assign sm_data[27:0] = sm_low;

  if (NUM_COMPONENTS > 1) begin : g_sm_second
    logic [27:0] sm_high;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sm_high <= '0;
      end else if (sm_pending[1]) begin
        sm_high[13:0] <= 14'($signed(smean_rdata[23:16]));
        sm_high[27:14] <= 14'($signed(smean_rdata[31:24]));
      end
    end

    assign sm_data[55:28] = sm_high;
  end else begin : g_sm_single
    assign sm_data[55:28] = '0;
  end

  // detin: engine-out writes have the port, the detector reads two cycles after the issue
  logic [63:0] detin_rdata;

  nopal_sram_1p_256x64 u_detin (
    .clk         (clk),
    .test_enable (scan_en),
    .en          (detin_wr_en || stage_valid[2]),
    .we          (detin_wr_en),
    .addr        (detin_wr_en ? detin_wr_addr : {pass2, bitrev7(stage_symbol[2])}),
    .wdata       (detin_wr_data),
    .wmask       ({64{1'b1}}),
    .rdata       (detin_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(detin_wr_en && stage_valid[2]));
    end
  end

  // front end and branch metrics
  logic signed [PART_WIDTH-1:0]  q0_re;
  logic signed [PART_WIDTH-1:0]  q0_im;
  logic signed [PART_WIDTH-1:0]  q1_re;
  logic signed [PART_WIDTH-1:0]  q1_im;
  logic signed [GAMMA_WIDTH-1:0] gamma [4][2];
  logic signed [GAMMA_WIDTH-1:0] delta [4];

  nopal_det_front #(
    .PART_WIDTH   (PART_WIDTH),
    .SHIFT        (SHIFT),
    .EXTRA_STAGES (FRONT_EXTRA)
  ) u_front0 (
    .clk           (pass_clk),
    .use_soft_mean (pass2),
    .mu            (mu0),
    .soft_mean_re  (smean_rdata[7:0]),
    .soft_mean_im  (smean_rdata[15:8]),
    .a_re          (detin_rdata[13:0]),
    .a_im          (detin_rdata[29:16]),
    .q_re          (q0_re),
    .q_im          (q0_im)
  );

  if (NUM_COMPONENTS > 1) begin : g_front1
    nopal_det_front #(
      .PART_WIDTH (PART_WIDTH),
      .SHIFT      (SHIFT),
      .ROOT2      (1'b1)
    ) u_front1 (
      .clk           (pass_clk),
      .use_soft_mean (pass2),
      .mu            (mu1),
      .soft_mean_re  (smean_rdata[23:16]),
      .soft_mean_im  (smean_rdata[31:24]),
      .a_re          (detin_rdata[45:32]),
      .a_im          (detin_rdata[61:48]),
      .q_re          (q1_re),
      .q_im          (q1_im)
    );
  end else begin : g_single
    assign q1_re = '0;
    assign q1_im = '0;
  end

  nopal_det_branch #(
    .NUM_COMPONENTS (NUM_COMPONENTS),
    .PART_WIDTH     (PART_WIDTH),
    .GAMMA_WIDTH    (GAMMA_WIDTH)
  ) u_branch (
    .clk      (pass_clk),
    .even     (!stage_symbol[QUANTIZED][0]),
    .backward (stage_backward[QUANTIZED]),
    .q0_re    (q0_re),
    .q0_im    (q0_im),
    .q1_re    (q1_re),
    .q1_im    (q1_im),
    .gamma    (gamma),
    .delta    (delta)
  );

  // add-compare-select
  logic [METRIC_WIDTH-1:0] metric [4];

  nopal_det_acs #(
    .METRIC_WIDTH (METRIC_WIDTH),
    .GAMMA_WIDTH  (GAMMA_WIDTH)
  ) u_acs (
    .clk      (pass_clk),
    .clear    (stage_valid[QUANTIZED] && stage_first[QUANTIZED]),
    .step     (stage_valid[LAST]),
    .gamma    (gamma),
    .delta    (delta),
    .metric   (metric)
  );

  // fwdmet: forward writes alpha_m with gamma_m, backward reads it back
  logic                    fwdmet_write;
  logic                    fwdmet_read;
  logic [47:0]             fwdmet_rdata;
  logic [METRIC_WIDTH-1:0] alpha [4];

  assign fwdmet_write = stage_valid[LAST] && !stage_backward[LAST];
  assign fwdmet_read = stage_valid[FETCH] && stage_backward[FETCH];

  nopal_sram_1p_256x48 u_fwdmet (
    .clk         (clk),
    .test_enable (scan_en),
    .en          (fwdmet_write || fwdmet_read),
    .we          (fwdmet_write),
    .addr        ({1'b0, fwdmet_write ? stage_symbol[LAST] : stage_symbol[FETCH]}),
    .wdata       ({metric[3], metric[2], metric[1], metric[0]}),
    .rdata       (fwdmet_rdata)
  );

  // beta and gamma of state (d(m-1), d(m-2)) sit at index 2 d(m-2) + d(m-1)
  logic        [METRIC_WIDTH-1:0] beta [4];
  logic signed [GAMMA_WIDTH-1:0]  state_gamma [4][2];

  for (genvar s = 0; s < 4; s++) begin : g_state
    assign alpha[s] = fwdmet_rdata[METRIC_WIDTH*s +: METRIC_WIDTH];
    assign beta[s] = metric[2 * (s & 1) + (s >> 1)];
    assign state_gamma[s] = gamma[2 * (s & 1) + (s >> 1)];
  end

  // LLR of every step of the backward pass
  logic               llr_step;
  logic               llr_out_valid;
  logic signed [15:0] llr_out;
  logic               llr_active;
  logic               soft_active;

  assign llr_step = stage_valid[LAST] && stage_backward[LAST];

  // The LLR gate opens a cycle ahead of each backward step, seen in the stage before the
  // last, and stays open while an LLR or a soft-mean event is in flight.
  logic llr_clock_on;
  logic llr_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_clock_on <= 1'b0;
    end else begin
      llr_clock_on <= (stage_valid[LAST-1] && stage_backward[LAST-1]) || llr_active || soft_active;
    end
  end

  nopal_clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (llr_clock_on),
    .test_enable (scan_en),
    .gclk        (llr_clk)
  );

  nopal_det_llr #(
    .METRIC_WIDTH (METRIC_WIDTH),
    .GAMMA_WIDTH  (GAMMA_WIDTH)
  ) u_llr_calc (
    .clk       (clk),
    .data_clk  (llr_clk),
    .rst_n     (rst_n),
    .valid     (llr_step),
    .alpha     (alpha),
    .beta      (beta),
    .gamma     (state_gamma),
    .llr_scale (llr_scale),
    .llr_valid (llr_out_valid),
    .llr       (llr_out),
    .active    (llr_active)
  );

  // pass 1: soft means into smean
  nopal_det_soft #(
    .NUM_COMPONENTS (NUM_COMPONENTS)
  ) u_soft (
    .clk        (clk),
    .data_clk   (llr_clk),
    .rst_n      (rst_n),
    .pass_start (det_start),
    .llr_valid  (llr_out_valid && !pass2),
    .llr        (llr_out),
    .write_en   (smean_write),
    .write_addr (smean_write_addr),
    .write_data (smean_write_data),
    .write_last (smean_write_last),
    .active     (soft_active)
  );

  // pass 2: LLRs into llr, symbols in reverse order
  logic       llr_write;
  logic [6:0] llr_write_symbol;
  logic       llr_write_last;

  assign llr_write = llr_out_valid && pass2;
  assign llr_write_last = llr_write && llr_write_symbol == 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_write_symbol <= 7'd127;
    end else if (det_start) begin
      llr_write_symbol <= 7'd127;
    end else if (llr_write) begin
      llr_write_symbol <= llr_write_symbol - 7'd1;
    end
  end

  logic        drain_read;
  logic [7:0]  drain_addr;
  logic [15:0] llr_rdata;

  nopal_sram_1p_256x16 u_llr (
    .clk         (clk),
    .test_enable (scan_en),
    .en          (llr_write || drain_read),
    .we          (llr_write),
    .addr        (llr_write ? {half, llr_write_symbol} : drain_addr),
    .wdata       (llr_out),
    .rdata       (llr_rdata)
  );

  nopal_det_drain u_drain (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (drain_start),
    .half       (drain_half),
    .ready      (llr_ready),
    .port_taken (llr_write),
    .read_en    (drain_read),
    .read_addr  (drain_addr),
    .read_data  (llr_rdata),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_last   (llr_last)
  );

  // busy from det_start until the last write of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (busy_set) begin
      busy <= 1'b1;
    end else if (llr_write_last || smean_write_last) begin
      busy <= 1'b0;
    end
  end

endmodule
