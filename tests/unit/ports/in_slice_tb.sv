`timescale 1ns/1ps

module in_slice_tb;

  logic        clk;
  logic        rst_n;
  logic [25:0] port_word;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        word_valid;
  logic [23:0] word_data;
  logic        word_last;
  logic        word_user;
  logic        word_ready;
  logic [25:0] sample_word;

  // the bench stands in for the sample source upstream and the framing logic downstream
  slice_bench #(
    .WIDTH             (26),
    .NAME              ("nopal_in_slice"),
    .UP_READY_IN_RESET (1'b0)
  ) u_bench (
    .clk        (clk),
    .rst_n      (rst_n),
    .up_valid   (s_axis_tvalid),
    .up_word    (port_word),
    .up_ready   (s_axis_tready),
    .down_valid (word_valid),
    .down_word  (sample_word),
    .down_ready (word_ready)
  );

  assign sample_word = {word_user, word_last, word_data};

  nopal_in_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (port_word[23:0]),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (port_word[24]),
    .s_axis_tuser  (port_word[25]),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_user     (word_user),
    .word_ready    (word_ready)
  );

endmodule
