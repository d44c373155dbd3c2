module nopal_it #(
  parameter int NUM_COMPONENTS = 1
) (
  input  logic        clk_it,
  input  logic        rst_it_n,
  input  logic        scan_en,
  input  logic        eo_valid,
  input  logic        eo_first,
  input  logic [1:0]  eo_kind,
  input  logic [55:0] eo_data,
  input  logic        ch_valid,
  input  logic        ch_first,
  input  logic [55:0] ch_data,
  input  logic        det_start,
  input  logic        det_pass2,
  input  logic        det_half,
  input  logic        sm_start,
  input  logic        drain_start,
  input  logic        drain_half,
  input  logic [15:0] mu0,
  input  logic [15:0] mu1,
  input  logic [7:0]  llr_scale,
  input  logic        llr_ready,
  output logic        sm_valid,
  output logic        sm_first,
  output logic [55:0] sm_data,
  output logic        if_valid,
  output logic [55:0] if_data,
  output logic        llr_valid,
  output logic [15:0] llr_data,
  output logic        llr_last,
  output logic        busy
);

  import nopal_pkg::*;

  localparam int EO_WIDTH = 28 * NUM_COMPONENTS;

  // gateway registers for everything arriving from the always-on side
  logic        eo_valid_q;
  logic        eo_first_q;
  logic [1:0]  eo_kind_q;
  logic [EO_WIDTH-1:0] eo_data_q;
  logic        ch_valid_q;
  logic        ch_first_q;
  logic [55:0] ch_data_q;
  logic        det_start_q;
  logic        det_pass2_q;
  logic        det_half_q;
  logic        sm_start_q;
  logic        drain_start_q;
  logic        drain_half_q;
  logic        llr_ready_q;
  logic [15:0] mu0_q;
  logic [15:0] mu1_q;
  logic [7:0]  llr_scale_q;

  always_ff @(posedge clk_it or negedge rst_it_n) begin
    if (!rst_it_n) begin
      eo_valid_q <= 1'b0;
      ch_valid_q <= 1'b0;
      det_start_q <= 1'b0;
      sm_start_q <= 1'b0;
      drain_start_q <= 1'b0;
      llr_ready_q <= 1'b0;
    end else begin
      eo_valid_q <= eo_valid;
      ch_valid_q <= ch_valid;
      det_start_q <= det_start;
      sm_start_q <= sm_start;
      drain_start_q <= drain_start;
      llr_ready_q <= llr_ready;
    end
  end

  always_ff @(posedge clk_it) begin
    eo_first_q <= eo_first;
    eo_kind_q <= eo_kind;
    eo_data_q <= eo_data[EO_WIDTH-1:0];
    ch_first_q <= ch_first;
    ch_data_q <= ch_data;
    det_pass2_q <= det_pass2;
    det_half_q <= det_half;
    drain_half_q <= drain_half;
  end

  // mu and the LLR scale hold for a whole pass, even if a new frame's values arrive during it
  always_ff @(posedge clk_it) begin
    if (det_start) begin
      mu0_q <= mu0;
      llr_scale_q <= llr_scale;
    end
  end

  if (NUM_COMPONENTS > 1) begin : g_mu1
    always_ff @(posedge clk_it) begin
      if (det_start) begin
        mu1_q <= mu1;
      end
    end
  end else begin : g_no_mu1
    assign mu1_q = '0;
  end

  // engine-out words go to detin or smspec at their word count
  logic [6:0] eo_count;
  logic [6:0] eo_word;

  assign eo_word = eo_first_q ? 7'd0 : eo_count;

  always_ff @(posedge clk_it or negedge rst_it_n) begin
    if (!rst_it_n) begin
      eo_count <= '0;
    end else if (eo_valid_q) begin
      eo_count <= eo_word + 7'd1;
    end
  end

  // 14-bit parts are stored sign-extended in 16-bit fields
  logic [63:0] eo_word_data;

  for (genvar k = 0; k < 2; k++) begin : g_eo_part
    if (k < NUM_COMPONENTS) begin : g_used
      assign eo_word_data[32*k +: 16] = 16'($signed(eo_data_q[28*k +: 14]));
      assign eo_word_data[32*k+16 +: 16] = 16'($signed(eo_data_q[28*k+14 +: 14]));
    end else begin : g_unused
      assign eo_word_data[32*k +: 32] = '0;
    end
  end

  logic detin_wr_en;
  logic smspec_wr_en;

  assign detin_wr_en = eo_valid_q && (eo_kind_q == KIND_PASS1 || eo_kind_q == KIND_PASS2);
  assign smspec_wr_en = eo_valid_q && eo_kind_q == KIND_SPECTRA;

  nopal_det #(
    .NUM_COMPONENTS (NUM_COMPONENTS)
  ) u_det (
    .clk             (clk_it),
    .rst_n           (rst_it_n),
    .scan_en         (scan_en),
    .busy_set        (det_start),
    .det_start       (det_start_q),
    .det_pass2       (det_pass2_q),
    .det_half        (det_half_q),
    .sm_start        (sm_start_q),
    .drain_start     (drain_start_q),
    .drain_half      (drain_half_q),
    .llr_ready       (llr_ready_q),
    .mu0             (mu0_q),
    .mu1             (mu1_q),
    .llr_scale       (llr_scale_q),
    .detin_wr_en     (detin_wr_en),
    .detin_wr_addr   ({eo_kind_q == KIND_PASS2, eo_word}),
    .detin_wr_data   (eo_word_data),
    .sm_valid        (sm_valid),
    .sm_first        (sm_first),
    .sm_data         (sm_data),
    .llr_valid       (llr_valid),
    .llr_data        (llr_data),
    .llr_last        (llr_last),
    .busy            (busy)
  );

  nopal_ic #(
    .NUM_COMPONENTS (NUM_COMPONENTS)
  ) u_ic (
    .clk            (clk_it),
    .rst_n          (rst_it_n),
    .scan_en        (scan_en),
    .ch_valid_next  (ch_valid),
    .ch_valid       (ch_valid_q),
    .ch_first       (ch_first_q),
    .ch_data        (ch_data_q),
    .smspec_wr_en   (smspec_wr_en),
    .smspec_wr_addr ({1'b0, eo_word}),
    .smspec_wr_data (eo_word_data),
    .if_valid       (if_valid),
    .if_data        (if_data)
  );

endmodule
