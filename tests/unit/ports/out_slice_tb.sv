`timescale 1ns/1ps

module out_slice_tb;

  logic        clk;
  logic        rst_n;
  logic        word_valid;
  logic [17:0] word;
  logic        word_ready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [17:0] port_word;

  // the bench stands in for the output buffer upstream and the decoder downstream
  slice_bench #(
    .WIDTH             (18),
    .NAME              ("nopal_out_slice"),
    .UP_READY_IN_RESET (1'b1),
    .HOLD_WHEN_IDLE    (1'b1)
  ) u_bench (
    .clk        (clk),
    .rst_n      (rst_n),
    .up_valid   (word_valid),
    .up_word    (word),
    .up_ready   (word_ready),
    .down_valid (m_axis_tvalid),
    .down_word  (port_word),
    .down_ready (m_axis_tready)
  );

  assign port_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

  nopal_out_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_valid    (word_valid),
    .word          (word),
    .word_ready    (word_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

endmodule
