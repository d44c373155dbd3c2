module nopal_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic        block_ready,
  output logic        block_pilot,
  input  logic        rd_start,
  output logic        rx_valid,
  output logic        rx_first,
  output logic [15:0] rx_re,
  output logic [15:0] rx_im,

  output logic        input_error
);

  import nopal_pkg::*;

  // registered port
  logic        word_valid;
  logic [23:0] word_data;
  logic        word_last;
  logic        word_user;
  logic        word_ready;

  // stream framing
  logic        hunting;
  logic [8:0]  position;
  logic        pilot_mark;
  logic        accept;
  logic        first_sample;
  logic        last_sample;
  logic        frame_error;
  logic        block_good;
  logic        next_hunting;
  logic [8:0]  next_position;
  logic        write_slot;

  // buffer state
  logic [1:0]  full;
  logic [1:0]  pilot;
  logic        write_select;
  logic        read_select;
  logic [1:0]  next_full;
  logic        next_write_select;

  // write stage
  logic        write_enable;
  logic [7:0]  write_address;
  logic [23:0] write_sample;
  logic        write_buffer;
  logic        commit;
  logic        commit_pilot;
  logic        sample_clock_on;
  logic        sample_clk;

  // read stage
  logic        reading;
  logic [7:0]  read_address;
  logic        read_done;
  logic [1:0]  read_valid;
  logic [1:0]  read_first;
  logic [1:0]  read_buffer;

  // memories
  logic [1:0]  sram_en;
  logic [1:0]  sram_we;
  logic [7:0]  sram_addr [2];
  logic [31:0] sram_rdata [2];
  logic [31:0] sample_word;

  // The port enters through a skid buffer, so the framing and write logic below see its words a
  // cycle late and never s_axis_tvalid itself.
  nopal_in_slice u_slice (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_user     (word_user),
    .word_ready    (word_ready)
  );

  assign accept = word_valid & word_ready;
  assign first_sample = word_user | (position == 9'd0);
  assign last_sample = position == 9'(INPUT_SAMPLES - 1);

  // framing rules: tuser starts a pilot block wherever it comes, tlast must close sample 287, and a
  // sample with both is a pilot block that ends at its first sample
  always_comb begin
    next_hunting = hunting;
    next_position = position;
    frame_error = 1'b0;
    block_good = 1'b0;
    if (accept) begin
      if (word_user) begin
        frame_error = word_last || (!hunting && position != 9'd0);
        next_hunting = 1'b0;
        next_position = word_last ? 9'd0 : 9'd1;
      end else if (hunting) begin
        next_hunting = !word_last;
        next_position = 9'd0;
      end else if (word_last) begin
        frame_error = !last_sample;
        block_good = last_sample;
        next_position = 9'd0;
      end else if (last_sample) begin
        frame_error = 1'b1;
        next_hunting = 1'b1;
        next_position = 9'd0;
      end else begin
        next_position = position + 9'd1;
      end
    end
  end

  // samples 32..287 of a block in step
  assign write_slot = accept & ~word_user & ~hunting & (position >= 9'(PREFIX_SAMPLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting <= 1'b1;
      position <= '0;
      pilot_mark <= 1'b0;
      input_error <= 1'b0;
    end else begin
      hunting <= next_hunting;
      position <= next_position;
      if (accept && (word_user || (!hunting && position == 9'd0))) begin
        pilot_mark <= word_user;
      end
      input_error <= frame_error;
    end
  end

  // samples are registered before the memory, so the write lags acceptance by a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      commit <= 1'b0;
      commit_pilot <= 1'b0;
      write_buffer <= 1'b0;
    end else begin
      write_enable <= write_slot;
      write_address <= 8'(position - 9'(PREFIX_SAMPLES));
      commit <= block_good;
      commit_pilot <= pilot_mark;
      write_buffer <= write_select;
    end
  end

  // the sample register opens with a free buffer past the prefix, where ready is high; word_valid
  // is not known a cycle ahead, so the register keeps its write select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_clock_on <= 1'b0;
    end else begin
      sample_clock_on <= !next_hunting && next_position >= 9'(PREFIX_SAMPLES) && !next_full[next_write_select];
    end
  end

  nopal_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_clock_on),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (write_slot) begin
      write_sample <= word_data;
    end
  end

  // buffer flags
  always_comb begin
    next_full = full;
    if (commit) begin
      next_full[write_buffer] = 1'b1;
    end
    if (read_done) begin
      next_full[read_select] = 1'b0;
    end
  end

  assign next_write_select = commit ? ~write_select : write_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      pilot <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      full <= next_full;
      write_select <= next_write_select;
      if (commit) begin
        pilot[write_buffer] <= commit_pilot;
      end
      if (read_done) begin
        read_select <= ~read_select;
      end
    end
  end

  // ready for the next sample unless it would land in a full buffer; prefix samples are always taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= next_hunting || next_position < 9'(PREFIX_SAMPLES) || !next_full[next_write_select];
    end
  end

  // read out to the engine
  assign read_done = reading & (read_address == 8'd255);
  assign block_ready = full[read_select] & ~reading;
  assign block_pilot = pilot[read_select];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_address <= '0;
      read_valid <= '0;
      read_first <= '0;
      read_buffer <= '0;
    end else begin
      if (rd_start) begin
        reading <= 1'b1;
      end else if (read_done) begin
        reading <= 1'b0;
      end
      if (reading) begin
        read_address <= read_address + 8'd1;
      end
      read_valid <= {read_valid[0], reading};
      read_first <= {read_first[0], reading && read_address == 8'd0};
      read_buffer <= {read_buffer[0], read_select};
    end
  end

  assign rx_valid = read_valid[1];
  assign rx_first = read_first[1];
  assign sample_word = sram_rdata[read_buffer[1]];
  assign rx_re = {sample_word[11:0], 4'd0};
  assign rx_im = {sample_word[23:12], 4'd0};

  // the writer and the reader never hold the same buffer
  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    assign sram_en[b] = (write_enable && write_buffer == 1'(b)) || (reading && read_select == 1'(b));
    assign sram_we[b] = write_enable && write_buffer == 1'(b);
    assign sram_addr[b] = sram_we[b] ? write_address : read_address;
  end

  nopal_sram_1p_256x32 u_in0 (
    .clk         (clk),
    .test_enable (scan_en),
    .en          (sram_en[0]),
    .we          (sram_we[0]),
    .addr        (sram_addr[0]),
    .wdata       ({8'd0, write_sample}),
    .rdata       (sram_rdata[0])
  );

  nopal_sram_1p_256x32 u_in1 (
    .clk         (clk),
    .test_enable (scan_en),
    .en          (sram_en[1]),
    .we          (sram_we[1]),
    .addr        (sram_addr[1]),
    .wdata       ({8'd0, write_sample}),
    .rdata       (sram_rdata[1])
  );

  // the checks wait for rst_n low at a clock edge, because rst_n comes from flops
  // that a simulation may start at 1, and these reset only at the first edge
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(rd_start && !block_ready))
        else $error("rd_start without a full buffer");
      assert (!(sram_we[0] && sram_en[0] && reading && read_select == 1'b0))
        else $error("in0 written while it is read");
      assert (!(sram_we[1] && sram_en[1] && reading && read_select == 1'b1))
        else $error("in1 written while it is read");
    end
  end

endmodule
