module tb_in;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        block_ready;
  logic        block_pilot;
  logic        rd_start = 1'b0;
  logic        rx_valid;
  logic        rx_first;
  logic [15:0] rx_re;
  logic [15:0] rx_im;
  logic        input_error;

  always #3.75 clk = ~clk;

  nopal_in dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .block_ready   (block_ready),
    .block_pilot   (block_pilot),
    .rd_start      (rd_start),
    .rx_valid      (rx_valid),
    .rx_first      (rx_first),
    .rx_re         (rx_re),
    .rx_im         (rx_im),
    .input_error   (input_error)
  );

  int errors = 0;
  int error_pulses = 0;
  int expected_blocks [$];
  logic expected_pilots [$];
  int read_blocks = 0;
  int reader_delay = 0;

  function automatic logic [23:0] sample(input int block, input int index);
    logic [11:0] i_part;
    logic [11:0] q_part;
    i_part = 12'(block * 37 + index);
    q_part = 12'(block * 11) ^ 12'(index * 5) ^ 12'h800;
    return {q_part, i_part};
  endfunction

  // one block of the stream; length, tlast position and a stray tuser can be damaged
  task automatic send_block(input int block, input logic pilot, input int length, input int tlast_at,
                            input int stray_tuser_at);
    for (int index = 0; index < length; index++) begin
      @(negedge clk);
      while ($urandom_range(0, 7) == 0) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = sample(block, index);
      s_axis_tuser = (index == 0 && pilot) || index == stray_tuser_at;
      s_axis_tlast = index == tlast_at;
      @(posedge clk);
      while (!s_axis_tready) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic good_block(input int block, input logic pilot);
    expected_blocks.push_back(block);
    expected_pilots.push_back(pilot);
    send_block(block, pilot, 288, 287, -1);
  endtask

  // one sample, gap cycles after the one before it; tvalid stays high for the caller to drop
  task automatic send_sample(input logic [23:0] data, input logic user, input logic last, input int gap);
    for (int idle = 1; idle < gap; idle++) begin
      s_axis_tvalid = 1'b0;
      @(negedge clk);
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    @(posedge clk);
    while (!s_axis_tready) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  task automatic end_samples();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  always_ff @(posedge clk) begin
    if (input_error) begin
      error_pulses++;
    end
  end

  // reader: takes each full buffer after a varying delay, as the sequencer would
  int rx_word = -1;
  int rx_block = 0;
  always @(posedge clk) begin
    if (rst_n && block_ready && !rd_start && rx_word < 0) begin
      if (reader_delay > 0) begin
        reader_delay--;
      end else begin
        if (expected_blocks.size() == 0) begin
          $display("FAIL buffer offered with no good block sent");
          errors++;
        end else begin
          rx_block = expected_blocks.pop_front();
          if (block_pilot !== expected_pilots.pop_front()) begin
            $display("FAIL block %0d pilot flag %b", rx_block, block_pilot);
            errors++;
          end
        end
        rd_start <= 1'b1;
        rx_word <= 0;
      end
    end else begin
      rd_start <= 1'b0;
    end
    if (rx_valid) begin
      if (rx_first !== (rx_word == 0)) begin
        $display("FAIL block %0d word %0d first %b", rx_block, rx_word, rx_first);
        errors++;
      end
      if ({rx_im, rx_re} !== {sample(rx_block, rx_word + 32)[23:12], 4'd0, sample(rx_block, rx_word + 32)[11:0], 4'd0}) begin
        $display("FAIL block %0d word %0d = %h %h", rx_block, rx_word, rx_re, rx_im);
        errors++;
      end
      if (rx_word == 255) begin
        rx_word <= -1;
        read_blocks++;
        reader_delay = $urandom_range(0, 600);
      end else begin
        rx_word <= rx_word + 1;
      end
    end
  end

  initial begin
    #20;
    @(negedge clk);
    rst_n = 1'b1;

    // the tail of a block before the first mark is discarded without an error
    send_block(90, 1'b0, 100, 99, -1);
    good_block(1, 1'b1);
    good_block(2, 1'b0);
    good_block(3, 1'b0);
    good_block(4, 1'b0);
    check_errors(0, "clean stream");

    // early tlast: dropped, the next block starts right after it
    send_block(91, 1'b0, 200, 199, -1);
    good_block(5, 1'b0);
    check_errors(1, "early tlast");

    // missing tlast: dropped, resynchronized on the next tlast
    send_block(92, 1'b0, 300, 299, -1);
    good_block(6, 1'b0);
    check_errors(2, "late tlast");

    // tuser in mid-block: the partial block is dropped and a pilot starts there
    send_block(93, 1'b0, 150, -1, -1);
    good_block(7, 1'b1);
    good_block(8, 1'b0);
    check_errors(3, "tuser in mid-block");

    // reset in mid-block, then the stream goes on
    wait (expected_blocks.size() == 0 && rx_word < 0);
    fork
      send_block(94, 1'b0, 288, 287, -1);
      begin
        repeat (100) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        #1;
        if (s_axis_tready !== 1'b0) begin
          $display("FAIL tready high in reset");
          errors++;
        end
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    good_block(9, 1'b1);
    good_block(10, 1'b0);

    // tuser with tlast: a pilot block that ends at its first sample, so an error and a new block on
    // the next sample
    framing_case = 0;
    error_base = error_pulses;
    send_sample(sample(97, 0), 1'b1, 1'b1, 1);
    end_samples();
    data_block(11);
    check_case(1, "tuser with tlast at a block boundary");

    framing_case = 1;
    error_base = error_pulses;
    send_block(95, 1'b0, 100, -1, -1);
    send_sample(sample(97, 1), 1'b1, 1'b1, 1);
    end_samples();
    data_block(12);
    check_case(1, "tuser with tlast in mid-block");

    framing_case = 2;
    wait (expected_blocks.size() == 0 && rx_word < 0);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    error_base = error_pulses;
    send_block(96, 1'b0, 50, -1, -1);
    send_sample(sample(97, 2), 1'b1, 1'b1, 1);
    end_samples();
    data_block(13);
    check_case(1, "tuser with tlast in the hunt after a reset");

    // a second error 1 to 4 cycles after the first, another one-sample pilot or a data block that
    // ends at its first sample
    for (int gap = 1; gap <= 4; gap++) begin
      framing_case = 2 + gap;
      error_base = error_pulses;
      send_sample(sample(97, 3), 1'b1, 1'b1, 1);
      send_sample(sample(97, 4), gap % 2 == 1, 1'b1, gap);
      end_samples();
      data_block(13 + gap);
      check_case(2, $sformatf("second framing error %0d cycles after tuser with tlast", gap));
    end

    repeat (2000) @(posedge clk);
    if (expected_blocks.size() != 0 || rx_word >= 0) begin
      $display("FAIL %0d blocks never read", expected_blocks.size());
      errors++;
    end
    check_errors(14, "end");
    if (errors == 0) begin
      $display("tb_in: 1 passed, 0 failed");
    end else begin
      $fatal(1, "tb_in: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  task automatic check_errors(input int expected, input string when);
    repeat (4) @(posedge clk);
    if (error_pulses != expected) begin
      $display("FAIL %s: %0d input errors, expected %0d", when, error_pulses, expected);
      errors++;
    end
  endtask

  // framing cases with a data block after them; corrupt_errors and corrupt_pilot spoil the
  // expectation of one case, to see the bench fail
  int framing_case = -1;
  int error_base = 0;
  int corrupt_errors = -1;
  int corrupt_pilot = -1;

  initial begin
    void'($value$plusargs("corrupt_errors=%d", corrupt_errors));
    void'($value$plusargs("corrupt_pilot=%d", corrupt_pilot));
  end

  task automatic data_block(input int block);
    expected_blocks.push_back(block);
    expected_pilots.push_back(framing_case == corrupt_pilot);
    send_block(block, 1'b0, 288, 287, -1);
  endtask

  // every case ends with its data block read; one that never comes is dropped from the queue, so
  // the cases after it stand on their own
  task automatic check_case(input int expected, input string when);
    int waited;

    repeat (4) @(posedge clk);
    expected += int'(framing_case == corrupt_errors);
    if (error_pulses - error_base != expected) begin
      $display("FAIL %s: %0d input errors, expected %0d", when, error_pulses - error_base, expected);
      errors++;
    end
    waited = 0;
    while ((expected_blocks.size() != 0 || rx_word >= 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (expected_blocks.size() != 0) begin
      $display("FAIL %s: block %0d not taken", when, expected_blocks[0]);
      errors++;
      expected_blocks.delete();
      expected_pilots.delete();
    end
    @(negedge clk);
  endtask

  initial begin
    #4ms;
    $fatal(1, "tb_in: time-out, 0 passed, 1 failed");
  end

endmodule
