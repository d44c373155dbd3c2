module nopal_in_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic        word_valid,
  output logic [23:0] word_data,
  output logic        word_last,
  output logic        word_user,
  input  logic        word_ready
);

  logic        skid_valid;
  logic [25:0] skid_word;
  logic [25:0] port_word;
  logic [25:0] kept_word;
  logic        load;
  logic        port_select;
  logic        skid_held;
  logic        skid_open;
  logic        word_held;
  logic        word_open;

  assign load = ~word_valid | word_ready;
  assign port_word = {s_axis_tuser, s_axis_tlast, s_axis_tdata};

  // Each flag is set either by a held term (valid next cycle whatever the port offers) or by an
  // open term and s_axis_tvalid, so the port's valid meets one AND-OR gate before its three flops.
  assign skid_held = ~load & skid_valid;
  assign skid_open = ~load & s_axis_tready;
  assign word_held = load ? skid_valid : word_valid;
  assign word_open = load & s_axis_tready;

  // handshake flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      skid_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      s_axis_tready <= ~(skid_held | (skid_open & s_axis_tvalid));
      skid_valid <= skid_held | (skid_open & s_axis_tvalid);
      word_valid <= word_held | (word_open & s_axis_tvalid);
    end
  end

  // payload
  // Both registers select on flops alone and take the port's word whether it is valid or not, so
  // the port's data meets one mux.
  assign port_select = load & ~skid_valid;
  assign kept_word = load ? skid_word : {word_user, word_last, word_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_word <= '0;
      word_data <= '0;
      word_last <= 1'b0;
      word_user <= 1'b0;
    end else begin
      if (s_axis_tready) begin
        skid_word <= port_word;
      end
      {word_user, word_last, word_data} <= port_select ? port_word : kept_word;
    end
  end

endmodule
