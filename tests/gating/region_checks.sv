// gate path from the path of the checker next to it
function automatic string region_gate_path(input string scope, input string name);
  for (int i = scope.len() - 1; i >= 0; i--) begin
    if (scope[i] == ".") begin
      return {scope.substr(0, i), name};
    end
  end
  return name;
endfunction

// detector pass data path: step pipeline, front end, branch metrics and ACS
module region_pass_checks #(
  parameter int NUM_COMPONENTS = 1,
  parameter int LAST = 6
) (
  input logic clk,
  input logic rst_n,
  input logic pass_clock_on,
  input logic det_start,
  input logic running,
  input logic stage_valid [1:LAST]
);

  // flops as synthesized, without the bits that synthesis removes as unused: stage_first at the
  // last stage, the two low bits of the lowest digit and the top bit of the top digit in every front end,
  // and bit 0 of the delay line of a two-component front end
  localparam int PART_WIDTH = 9 - NUM_COMPONENTS;
  localparam int FRONT_EXTRA = (NUM_COMPONENTS > 1) ? 2 : 0;
  localparam int FRONT_BASE = 18 + 6 * 18 + 2 * 19 + 2 + 2 * 14 + 2 * PART_WIDTH - 6;
  localparam int FRONT_FLOPS = FRONT_BASE + 2 * 15 * FRONT_EXTRA
                             + ((NUM_COMPONENTS > 1) ? FRONT_BASE + 2 * 16 + 4 * 24 : 0);
  localparam int FLOPS = 2 + 9 * LAST - 1 + FRONT_FLOPS + 12 * 10 + 4 * 12;

  bit reset_seen = 1'b0;
  logic in_flight;
  longint cycles = 0;
  longint on = 0;

  always_comb begin
    in_flight = running;
    for (int i = 1; i <= LAST; i++) begin
      in_flight |= stage_valid[i];
    end
  end

  // checks start once rst_n has been seen low at an edge
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (pass_clock_on) begin
      on <= on + 1;
    end
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      if (det_start && !pass_clock_on) begin
        $error("gating: u_pass_gate closed at det_start, pass2 and half not loaded");
      end
      if (in_flight && !pass_clock_on) begin
        $error("gating: u_pass_gate closed with a step in flight");
      end
    end
  end

  final begin
    $display("GATE %s flops %0d on %0d of %0d", region_gate_path($sformatf("%m"), "u_pass_gate"), FLOPS, on, cycles);
  end

endmodule

// LLR pipeline and the soft-mean tables behind it
module region_llr_checks #(
  parameter int NUM_COMPONENTS = 1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       llr_clock_on,
  input logic       llr_step,
  input logic [6:0] valid_stage,
  input logic       soft_llr_valid,
  input logic       soft_event
);

  // flops as synthesized: five bits of the scaled LLR, part[2] with one component and the top bit
  // of outer with two are removed as unused
  localparam int KEPT = NUM_COMPONENTS;
  localparam int LLR_FLOPS = 8 * 12 + 4 * 12 + 8 * 13 + 4 * 13 + 2 * 13 + 14 + 2 * 19 - 5 + 16;
  localparam int SOFT_FLOPS = 1 + 6 + 3 * 8 + 7 + 1 + 8 * KEPT
                            + ((NUM_COMPONENTS > 1) ? 3 * 8 + 8 * KEPT + 15 + 7 + 2 * 8 + 8 + 3 * (8 + 8 + 7 + 1) : -8);
  localparam int FLOPS = LLR_FLOPS + SOFT_FLOPS;

  bit reset_seen = 1'b0;
  logic [2:0] event_history = '0;
  logic soft_load;
  longint cycles = 0;
  longint on = 0;

  // two components add three stages behind every soft-mean event
  assign soft_load = soft_llr_valid || soft_event || (NUM_COMPONENTS > 1 && (|event_history));

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (llr_clock_on) begin
      on <= on + 1;
    end
    event_history <= {event_history[1:0], soft_event};
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      if ((llr_step || (|valid_stage[5:0])) && !llr_clock_on) begin
        $error("gating: u_llr_gate closed with an LLR in flight");
      end
      if (soft_load && !llr_clock_on) begin
        $error("gating: u_llr_gate closed at a soft-mean load");
      end
    end
  end

  final begin
    $display("GATE %s flops %0d on %0d of %0d", region_gate_path($sformatf("%m"), "u_llr_gate"), FLOPS, on, cycles);
  end

endmodule

// canceller delay line and multipliers
module region_cancel_checks #(
  parameter int NUM_COMPONENTS = 1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       cancel_clock_on,
  input logic       ch_valid,
  input logic [4:0] step_valid
);

  // flops as synthesized: the delay line keeps only the parts of the components in use
  localparam int PRODUCT_WIDTH = (NUM_COMPONENTS > 1) ? 17 : 14;
  localparam int FLOPS = NUM_COMPONENTS * (2 * 28 + 2 * 14 + 14 + 2 * 15 + 29 + 28 + 29 + 2 * PRODUCT_WIDTH);

  bit reset_seen = 1'b0;
  longint cycles = 0;
  longint on = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cancel_clock_on) begin
      on <= on + 1;
    end
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      if (ch_valid && !cancel_clock_on) begin
        $error("gating: u_cancel_gate closed at a channel word");
      end
      if ((|step_valid[3:0]) && !cancel_clock_on) begin
        $error("gating: u_cancel_gate closed before the product pipeline drained");
      end
    end
  end

  final begin
    $display("GATE %s flops %0d on %0d of %0d", region_gate_path($sformatf("%m"), "u_cancel_gate"), FLOPS, on, cycles);
  end

endmodule

bind nopal_det region_pass_checks #(
  .NUM_COMPONENTS (NUM_COMPONENTS),
  .LAST           (LAST)
) u_pass_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .pass_clock_on (pass_clock_on),
  .det_start     (det_start),
  .running       (running),
  .stage_valid   (stage_valid)
);

bind nopal_det region_llr_checks #(
  .NUM_COMPONENTS (NUM_COMPONENTS)
) u_llr_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .llr_clock_on   (llr_clock_on),
  .llr_step       (llr_step),
  .valid_stage    (u_llr_calc.valid_stage),
  .soft_llr_valid (u_soft.llr_valid),
  .soft_event     (u_soft.event_valid)
);

bind nopal_ic region_cancel_checks #(
  .NUM_COMPONENTS (NUM_COMPONENTS)
) u_cancel_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .cancel_clock_on (cancel_clock_on),
  .ch_valid        (ch_valid),
  .step_valid      (step_valid)
);
