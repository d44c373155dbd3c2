module eq_gate_checks #(
  parameter int NUM_COMPONENTS = 1
) (
  input logic        clk,
  input logic        rst_n,
  input logic [7:0]  ptok,
  input logic        weight_clock_on,
  input logic [1:0]  drain_token,
  input logic        decision_clock_on,
  input logic        fifo_push,
  input logic        fifo_pop,
  input logic [2:0]  fifo_count,
  input logic [1:0]  fifo_read,
  input logic [16:0] fifo_data [4]
);

  // interference 56, residual 32, per component the multiplier and its sum stage
  localparam int MULTIPLIER_FLOPS = 82 + 98 + 34;
  localparam int WEIGHT_FLOPS = 56 + 32 + NUM_COMPONENTS * (MULTIPLIER_FLOPS + 34)
                                + (NUM_COMPONENTS - 1) * 32;
  localparam int DECISION_FLOPS = 16 + 4 * 17;

  // the unit this checker is bound into
  function automatic string parent_scope(input string path);
    for (int position = path.len() - 1; position >= 0; position--) begin
      if (path[position] == ".") begin
        return path.substr(0, position - 1);
      end
    end
    return path;
  endfunction

  string unit;

  initial begin
    unit = parent_scope($sformatf("%m"));
  end

  bit     reset_seen = 1'b0;
  longint cycles = 0;
  longint weight_on = 0;
  longint decision_on = 0;

  // decision words waiting for dec_ready
  logic [3:0]  waiting;
  logic [3:0]  popped;
  logic [3:0]  kept = '0;
  logic [16:0] kept_data [4];

  always_comb begin
    waiting = '0;
    for (int offset = 0; offset < 4; offset++) begin
      if (offset < int'(fifo_count)) begin
        waiting[2'(fifo_read + 2'(offset))] = 1'b1;
      end
    end
    popped = fifo_pop ? 4'b0001 << fifo_read : 4'b0000;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    weight_on <= weight_on + longint'(weight_clock_on);
    decision_on <= decision_on + longint'(decision_clock_on);

    if (!rst_n) begin
      reset_seen <= 1'b1;
      kept <= '0;
    end else if (reset_seen) begin
      assert (ptok[6:0] == 7'd0 || weight_clock_on)
        else $error("gating: u_weight_gate closed with a pair in stages 0 to 6 (ptok %b)", ptok);
      assert (!(drain_token[1] || fifo_push) || decision_clock_on)
        else $error("gating: u_decision_gate closed at a returning decision word");
      for (int entry = 0; entry < 4; entry++) begin
        assert (!kept[entry] || fifo_data[entry] == kept_data[entry])
          else $error("gating: u_decision_gate changed decision word %0d while it waited", entry);
      end
      kept <= waiting & ~popped;
      kept_data <= fifo_data;
    end
  end

  final begin
    $display("GATE %s.u_weight_gate flops %0d on %0d of %0d", unit, WEIGHT_FLOPS, weight_on,
             cycles);
    $display("GATE %s.u_decision_gate flops %0d on %0d of %0d", unit, DECISION_FLOPS, decision_on,
             cycles);
  end

endmodule

module out_gate_checks #(
  parameter int FIFO_DEPTH = 8
) (
  input logic                               clk,
  input logic                               rst_n,
  input logic                               take,
  input logic                               pop,
  input logic [$clog2(FIFO_DEPTH)-1:0]      fifo_write,
  input logic [$clog2(FIFO_DEPTH)-1:0]      fifo_read,
  input logic [$clog2(FIFO_DEPTH + 1)-1:0]  fifo_count,
  input logic [17:0]                        fifo [FIFO_DEPTH],
  input logic [FIFO_DEPTH-1:0]              entry_clock_on,
  input logic                               m_axis_tvalid,
  input logic                               m_axis_tready,
  input logic [15:0]                        m_axis_tdata,
  input logic                               m_axis_tlast,
  input logic                               m_axis_tuser
);

  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);

  // the unit this checker is bound into
  function automatic string parent_scope(input string path);
    for (int position = path.len() - 1; position >= 0; position--) begin
      if (path[position] == ".") begin
        return path.substr(0, position - 1);
      end
    end
    return path;
  endfunction

  string unit;

  initial begin
    unit = parent_scope($sformatf("%m"));
  end

  bit     reset_seen = 1'b0;
  longint cycles = 0;
  longint entry_on [FIFO_DEPTH] = '{default: 0};

  // buffer words waiting for the port, and the port word under a stall
  logic [FIFO_DEPTH-1:0] waiting;
  logic [FIFO_DEPTH-1:0] popped;
  logic [FIFO_DEPTH-1:0] kept = '0;
  logic [17:0]           kept_data [FIFO_DEPTH];
  logic                  stalled = 1'b0;
  logic [17:0]           stalled_word;

  always_comb begin
    waiting = '0;
    for (int offset = 0; offset < FIFO_DEPTH; offset++) begin
      if (offset < int'(fifo_count)) begin
        waiting[POINTER_WIDTH'(fifo_read + POINTER_WIDTH'(offset))] = 1'b1;
      end
    end
    popped = '0;
    if (pop) begin
      popped[fifo_read] = 1'b1;
    end
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      entry_on[entry] <= entry_on[entry] + longint'(entry_clock_on[entry]);
    end

    if (!rst_n) begin
      reset_seen <= 1'b1;
      kept <= '0;
      stalled <= 1'b0;
    end else if (reset_seen) begin
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        assert (!(take && fifo_write == POINTER_WIDTH'(entry)) || entry_clock_on[entry])
          else $error("gating: u_entry_gate of entry %0d closed at a take", entry);
        assert (!kept[entry] || fifo[entry] == kept_data[entry])
          else $error("gating: u_entry_gate changed buffer word %0d while it waited", entry);
      end
      assert (!stalled
              || (m_axis_tvalid && {m_axis_tuser, m_axis_tlast, m_axis_tdata} == stalled_word))
        else $error("gating: u_entry_gate buffer output word changed under a stall");
      kept <= waiting & ~popped;
      kept_data <= fifo;
      stalled <= m_axis_tvalid && !m_axis_tready;
      stalled_word <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    end
  end

  final begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      $display("GATE %s.g_entry[%0d].u_entry_gate flops 18 on %0d of %0d", unit, entry,
               entry_on[entry], cycles);
    end
  end

endmodule

bind nopal_eq eq_gate_checks #(.NUM_COMPONENTS(NUM_COMPONENTS)) u_gate_checks (.*);
bind nopal_out out_gate_checks #(.FIFO_DEPTH(FIFO_DEPTH)) u_gate_checks (.*);
