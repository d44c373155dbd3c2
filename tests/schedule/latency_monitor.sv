module latency_monitor (
  input logic clk,
  input logic rst_n,
  input logic s_axis_tvalid,
  input logic s_axis_tready,
  input logic s_axis_tlast,
  input logic s_axis_tuser,
  input logic m_axis_tvalid,
  input logic m_axis_tready,
  input logic m_axis_tlast
);

  // data block's last sample to its first and last decoder word
  // Pilot blocks send nothing, so only the ends of data blocks are queued.
  longint unsigned cycle = 0;
  longint unsigned ends [$];
  longint unsigned block_end = 0;
  bit              starting = 1'b1;
  bit              pilot = 1'b0;
  bit              first_word = 1'b1;
  int              blocks = 0;
  longint unsigned first_low = '1;
  longint unsigned first_high = 0;
  longint unsigned last_low = '1;
  longint unsigned last_high = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      ends.delete();
      starting <= 1'b1;
      first_word <= 1'b1;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (starting) begin
          pilot <= s_axis_tuser;
        end
        starting <= s_axis_tlast;
        if (s_axis_tlast && !(starting ? s_axis_tuser : pilot)) begin
          ends.push_back(cycle);
        end
      end
      if (m_axis_tvalid && m_axis_tready && ends.size() > 0) begin
        if (first_word) begin
          block_end = ends[0];
          first_low = cycle - block_end < first_low ? cycle - block_end : first_low;
          first_high = cycle - block_end > first_high ? cycle - block_end : first_high;
        end
        first_word <= m_axis_tlast;
        if (m_axis_tlast) begin
          block_end = ends.pop_front();
          last_low = cycle - block_end < last_low ? cycle - block_end : last_low;
          last_high = cycle - block_end > last_high ? cycle - block_end : last_high;
          blocks++;
          // the figures so far, so that the last block's lines hold the run's
          $display("FIGURE port_latency_blocks %0d", blocks);
          $display("FIGURE port_latency_first_low %0d", first_low);
          $display("FIGURE port_latency_first_high %0d", first_high);
          $display("FIGURE port_latency_last_low %0d", last_low);
          $display("FIGURE port_latency_last_high %0d", last_high);
        end
      end
    end
  end

endmodule

bind nopal_fde latency_monitor u_latency_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .s_axis_tlast  (s_axis_tlast),
  .s_axis_tuser  (s_axis_tuser),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready),
  .m_axis_tlast  (m_axis_tlast)
);
