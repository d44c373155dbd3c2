module nopal_eq
  import nopal_pkg::*;
#(
  parameter int NUM_COMPONENTS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        eng_valid,
  input  logic        eng_first,
  input  logic [7:0]  eng_index,
  input  logic [15:0] eng_re,
  input  logic [15:0] eng_im,
  input  logic [3:0]  eng_tag,

  input  logic        sweep_start,
  input  logic        sweep_pass2,
  input  logic        sweep_sbs,

  output logic        w_rd_en,
  output logic [7:0]  w_rd_addr,
  input  logic [63:0] w_rd_data,

  input  logic        y_rd_en,
  input  logic [7:0]  y_rd_addr,
  output logic [31:0] y_rd_data,

  input  logic        if_valid,
  input  logic [55:0] if_data,

  output logic        eq_valid,
  output logic        eq_first,
  output logic [15:0] eq_re,
  output logic [15:0] eq_im,
  output logic [1:0]  eq_tag,

  input  logic        drain_start,
  output logic        dec_valid,
  output logic [15:0] dec_data,
  output logic        dec_last,
  input  logic        dec_ready
);

  initial begin
    assert (NUM_COMPONENTS == 1 || NUM_COMPONENTS == 2);
  end

  // interference bus gateway register
  logic        if_valid_q;
  logic [55:0] if_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if_valid_q <= 1'b0;
      if_data_q <= 56'd0;
    end else begin
      if_valid_q <= if_valid;
      if (if_valid) begin
        if_data_q <= if_data;
      end
    end
  end

  // the checks wait for rst_n low at a clock edge, because rst_n comes from flops
  // that a simulation may start at 1, and these reset only at the first edge
  bit reset_seen = 1'b0;

  // the held halves of the interference word last only while words are at least two cycles apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(if_valid && if_valid_q))
        else $error("interference words in consecutive cycles");
    end
  end

  // engine results into rxspec: spectra by engine index (received blocks, and the pilot pattern in
  // init), decisions by symbol
  logic        store_valid;
  logic [7:0]  store_addr;
  logic [31:0] store_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_addr <= 8'd0;
    end else begin
      store_valid <= 1'b0;
      if (eng_valid && (eng_tag[1:0] == SOURCE_RX || eng_tag[1:0] == SOURCE_PILOT)) begin
        store_valid <= 1'b1;
        store_addr <= eng_index;
      end else if (eng_valid && eng_tag[1:0] == SOURCE_EQ && eng_tag[TAG_SBS] && !eng_index[0]) begin
        store_valid <= 1'b1;
        store_addr <= {1'b0, bitrev7(eng_index[7:1])};
      end
    end
  end

  always_ff @(posedge clk) begin
    store_data <= {eng_im, eng_re};
  end

  // sweep control: one pair every two cycles
  logic       sweeping;
  logic       pass2;
  logic       issue_phase;
  logic [6:0] pair_count;
  logic       pair_issue;
  logic       first_pending;

  assign pair_issue = sweeping && (pass2 ? if_valid_q : !issue_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      pass2 <= 1'b0;
      issue_phase <= 1'b0;
      pair_count <= 7'd0;
      eq_tag <= 2'd0;
    end else begin
      if (sweep_start) begin
        sweeping <= 1'b1;
        pass2 <= sweep_pass2;
        issue_phase <= 1'b0;
        pair_count <= 7'd0;
        eq_tag <= {sweep_sbs, sweep_pass2};
      end else if (sweeping) begin
        issue_phase <= !issue_phase;
        if (pair_issue) begin
          pair_count <= pair_count + 7'd1;
          if (pair_count == 7'd127) begin
            sweeping <= 1'b0;
          end
        end
      end
    end
  end

  // ptok[n] marks a pair issued n + 1 cycles ago
  logic [7:0] ptok;
  logic [6:0] pair_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptok <= 8'd0;
      pair_index <= 7'd0;
      first_pending <= 1'b0;
    end else begin
      ptok <= {ptok[6:0], pair_issue};
      if (pair_issue) begin
        pair_index <= bitrev7(pair_count);
      end
      if (sweep_start) begin
        first_pending <= 1'b1;
      end else if (ptok[6]) begin
        first_pending <= 1'b0;
      end
    end
  end

  // weight product clock
  // The enable is the OR of ptok[6:0] taken a cycle ahead, so every stage that holds a pair
  // is clocked.
  logic weight_clock_on;
  logic weight_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_clock_on <= 1'b0;
    end else begin
      weight_clock_on <= pair_issue || ptok[5:0] != 6'd0;
    end
  end

  nopal_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_clock_on),
    .test_enable (scan_en),
    .gclk        (weight_clk)
  );

  // symbol-by-symbol drain reads
  logic       drain_read;
  logic [7:0] drain_count;

  // rxspec port
  logic        rx_en;
  logic        rx_we;
  logic [7:0]  rx_addr;
  logic [31:0] rx_rdata;

  always_comb begin
    rx_en = 1'b0;
    rx_we = 1'b0;
    rx_addr = y_rd_addr;
    if (store_valid) begin
      rx_en = 1'b1;
      rx_we = 1'b1;
      rx_addr = store_addr;
    end else if (y_rd_en) begin
      rx_en = 1'b1;
    end else if (pair_issue) begin
      rx_en = 1'b1;
      rx_addr = {bitrev7(pair_count), 1'b0};
    end else if (ptok[0]) begin
      rx_en = 1'b1;
      rx_addr = {pair_index, 1'b1};
    end else if (drain_read) begin
      rx_en = 1'b1;
      rx_addr = {1'b0, drain_count[6:0]};
    end
  end

  nopal_sram_1p_256x32 u_rxspec (
    .clk         (clk),
    .test_enable (scan_en),
    .en          (rx_en),
    .we          (rx_we),
    .addr        (rx_addr),
    .wdata       (store_data),
    .rdata       (rx_rdata)
  );

  assign y_rd_data = rx_rdata;

  // weights reads one cycle behind rxspec
  assign w_rd_en = ptok[0] || ptok[1];
  assign w_rd_addr = {pair_index, ptok[1]};

  // residual Y - I, then W R
  logic [27:0]        upper_interference;
  logic [27:0]        interference;
  logic signed [16:0] residual_re;
  logic signed [16:0] residual_im;
  logic signed [15:0] r_re;
  logic signed [15:0] r_im;

  assign residual_re = $signed(rx_rdata[15:0]) - $signed(interference[13:0]);
  assign residual_im = $signed(rx_rdata[31:16]) - $signed(interference[27:14]);

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // interference words arrive at least two cycles apart, as the pair reads need, so the
  // gateway register still holds the pair's word in the cycle after its issue. I(f') is
  // taken from it then and I(f'+128) one cycle later.
  always_ff @(posedge weight_clk) begin
    upper_interference <= if_data_q[55:28];
    if (!pass2) begin
      interference <= 28'd0;
    end else if (ptok[0]) begin
      interference <= if_data_q[27:0];
    end else begin
      interference <= upper_interference;
    end
    r_re <= saturate16(18'(residual_re));
    r_im <= saturate16(18'(residual_im));
  end

  logic signed [16:0] product_re;
  logic signed [16:0] product_im;
  logic signed [16:0] first_re;
  logic signed [16:0] first_im;

  nopal_cmul #(
    .A_WIDTH     (16),
    .B_WIDTH     (16),
    .OUT_WIDTH   (17),
    .SHIFT       (10),
    .A_SUM_AHEAD (1'b1)
  ) u_weight_mul (
    .clk  (weight_clk),
    .a_re (r_re),
    .a_im (r_im),
    .b_re (w_rd_data[15:0]),
    .b_im (w_rd_data[31:16]),
    .p_re (product_re),
    .p_im (product_im)
  );

  always_ff @(posedge weight_clk) begin
    first_re <= product_re;
    first_im <= product_im;
  end

  // A1(f') from W1, held one cycle behind A0(f')
  logic signed [15:0] second_re;
  logic signed [15:0] second_im;

  if (NUM_COMPONENTS == 2) begin : g_two
    logic signed [16:0] product1_re;
    logic signed [16:0] product1_im;
    logic signed [16:0] first1_re;
    logic signed [16:0] first1_im;

    nopal_cmul #(
      .A_WIDTH     (16),
      .B_WIDTH     (16),
      .OUT_WIDTH   (17),
      .SHIFT       (10),
      .A_SUM_AHEAD (1'b1)
    ) u_weight_mul1 (
      .clk  (weight_clk),
      .a_re (r_re),
      .a_im (r_im),
      .b_re (w_rd_data[47:32]),
      .b_im (w_rd_data[63:48]),
      .p_re (product1_re),
      .p_im (product1_im)
    );

    always_ff @(posedge weight_clk) begin
      first1_re <= product1_re;
      first1_im <= product1_im;
      second_re <= saturate16(18'(first1_re) + 18'(product1_re));
      second_im <= saturate16(18'(first1_im) + 18'(product1_im));
    end
  end else begin : g_one
    assign second_re = 16'sd0;
    assign second_im = 16'sd0;
  end

  // engine input: A0(f') then A1(f')
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_first <= 1'b0;
      eq_re <= 16'd0;
      eq_im <= 16'd0;
    end else begin
      eq_valid <= ptok[6] || ptok[7];
      eq_first <= ptok[6] && first_pending;
      if (ptok[6]) begin
        eq_re <= saturate16(18'(first_re) + 18'(product_re));
        eq_im <= saturate16(18'(first_im) + 18'(product_im));
      end else if (ptok[7]) begin
        eq_re <= second_re;
        eq_im <= second_im;
      end else begin
        eq_re <= 16'd0;
        eq_im <= 16'd0;
      end
    end
  end

  // decisions: word m and word m + 1 give the LLR of bit m
  logic       draining;
  logic [1:0] drain_token;
  logic [7:0] drain_return;
  logic [2:0] fifo_count;
  logic [2:0] in_flight;
  logic [15:0] previous_part;
  logic [15:0] current_part;
  logic        fifo_push;
  logic        fifo_pop;
  logic [16:0] fifo_data [4];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic signed [16:0] decision_sum;
  logic signed [15:0] decision;
  logic [15:0] dec_next;

  assign in_flight = 3'(drain_token[0]) + 3'(drain_token[1]);
  assign drain_read = draining && !store_valid && !y_rd_en && !pair_issue && !ptok[0]
                      && (drain_count == 8'd0 || fifo_count + in_flight < 3'd4);
  assign fifo_push = drain_token[1] && drain_return != 8'd0;
  assign fifo_pop = fifo_count != 3'd0 && dec_ready;
  assign current_part = drain_return[0] ? rx_rdata[15:0] : rx_rdata[31:16];
  assign decision_sum = 17'($signed(previous_part)) + 17'($signed(current_part));
  assign decision = saturate16(18'(decision_sum));

  // 0x8000 leaves as 0x8001, because the decoder's 15-bit magnitude has no -32768. Bit 0 is set
  // after the hold, at the register stage where release 1.3 set it in metal.
  assign dec_next = fifo_pop ? fifo_data[fifo_read][15:0] : dec_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_count <= 8'd0;
      drain_token <= 2'd0;
      drain_return <= 8'd0;
      fifo_count <= 3'd0;
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      dec_valid <= 1'b0;
      dec_data <= 16'd0;
      dec_last <= 1'b0;
    end else begin
      drain_token <= {drain_token[0], drain_read};
      if (drain_start) begin
        draining <= 1'b1;
        drain_count <= 8'd0;
        drain_return <= 8'd0;
      end else begin
        if (drain_read) begin
          drain_count <= drain_count + 8'd1;
          if (drain_count == 8'd128) begin
            draining <= 1'b0;
          end
        end
        if (drain_token[1]) begin
          drain_return <= drain_return + 8'd1;
        end
      end
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      dec_valid <= fifo_pop;
      dec_data <= {dec_next[15:1], dec_next[0] | (dec_next == 16'h8000)};
      if (fifo_pop) begin
        dec_last <= fifo_data[fifo_read][16];
      end
    end
  end

  // decision clock
  // The enable copies drain_token[1]. The loads keep their conditions, because a push also needs
  // drain_return.
  logic decision_clock_on;
  logic decision_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_clock_on <= 1'b0;
    end else begin
      decision_clock_on <= drain_token[0];
    end
  end

  nopal_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_clock_on),
    .test_enable (scan_en),
    .gclk        (decision_clk)
  );

  // LLR of bit m = drain_return - 1: real parts for even m, imaginary for odd
  always_ff @(posedge decision_clk) begin
    // the next bit needs one part of this word only
    if (drain_token[1]) begin
      previous_part <= drain_return[0] ? rx_rdata[31:16] : rx_rdata[15:0];
    end
    if (fifo_push) begin
      fifo_data[fifo_write] <= {drain_return == 8'd128, decision};
    end
  end

endmodule
