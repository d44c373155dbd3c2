module nopal_out #(
  parameter int FIFO_DEPTH = 8,
  parameter int ROUND_TRIP = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic        push_sbs,
  input  logic        flush,
  output logic        block_done,

  input  logic        llr_valid,
  input  logic [15:0] llr_data,
  input  logic        llr_last,
  output logic        llr_ready,

  input  logic        dec_valid,
  input  logic [15:0] dec_data,
  input  logic        dec_last,
  output logic        dec_ready,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);

  // block queue, in output order
  logic [3:0] queue_sbs;
  logic [3:0] queue_void;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       head_valid;
  logic       head_sbs;
  logic       head_void;

  // filling
  logic [6:0]  fill_count;
  logic        take;
  logic [15:0] take_data;
  logic        block_end;

  // word buffer: data, last, user
  logic [17:0]              fifo [FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] fifo_write;
  logic [POINTER_WIDTH-1:0] fifo_read;
  logic [COUNT_WIDTH-1:0]   fifo_count;
  logic [COUNT_WIDTH-1:0]   count_hold;
  logic [COUNT_WIDTH-1:0]   count_pop;
  logic                     fifo_nonempty;
  logic                     slice_ready;
  logic                     pop;

  assign head_valid = queue_count != 3'd0;
  assign head_sbs = queue_sbs[queue_read];
  assign head_void = queue_void[queue_read];

  always_comb begin
    take = 1'b0;
    take_data = '0;
    if (head_valid) begin
      if (head_sbs) begin
        take = dec_valid;
        take_data = dec_data;
      end else if (head_void) begin
        take = fifo_count < COUNT_WIDTH'(FIFO_DEPTH);
      end else begin
        take = llr_valid;
        take_data = llr_data;
      end
    end
  end

  assign block_end = take & (fill_count == 7'd127);

  // a flush voids every iterative block queued, the one being filled and one pushed in the same cycle
  // included
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_sbs <= '0;
      queue_void <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (flush) begin
        queue_void <= queue_void | ~queue_sbs;
      end
      if (push) begin
        queue_sbs[queue_write] <= push_sbs;
        queue_void[queue_write] <= flush & ~push_sbs;
        queue_write <= queue_write + 2'd1;
      end
      if (block_end) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(block_end);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      block_done <= 1'b0;
    end else begin
      if (take) begin
        fill_count <= fill_count + 7'd1;
      end
      block_done <= block_end;
    end
  end

  // buffer, one clock per entry
  // An entry's clock runs while the write pointer rests on it, and entry_clock_on is a one-hot
  // copy of that pointer, so it also selects the entry. The entry still loads on take only,
  // because take follows the same-cycle valid of the drains.
  logic [POINTER_WIDTH-1:0] write_next;
  logic [FIFO_DEPTH-1:0]    entry_clock_on;

  assign write_next = take ? fifo_write + POINTER_WIDTH'(1) : fifo_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_clock_on <= '0;
    end else begin
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        entry_clock_on[entry] <= write_next == POINTER_WIDTH'(entry);
      end
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [17:0] word;

    nopal_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_clock_on[entry]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take && entry_clock_on[entry]) begin
        word <= {head_sbs, block_end, take_data};
      end
    end

    assign fifo[entry] = word;
  end

  assign fifo_nonempty = fifo_count != '0;
  assign count_hold = fifo_count + COUNT_WIDTH'(take);
  assign count_pop = count_hold - COUNT_WIDTH'(1);

  // the buffer pops into the port slice, whose ready is a flop, so m_axis_tready ends there
  assign pop = slice_ready & fifo_nonempty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write <= write_next;
      if (pop) begin
        fifo_read <= fifo_read + POINTER_WIDTH'(1);
      end
      fifo_count <= pop ? count_pop : count_hold;
    end
  end

  nopal_out_slice u_slice (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_valid    (fifo_nonempty),
    .word          (fifo[fifo_read]),
    .word_ready    (slice_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // credit for the words still on their way once ready falls
  // The count covers the buffer alone and ignores this cycle's pop, so the two words held in the
  // slice take no credit and the bound on the buffer is the same as without it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_ready <= 1'b0;
      dec_ready <= 1'b0;
    end else begin
      llr_ready <= count_hold <= COUNT_WIDTH'(FIFO_DEPTH - ROUND_TRIP - 1);
      dec_ready <= count_hold <= COUNT_WIDTH'(FIFO_DEPTH - ROUND_TRIP - 1);
    end
  end

  // the checks wait for rst_n low at a clock edge, because rst_n comes from flops
  // that a simulation may start at 1, and these reset only at the first edge
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(llr_valid && !(head_valid && !head_sbs && !head_void)))
        else $error("llr word without an iterative block at the head");
      assert (!(dec_valid && !(head_valid && head_sbs)))
        else $error("decision without a symbol-by-symbol block at the head");
      assert (!(take && fifo_count == COUNT_WIDTH'(FIFO_DEPTH)))
        else $error("output buffer overflow");
      assert (!(push && queue_count == 3'd4 && !block_end))
        else $error("block queue overflow");
      assert (!(take && !head_sbs && !head_void && (llr_last != (fill_count == 7'd127))))
        else $error("llr last mark out of place");
      assert (!(take && head_sbs && (dec_last != (fill_count == 7'd127))))
        else $error("decision last mark out of place");
    end
  end

endmodule
