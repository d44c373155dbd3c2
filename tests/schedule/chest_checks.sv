module chest_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       streaming,
  input logic       issue_read,
  input logic       solving,
  input logic       h_write,
  input logic [7:0] h_address,
  input logic       rp_write,
  input logic [7:0] rp_address,
  input logic       chest_en,
  input logic       chest_we,
  input logic [7:0] chest_addr
);

  logic       write;
  logic [7:0] address;
  logic       sweep_read;

  assign write = h_write || rp_write;
  assign address = h_write ? h_address : rp_address;
  assign sweep_read = issue_read && !solving;

  // the port gives the stream and the sweep reads priority and drops a write without a trace,
  // so a write must find the port free in its own cycle
  always @(posedge clk) begin
    string kind;

    kind = h_write ? "H" : "Rp";
    if (rst_n && write) begin
      if (h_write && rp_write) begin
        $error("schedule: chest H and Rp writes in one cycle, to %0d and %0d", h_address, rp_address);
      end else if (streaming) begin
        $error("schedule: chest %s write to %0d meets a channel stream read", kind, address);
      end else if (sweep_read) begin
        $error("schedule: chest %s write to %0d meets a sweep read of %0d", kind, address, chest_addr);
      end else if (!(chest_en && chest_we && chest_addr == address)) begin
        $error("schedule: chest %s write to %0d dropped by the port", kind, address);
      end
    end
  end

endmodule

bind nopal_est chest_checks u_chest_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .streaming  (streaming),
  .issue_read (issue_read),
  .solving    (solving),
  .h_write    (h_write),
  .h_address  (h_address),
  .rp_write   (rp_write),
  .rp_address (rp_address),
  .chest_en   (chest_en),
  .chest_we   (chest_we),
  .chest_addr (chest_addr)
);
