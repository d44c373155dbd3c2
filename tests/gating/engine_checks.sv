// Engine bank windows against a count of its own: every transform is followed from its first input
// word, and each bank's enable must be high at every edge where a word of a transform in flight
// passes through the bank, and low away from those edges. The edges are counted from the first
// input word.
module engine_checks (
  input logic clk,
  input logic rst_n,
  input logic in_first,
  input logic line1_write,
  input logic line1_clock_on,
  input logic line2_write_on,
  input logic line2_read_on,
  input logic multiply1_clock_on,
  input logic line3_clock_on,
  input logic line4_clock_on,
  input logic multiply2_clock_on,
  input logic line5_clock_on,
  input logic line6_clock_on,
  input logic multiply3_clock_on,
  input logic line7_clock_on,
  input logic line8_clock_on,
  input logic output_clock_on,
  input logic out_valid,
  input logic to_region,
  input logic [7:0] out_index,
  input logic eo_valid
);

  localparam int ENABLES = 14;
  localparam string NAMES [ENABLES] = '{"line1 write", "line1", "line2 write", "line2 read", "multiply1", "line3",
                                        "line4", "multiply2", "line5", "line6", "multiply3", "line7", "line8",
                                        "output"};
  localparam string GATES [ENABLES] = '{"", "u_line1_gate", "", "", "u_multiply1_gate", "u_line3_gate",
                                        "u_line4_gate", "u_multiply2_gate", "u_line5_gate", "u_line6_gate",
                                        "u_multiply3_gate", "u_line7_gate", "u_line8_gate", "u_output_gate"};
  localparam int FLOPS [ENABLES] = '{0, 32, 0, 0, 221, 1024, 512, 219, 256, 128, 217, 96, 32, 116};
  localparam int FIRST [ENABLES] = '{0, 126, 129, 191, 192, 196, 228, 243, 247, 255, 258, 262, 265, 266};
  localparam int LAST [ENABLES] = '{255, 383, 384, 446, 450, 482, 498, 501, 509, 513, 516, 519, 520, 522};
  localparam int SLOTS = 4;
  // an enable may open and close this many edges around its busy edges
  localparam int MARGIN = 4;

  logic [ENABLES-1:0] enable;

  assign enable = {output_clock_on, line8_clock_on, line7_clock_on, multiply3_clock_on, line6_clock_on,
                   line5_clock_on, multiply2_clock_on, line4_clock_on, line3_clock_on, multiply1_clock_on,
                   line2_read_on, line2_write_on, line1_clock_on, line1_write};

  // ages of the transforms in flight, -1 for a free slot
  int     age [SLOTS];
  int     next_slot;
  longint cycles;
  longint on_cycles [ENABLES];

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      age[slot] = -1;
    end
    next_slot = 0;
    cycles = 0;
    for (int index = 0; index < ENABLES; index++) begin
      on_cycles[index] = 0;
    end
  end

  // eo_valid beside the gated output bank must see its clearing edge: it is high only in the cycle
  // after an odd output word to the region
  logic eo_expected;

  always @(posedge clk) begin
    if (rst_n && eo_valid && !eo_expected) begin
      $error("gating: engine eo_valid held without an output word to the region");
    end
    eo_expected <= rst_n && out_valid && out_index[0] && to_region;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        age[slot] = -1;
      end
    end else begin
      if (in_first) begin
        age[next_slot] = 0;
        next_slot = (next_slot + 1) % SLOTS;
      end
      for (int index = 0; index < ENABLES; index++) begin
        bit near;

        near = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (age[slot] >= FIRST[index] && age[slot] <= LAST[index] && !enable[index]) begin
            $error("gating: engine %s closed at edge %0d of a transform", NAMES[index], age[slot]);
          end
          near |= age[slot] >= FIRST[index] - MARGIN && age[slot] <= LAST[index] + MARGIN;
        end
        if (enable[index] && !near) begin
          $error("gating: engine %s open outside its window", NAMES[index]);
        end
      end
      cycles++;
      for (int index = 0; index < ENABLES; index++) begin
        on_cycles[index] += longint'(enable[index]);
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (age[slot] >= 0) begin
          age[slot] = age[slot] >= 600 ? -1 : age[slot] + 1;
        end
      end
    end
  end

  final begin
    string scope;

    scope = $sformatf("%m");
    for (int index = 0; index + 15 <= scope.len(); index++) begin
      if (scope.substr(index, index + 14) == "u_engine_checks") begin
        scope = scope.substr(0, index - 1);
        break;
      end
    end
    for (int index = 0; index < ENABLES; index++) begin
      if (GATES[index] != "") begin
        $display("GATE %s%s flops %0d on %0d of %0d", scope, GATES[index], FLOPS[index], on_cycles[index], cycles);
      end else begin
        $display("ENABLE %s on %0d of %0d", NAMES[index], on_cycles[index], cycles);
      end
    end
  end

endmodule

bind nopal_fft engine_checks u_engine_checks (
  .clk                (clk),
  .rst_n              (rst_n),
  .in_first           (in_first),
  .line1_write        (line1_write),
  .line1_clock_on     (line1_clock_on),
  .line2_write_on     (line2_write_on),
  .line2_read_on      (line2_read_on),
  .multiply1_clock_on (multiply1_clock_on),
  .line3_clock_on     (line3_clock_on),
  .line4_clock_on     (line4_clock_on),
  .multiply2_clock_on (multiply2_clock_on),
  .line5_clock_on     (line5_clock_on),
  .line6_clock_on     (line6_clock_on),
  .multiply3_clock_on (multiply3_clock_on),
  .line7_clock_on     (line7_clock_on),
  .line8_clock_on     (line8_clock_on),
  .output_clock_on    (output_clock_on),
  .out_valid          (out_valid),
  .to_region          (to_region),
  .out_index          (out_index),
  .eo_valid           (eo_valid)
);
