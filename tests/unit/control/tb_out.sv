module tb_out;

  localparam int ROUND_TRIP = 6;
  localparam int BLOCKS = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        push = 1'b0;
  logic        push_sbs = 1'b0;
  logic        flush = 1'b0;
  logic        block_done;
  logic        llr_valid;
  logic        llr_valid_clamped;
  logic [15:0] llr_data;
  logic        llr_last;
  logic        llr_ready;
  logic        dec_valid;
  logic [15:0] dec_data;
  logic        dec_last;
  logic        dec_ready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  always #3.75 clk = ~clk;

  nopal_out dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .push          (push),
    .push_sbs      (push_sbs),
    .flush         (flush),
    .block_done    (block_done),
    .llr_valid     (llr_valid_clamped),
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

  // block plan: mode, a flush while the block is filled, and a block voided before its first word
  logic [BLOCKS-1:0] block_sbs = 20'b0000_1000_0100_1101_0010;
  logic [BLOCKS-1:0] block_cut = 20'b0101_0101_0010_0000_0000;
  logic [BLOCKS-1:0] block_void = 20'b1000_0010_1000_0000_0000;
  int flush_block = 9;
  int flush_after = 50;

  int errors = 0;
  int blocks_done = 0;

  // sources: a region drain and a decision drain; each sends ROUND_TRIP words from the cycle ready falls
  localparam int LINE = ROUND_TRIP - 1;
  logic [LINE-1:0] llr_ready_line = '0;
  logic [LINE-1:0] dec_ready_line = '0;
  logic llr_active = 1'b0;
  logic dec_active = 1'b0;
  logic clamped = 1'b0;
  int   source_block = 0;
  int   source_word = 0;

  always_ff @(posedge clk) begin
    llr_ready_line <= {llr_ready_line[LINE-2:0], llr_ready};
    dec_ready_line <= {dec_ready_line[LINE-2:0], dec_ready};
  end

  function automatic logic [15:0] pattern(input int block, input int word);
    return 16'h8000 | 16'(block << 8) | 16'(word);
  endfunction

  always_ff @(posedge clk) begin
    llr_valid <= 1'b0;
    dec_valid <= 1'b0;
    llr_last <= 1'b0;
    dec_last <= 1'b0;
    if (llr_active && llr_ready_line[LINE-1] && !clamped && ($urandom_range(0, 3) != 0)) begin
      llr_valid <= 1'b1;
      llr_data <= pattern(source_block, source_word);
      llr_last <= source_word == 127;
      source_word <= source_word + 1;
      if (source_word == 127) begin
        llr_active <= 1'b0;
      end
    end
    if (dec_active && dec_ready_line[LINE-1] && ($urandom_range(0, 3) != 0)) begin
      dec_valid <= 1'b1;
      dec_data <= pattern(source_block, source_word);
      dec_last <= source_word == 127;
      source_word <= source_word + 1;
      if (source_word == 127) begin
        dec_active <= 1'b0;
      end
    end
  end

  // the clamp takes effect in the same cycle as the flush
  assign llr_valid_clamped = llr_valid & ~clamped;

  // sink with long and short stalls
  int stall_mode = 0;
  always_ff @(posedge clk) begin
    case (stall_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= $urandom_range(0, 1) == 1;
      2: m_axis_tready <= $urandom_range(0, 9) == 0;
      default: m_axis_tready <= 1'b0;
    endcase
  end

  // scoreboard
  int  sink_block = 0;
  int  sink_word = 0;
  logic sink_zeros = 1'b0;
  logic [15:0] held_data;
  logic        held_valid = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(m_axis_tvalid && m_axis_tdata == held_data)) begin
        $display("FAIL output changed while stalled");
        errors++;
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      if (m_axis_tvalid && m_axis_tready) begin
        if (sink_block >= BLOCKS) begin
          $display("FAIL word after the last block");
          errors++;
        end else begin
          if (m_axis_tuser !== block_sbs[sink_block]) begin
            $display("FAIL block %0d word %0d tuser %b", sink_block, sink_word, m_axis_tuser);
            errors++;
          end
          if (m_axis_tlast !== (sink_word == 127)) begin
            $display("FAIL block %0d word %0d tlast %b", sink_block, sink_word, m_axis_tlast);
            errors++;
          end
          if (block_cut[sink_block] && (m_axis_tdata == 16'd0 || sink_zeros)) begin
            sink_zeros <= 1'b1;
            if (m_axis_tdata != 16'd0) begin
              $display("FAIL block %0d word %0d not zero after the flush", sink_block, sink_word);
              errors++;
            end
          end else if (block_void[sink_block]) begin
            if (m_axis_tdata != 16'd0) begin
              $display("FAIL voided block %0d word %0d = %h", sink_block, sink_word, m_axis_tdata);
              errors++;
            end
          end else if (m_axis_tdata !== pattern(sink_block, sink_word)) begin
            $display("FAIL block %0d word %0d = %h, expected %h", sink_block, sink_word, m_axis_tdata,
                     pattern(sink_block, sink_word));
            errors++;
          end
          if (sink_word == 127) begin
            sink_word <= 0;
            sink_block <= sink_block + 1;
            sink_zeros <= 1'b0;
          end else begin
            sink_word <= sink_word + 1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      blocks_done++;
    end
  end

  logic [BLOCKS-1:0] pushed = '0;

  task automatic push_block(input int block);
    if (pushed[block]) begin
      return;
    end
    pushed[block] = 1'b1;
    @(negedge clk);
    push = 1'b1;
    push_sbs = block_sbs[block];
    @(negedge clk);
    push = 1'b0;
  endtask

  // drains start in block order, each once the previous block is done, as the sequencer does
  task automatic run_blocks(input int first, input int last);
    for (int block = first; block <= last; block++) begin
      push_block(block);
      if (block + 1 <= last) begin
        push_block(block + 1);
      end
      wait (blocks_done == block);
      @(negedge clk);
      source_block = block;
      source_word = 0;
      if (block_sbs[block]) begin
        dec_active = 1'b1;
      end else if (!clamped) begin
        llr_active = 1'b1;
      end
      if (block == flush_block) begin
        push_block(block + 2);
        wait (source_word == flush_after);
        @(negedge clk);
        @(posedge clk);
        #0.1;
        flush = 1'b1;
        clamped = 1'b1;
        llr_active = 1'b0;
        @(posedge clk);
        #0.1;
        flush = 1'b0;
      end
      wait (blocks_done == block + 1);
    end
  endtask

  // The region is lost while block is filled, and block + 1 is pushed offset cycles after the
  // flush (-1 for the cycle before it). Once block has left, the region is back for the blocks
  // that still take words from it.
  task automatic flush_case(input int block, input int offset);
    clamped = 1'b0;
    push_block(block);
    wait (blocks_done == block);
    @(negedge clk);
    source_block = block;
    source_word = 0;
    llr_active = 1'b1;
    wait (source_word == flush_after);
    @(negedge clk);
    pushed[block + 1] = 1'b1;
    push_sbs = block_sbs[block + 1];
    for (int step = -1; step <= 1; step++) begin
      push = step == offset;
      flush = step == 0;
      if (step == 0) begin
        clamped = 1'b1;
        llr_active = 1'b0;
      end
      @(negedge clk);
    end
    push = 1'b0;
    flush = 1'b0;

    wait (blocks_done == block + 1);
    @(negedge clk);
    clamped = 1'b0;
    source_block = block + 1;
    source_word = 0;
    if (block_sbs[block + 1]) begin
      dec_active = 1'b1;
    end else if (!block_void[block + 1]) begin
      llr_active = 1'b1;
    end
    wait (blocks_done == block + 2);
  endtask

  initial begin
    int corrupt_case;

    // a corrupted plan, to see the bench fail: the second block of one flush case changes its kind
    if ($value$plusargs("corrupt_kind=%d", corrupt_case)) begin
      block_void[13 + 2 * corrupt_case] = !block_void[13 + 2 * corrupt_case];
    end

    #20;
    @(negedge clk);
    rst_n = 1'b1;
    push_block(0);

    stall_mode = 0;
    run_blocks(0, 2);
    stall_mode = 1;
    run_blocks(3, 5);
    stall_mode = 3;
    run_blocks(6, 7);
    stall_mode = 2;
    run_blocks(8, 11);

    // flushes against the push of the next block: in the same cycle (iterative, then
    // symbol-by-symbol), the cycle before it and the cycle after it
    stall_mode = 1;
    flush_case(12, 0);
    flush_case(14, 0);
    flush_case(16, 1);
    flush_case(18, -1);

    repeat (2000) @(posedge clk);
    if (sink_block != BLOCKS) begin
      $display("FAIL %0d blocks left the output, expected %0d", sink_block, BLOCKS);
      errors++;
    end
    if (errors == 0) begin
      $display("tb_out: 1 passed, 0 failed");
    end else begin
      $fatal(1, "tb_out: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  // blocks 6 and 7 are drained into a sink that takes nothing for a while
  initial begin
    wait (stall_mode == 3);
    repeat (700) @(posedge clk);
    stall_mode = 2;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_out: time-out at block %0d, 0 passed, 1 failed", sink_block);
  end

endmodule
