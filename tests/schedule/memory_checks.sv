module memory_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       region_tick,
  input logic       rst_it_n,
  input logic       eng_valid,
  input logic       eng_first,
  input logic [3:0] eng_tag,
  input logic [4:0] complete,
  input logic       rxspec_en,
  input logic       rxspec_we,
  input logic       detin_en,
  input logic       detin_we,
  input logic [7:0] detin_addr,
  input logic       smspec_en,
  input logic       smspec_we,
  input logic [7:0] smspec_addr,
  input logic       det_start,
  input logic       det_pass2,
  input logic       channel_first
);

  import nopal_pkg::*;

  // memories in the order of the sequencer's completion flags
  localparam int MEMORIES = 5;
  localparam int RXSPEC = 0;
  localparam int DETIN0 = 1;
  localparam int DECISIONS = 2;
  localparam int SMSPEC = 3;
  localparam int DETIN1 = 4;
  localparam string NAMES [MEMORIES] = '{"rxspec", "detin half 0", "decisions in rxspec", "smspec", "detin half 1"};
  localparam string KEYS [MEMORIES] = '{"rxspec", "detin_half_0", "decisions", "smspec", "detin_half_1"};
  localparam int WORDS [MEMORIES] = '{256, 128, 128, 128, 128};

  function automatic int memory_of(input logic [3:0] tag);
    case (tag[1:0])
      SOURCE_RX: return RXSPEC;
      SOURCE_SM: return SMSPEC;
      SOURCE_EQ: return tag[TAG_SBS] ? DECISIONS : (tag[TAG_PASS2] ? DETIN1 : DETIN0);
      default: return -1;
    endcase
  endfunction

  // blocks are numbered per memory from the first engine word of their transform
  int         block [MEMORIES];
  int         reader_block [MEMORIES];
  int         unwritten [MEMORIES];
  int         unwritten_before [MEMORIES];
  bit         lost [MEMORIES];
  logic [4:0] complete_seen;
  int         store_memory;
  int         detin_block [256];
  int         smspec_block [128];
  longint     cycle;
  longint     detin_written [256];
  longint     smspec_written [128];
  longint     margin [MEMORIES];

  // the margin is the number of cycles by which a read could come earlier and still find its word
  function automatic void check_read(input string name, input int memory, input int address, input int written,
                                     input longint written_at);
    if (written == reader_block[memory] && cycle - written_at - 1 < margin[memory]) begin
      margin[memory] = cycle - written_at - 1;
      $display("SCHEDULE margin memory=%s cycles=%0d word=%0d", KEYS[memory], margin[memory], address);
    end
    if (written < reader_block[memory]) begin
      $error("schedule: %s word %0d read before it was written in its block (reader on block %0d, word of block %0d)",
             name, address, reader_block[memory], written);
    end else if (written > reader_block[memory]) begin
      $error("schedule: %s word %0d overwritten by block %0d before block %0d read it", name, address, written,
             reader_block[memory]);
    end
  endfunction

  initial begin
    cycle = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      margin[memory] = 1 << 30;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      for (int memory = 0; memory < MEMORIES; memory++) begin
        block[memory] = 0;
        reader_block[memory] = 0;
        unwritten[memory] = 0;
        unwritten_before[memory] = 0;
        lost[memory] = 1'b0;
      end
      for (int address = 0; address < 256; address++) begin
        detin_block[address] = 0;
      end
      for (int address = 0; address < 128; address++) begin
        smspec_block[address] = 0;
      end
      complete_seen = '0;
      store_memory = RXSPEC;
    end else begin
      // A flag rises a cycle after the sequencer takes its memory as complete, and the memory holds a
      // word from the cycle after its write edge, so the count is the one of a cycle earlier.
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if (complete[memory] && !complete_seen[memory] && !lost[memory] && unwritten_before[memory] != 0) begin
          $error("schedule: %s released to its reader with %0d of %0d words unwritten", NAMES[memory],
                 unwritten_before[memory], WORDS[memory]);
        end
        unwritten_before[memory] = unwritten[memory];
      end
      complete_seen = complete;

      // transforms leaving the engine
      if (eng_valid && eng_first && memory_of(eng_tag) >= 0) begin
        int memory;

        memory = memory_of(eng_tag);
        block[memory]++;
        unwritten[memory] = WORDS[memory];
        lost[memory] = 1'b0;
        if (memory == RXSPEC || memory == DECISIONS) begin
          store_memory = memory;
        end
      end

      // rxspec, written behind the equalizer's store register
      if (rxspec_en && rxspec_we && unwritten[store_memory] > 0) begin
        unwritten[store_memory]--;
      end

      // region memories, which lose their words in a region reset
      if (!rst_it_n) begin
        for (int memory = 0; memory < MEMORIES; memory++) begin
          if (memory == DETIN0 || memory == SMSPEC || memory == DETIN1) begin
            lost[memory] = 1'b1;
            reader_block[memory] = block[memory];
          end
        end
        for (int address = 0; address < 256; address++) begin
          detin_block[address] = 0;
        end
        for (int address = 0; address < 128; address++) begin
          smspec_block[address] = 0;
        end
      end else if (region_tick) begin
        if (det_start) begin
          reader_block[det_pass2 ? DETIN1 : DETIN0]++;
        end
        if (channel_first) begin
          reader_block[SMSPEC]++;
        end

        if (detin_en && detin_we) begin
          detin_block[detin_addr] = block[detin_addr[7] ? DETIN1 : DETIN0];
          detin_written[detin_addr] = cycle;
          unwritten[detin_addr[7] ? DETIN1 : DETIN0]--;
        end else if (detin_en) begin
          check_read("detin", detin_addr[7] ? DETIN1 : DETIN0, detin_addr, detin_block[detin_addr],
                     detin_written[detin_addr]);
        end

        if (smspec_en && smspec_we) begin
          smspec_block[smspec_addr[6:0]] = block[SMSPEC];
          smspec_written[smspec_addr[6:0]] = cycle;
          unwritten[SMSPEC]--;
        end else if (smspec_en) begin
          check_read("smspec", SMSPEC, smspec_addr, smspec_block[smspec_addr[6:0]], smspec_written[smspec_addr[6:0]]);
        end
      end
    end
  end

endmodule

// The region clock ticks at a clk edge exactly when the gate's enable was high in the cycle before,
// which is the value gate_enable shows at that edge.
bind nopal_fde memory_checks u_memory_checks (
  .clk           (clk),
  .rst_n         (rst_sync_n),
  .region_tick   (u_seq.gate_enable),
  .rst_it_n      (rst_it_n),
  .eng_valid     (eng_valid),
  .eng_first     (eng_first),
  .eng_tag       (eng_tag),
  .complete      ({u_seq.detin1_done, u_seq.smspec_done, u_seq.decisions_done, u_seq.detin0_done, u_seq.rxspec_done}),
  .rxspec_en     (u_eq.u_rxspec.en),
  .rxspec_we     (u_eq.u_rxspec.we),
  .detin_en      (u_it.u_det.u_detin.en),
  .detin_we      (u_it.u_det.u_detin.we),
  .detin_addr    (u_it.u_det.u_detin.addr),
  .smspec_en     (u_it.u_ic.u_smspec.en),
  .smspec_we     (u_it.u_ic.u_smspec.we),
  .smspec_addr   (u_it.u_ic.u_smspec.addr),
  .det_start     (u_it.det_start_q),
  .det_pass2     (u_it.det_pass2_q),
  .channel_first (u_it.ch_valid_q && u_it.ch_first_q)
);
