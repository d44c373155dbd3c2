module tb_pulse_table;

  parameter int NUM_COMPONENTS = 1;

  logic               clk = 1'b0;
  logic [7:0]         bin = '0;
  logic signed [15:0] p0;
  logic signed [15:0] p1;
  logic [31:0]        expected [256];
  string              file_name;
  int                 errors = 0;

  nopal_pulse_table #(
    .NUM_COMPONENTS (NUM_COMPONENTS)
  ) dut (
    .clk (clk),
    .bin (bin),
    .p0  (p0),
    .p1  (p1)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", file_name)) begin
      $fatal(1, "tb_pulse_table: no +vectors file");
    end
    foreach (expected[i]) begin
      expected[i] = 32'hxxxx_xxxx;
    end
    $readmemh(file_name, expected);

    // one bin per cycle, each checked one cycle later
    for (int f = 0; f < 257; f++) begin
      @(negedge clk);
      if (f > 0 && {p1, p0} !== expected[f - 1]) begin
        $display("bin %0d: p0 %0d p1 %0d, expected %0d %0d", f - 1, p0, p1,
                 $signed(expected[f - 1][15:0]), $signed(expected[f - 1][31:16]));
        errors++;
      end
      bin = 8'(f);
    end

    if (errors == 0) begin
      $display("tb_pulse_table L=%0d: 1 passed, 0 failed", NUM_COMPONENTS);
    end else begin
      $display("tb_pulse_table L=%0d: 0 passed, 1 failed (%0d bins)", NUM_COMPONENTS, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
