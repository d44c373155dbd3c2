module nopal_det_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        half,
  input  logic        ready,
  input  logic        port_taken,
  output logic        read_en,
  output logic [7:0]  read_addr,
  input  logic [15:0] read_data,
  output logic        llr_valid,
  output logic [15:0] llr_data,
  output logic        llr_last
);

  logic       active;
  logic       active_half;
  logic [6:0] symbol;

  // detector writes take the port first
  assign read_en = (start || active) && ready && !port_taken;
  assign read_addr = {start ? half : active_half, symbol};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_half <= 1'b0;
      symbol <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        active_half <= half;
      end
      if (read_en) begin
        symbol <= symbol + 7'd1;
        if (symbol == 7'd127) begin
          active <= 1'b0;
        end
      end
    end
  end

  // read latency of the wrapper
  logic [1:0] pending;
  logic [1:0] pending_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_last <= '0;
    end else begin
      pending <= {pending[0], read_en};
      pending_last <= {pending_last[0], read_en && symbol == 7'd127};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_data <= '0;
      llr_last <= 1'b0;
    end else begin
      llr_valid <= pending[1];
      llr_last <= pending_last[1];
      if (pending[1]) begin
        llr_data <= read_data;
      end
    end
  end

endmodule
