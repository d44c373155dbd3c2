module nopal_out_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [17:0] word,
  output logic        word_ready,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

  logic        skid_valid;
  logic [17:0] skid_word;
  logic        load;
  logic        fill;
  logic [17:0] next_word;

  // the upstream ready comes from the skid flag alone, so m_axis_tready stops at this slice
  assign word_ready = ~skid_valid;
  assign load = ~m_axis_tvalid | m_axis_tready;
  assign fill = skid_valid | word_valid;

  // With the skid entry empty, skid_word is a copy of the port word. The port register then loads
  // on load alone and takes that copy when no word is offered, so m_axis_tready drives one enable
  // and the data still moves only with a word.
  assign next_word = (skid_valid || !word_valid) ? skid_word : word;

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else begin
      if (load) begin
        m_axis_tvalid <= fill;
        m_axis_tdata <= next_word[15:0];
        m_axis_tlast <= next_word[16];
        m_axis_tuser <= next_word[17];
      end
    end
  end

  // skid entry
  // Every word taken from the buffer is copied here and kept only if the port stalls, which keeps
  // this enable clear of m_axis_tready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_word <= '0;
    end else begin
      skid_valid <= ~load & fill;
      if (word_valid && word_ready) begin
        skid_word <= word;
      end
    end
  end

endmodule
