// path of a gate beside the checker's own instance
function automatic string est_gate_path(input string checker_path, input string gate);
  for (int i = checker_path.len() - 1; i >= 0; i--) begin
    if (checker_path[i] == ".") begin
      return {checker_path.substr(0, i), gate};
    end
  end
  return gate;
endfunction

module est_config_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         init_start,
  input logic         sweep_start,
  input logic [127:0] cfg_pilot_bits,
  input logic [15:0]  cfg_delta,
  input logic [15:0]  cfg_sigma2,
  input logic [127:0] init_pilot_bits,
  input logic [15:0]  init_delta,
  input logic [15:0]  sweep_sigma2
);

  string        init_gate;
  string        sweep_gate;
  int unsigned  cycles = 0;
  int unsigned  init_on = 0;
  int unsigned  sweep_on = 0;
  logic [127:0] pilot_taken = '0;
  logic [15:0]  delta_taken = '0;
  logic [15:0]  sigma2_taken = '0;

  initial begin
    init_gate = est_gate_path($sformatf("%m"), "u_init_config_gate");
    sweep_gate = est_gate_path($sformatf("%m"), "u_sweep_config_gate");
  end

  // the words at each start, against the banks a cycle later
  always @(posedge clk) begin
    if (!rst_n) begin
      pilot_taken <= '0;
      delta_taken <= '0;
      sigma2_taken <= '0;
    end else begin
      cycles <= cycles + 1;
      init_on <= init_on + 32'(init_start);
      sweep_on <= sweep_on + 32'(sweep_start);
      if (init_pilot_bits != pilot_taken || init_delta != delta_taken) begin
        $error("gating: %s missed an initialization's words, held %h for %h", init_gate, init_delta, delta_taken);
      end
      if (sweep_sigma2 != sigma2_taken) begin
        $error("gating: %s missed a sweep's SIGMA2, held %h for %h", sweep_gate, sweep_sigma2, sigma2_taken);
      end
      if (init_start) begin
        pilot_taken <= cfg_pilot_bits;
        delta_taken <= cfg_delta;
      end
      if (sweep_start) begin
        sigma2_taken <= cfg_sigma2;
      end
    end
  end

  final begin
    $display("GATE %s flops %0d on %0d of %0d", init_gate, 144, init_on, cycles);
    $display("GATE %s flops %0d on %0d of %0d", sweep_gate, 16, sweep_on, cycles);
  end

endmodule

module est_product_checks #(
  parameter int NUM_COMPONENTS = 1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       running,
  input logic       streaming,
  input logic [5:0] token,
  input logic       product_clock_on
);

  localparam int FLOPS = NUM_COMPONENTS == 1 ? 146 : 4736;

  string       gate;
  int unsigned cycles = 0;
  int unsigned on = 0;
  logic        slots;
  logic        x_load;

  initial begin
    gate = est_gate_path($sformatf("%m"), "u_product_gate");
  end

  // pipeline slots and the load of x, read from the unit's own trackers
  if (NUM_COMPONENTS == 1) begin : g_one
    assign slots = |nopal_est.g_one.due;
    assign x_load = nopal_est.g_one.x_load;
  end else begin : g_two
    assign slots = |nopal_est.g_two.stage || |nopal_est.g_two.due;
    assign x_load = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      on <= on + 32'(product_clock_on);
      if ((running || streaming) && !product_clock_on) begin
        $error("gating: %s closed while a sweep or the channel pass issues reads", gate);
      end
      if (!running && !streaming && (|token || slots) && !product_clock_on) begin
        $error("gating: %s closed with reads or pipeline slots in flight", gate);
      end
      if (x_load && !product_clock_on) begin
        $error("gating: %s closed at a load of x", gate);
      end
    end
  end

  final begin
    $display("GATE %s flops %0d on %0d of %0d", gate, FLOPS, on, cycles);
  end

endmodule

module est_sweep_checks #(
  parameter int NUM_COMPONENTS = 1
) (
  input logic clk,
  input logic rst_n,
  input logic running
);

  localparam int FLOPS = 1030;

  string gate;

  initial begin
    gate = est_gate_path($sformatf("%m"), "g_one.u_sweep_gate");
  end

  // the gate exists with one component only
  if (NUM_COMPONENTS == 1) begin : g_one
    int unsigned cycles = 0;
    int unsigned on = 0;
    logic        slots;
    logic        clock_on;

    assign slots = |nopal_est.g_one.due;
    assign clock_on = nopal_est.g_one.sweep_clock_on;

    // every load condition kept in the bank is a due slot, so the slot check covers them
    always @(posedge clk) begin
      if (rst_n) begin
        cycles <= cycles + 1;
        on <= on + 32'(clock_on);
        if (running && !clock_on) begin
          $error("gating: %s closed while the sweep issues reads", gate);
        end
        if (!running && slots && !clock_on) begin
          $error("gating: %s closed with pair slots in flight", gate);
        end
      end
    end

    final begin
      $display("GATE %s flops %0d on %0d of %0d", gate, FLOPS, on, cycles);
    end
  end

endmodule

bind nopal_est est_config_checks u_config_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .init_start      (init_start),
  .sweep_start     (sweep_start),
  .cfg_pilot_bits  (cfg_pilot_bits),
  .cfg_delta       (cfg_delta),
  .cfg_sigma2      (cfg_sigma2),
  .init_pilot_bits (init_pilot_bits),
  .init_delta      (init_delta),
  .sweep_sigma2    (sweep_sigma2)
);

bind nopal_est est_product_checks #(.NUM_COMPONENTS(NUM_COMPONENTS)) u_product_checks (
  .clk              (clk),
  .rst_n            (rst_n),
  .running          (running),
  .streaming        (streaming),
  .token            (token),
  .product_clock_on (product_clock_on)
);

bind nopal_est est_sweep_checks #(.NUM_COMPONENTS(NUM_COMPONENTS)) u_sweep_checks (
  .clk     (clk),
  .rst_n   (rst_n),
  .running (running)
);
