module nopal_fft_track #(
  parameter int GAP = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       arm,
  input  logic [3:0] arm_tag,
  output logic [7:0] position,
  output logic [3:0] tag,
  output logic       pending,
  output logic       next_arm
);

  initial begin
    assert (GAP >= 1 && GAP <= 255);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 8'd0;
      tag <= 4'd0;
      pending <= 1'b0;
    end else if (arm) begin
      position <= 8'd0;
      tag <= arm_tag;
      pending <= 1'b1;
    end else begin
      position <= position + 8'd1;
      if (next_arm) begin
        pending <= 1'b0;
      end
    end
  end

  assign next_arm = pending && position == 8'(GAP - 1);

endmodule
