module input_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        word_valid,
  input logic        word_ready,
  input logic        write_slot,
  input logic        sample_clock_on,
  input logic [23:0] write_sample
);

  string  sample_gate;
  longint cycles;
  longint sample_on;

  // rst_n comes from flops that may start at 1, so the checks wait for it low at an edge
  bit          reset_seen;
  bit          running;
  logic [23:0] sample_before;
  logic        slot_before;
  logic        stalled_before;

  initial begin
    sample_gate = $sformatf("%m");
    for (int i = sample_gate.len() - 1; i > 0; i--) begin
      if (sample_gate.getc(i) == ".") begin
        sample_gate = {sample_gate.substr(0, i - 1), ".u_sample_gate"};
        break;
      end
    end
    cycles = 0;
    sample_on = 0;
    reset_seen = 0;
    running = 0;
  end

  // the window covers every accepted payload sample, and the register keeps its write select
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1;
      running = 0;
    end else if (reset_seen) begin
      cycles++;
      sample_on += longint'(sample_clock_on);
      if (write_slot && !sample_clock_on) begin
        $error("gating: %s closed at an accepted sample", sample_gate);
      end
      if (running && !slot_before && write_sample != sample_before) begin
        $error("gating: %s write_sample changed without an accepted sample%s", sample_gate,
               stalled_before ? ", its word stalled" : "");
      end
      running = 1;
    end
    sample_before = write_sample;
    slot_before = write_slot;
    stalled_before = word_valid & ~word_ready;
  end

  final begin
    $display("GATE %s flops %0d on %0d of %0d", sample_gate, $bits(write_sample), sample_on, cycles);
  end

endmodule

bind nopal_in input_checks u_input_checks (.*);
