`timescale 1ns/1ps

module slice_bench #(
  parameter int    WIDTH = 18,
  parameter string NAME = "slice",
  parameter int    CYCLES = 200000,
  parameter bit    UP_READY_IN_RESET = 1'b0,
  parameter bit    HOLD_WHEN_IDLE = 1'b0
) (
  output logic             clk,
  output logic             rst_n,

  output logic             up_valid,
  output logic [WIDTH-1:0] up_word,
  input  logic             up_ready,

  input  logic             down_valid,
  input  logic [WIDTH-1:0] down_word,
  output logic             down_ready
);

  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int NEVER = 2;

  int     passed = 0;
  int     failed = 0;
  longint cycle = 0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s cycle %0d: %s", NAME, cycle, what);
      end
    end
  endtask

  // an odd multiplier maps each sequence number to its own word
  function automatic logic [WIDTH-1:0] pattern(input int number);
    return WIDTH'(number * 32'h9e37_79b1);
  endfunction

  // stimulus state
  int source_mode = ALWAYS;
  int source_percent = 50;
  int sink_mode = ALWAYS;
  int sink_percent = 50;
  int streaming = 0;
  int stalled_full = 0;
  int offered = 0;
  int resets = 0;
  int long_stalls = 0;

  // scoreboard state, written at the rising edge
  logic [WIDTH-1:0] expected [$];
  bit               holding = 1'b0;
  bit               stalled = 1'b0;
  logic [WIDTH-1:0] stalled_word;
  logic [WIDTH-1:0] last_word;
  int               accepted = 0;
  int               received = 0;
  int               dropped = 0;
  int               most_held = 0;

  // the values driven at the falling edge hold through the rising one
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      check(!down_valid, "down_valid high in reset");
      if (!UP_READY_IN_RESET) begin
        check(!up_ready, "up_ready high in reset");
      end
      dropped += expected.size();
      expected.delete();
      holding = 1'b0;
      stalled = 1'b0;
    end else begin
      if (stalled) begin
        check(down_valid, "down_valid fell without a transfer");
        check(down_word == stalled_word,
              $sformatf("word %h changed to %h under a stall", stalled_word, down_word));
      end
      if (HOLD_WHEN_IDLE && down_word != last_word) begin
        check(down_valid, $sformatf("word %h changed to %h with no word out", last_word, down_word));
      end

      // a word cannot pass in the cycle it is taken, so the output is checked first
      if (down_valid && down_ready) begin
        if (expected.size() == 0) begin
          check(1'b0, $sformatf("word %h out with none taken", down_word));
        end else begin
          check(down_word == expected[0],
                $sformatf("word %h out where %h was due", down_word, expected[0]));
          void'(expected.pop_front());
        end
        received++;
      end
      if (up_valid && up_ready) begin
        expected.push_back(up_word);
        accepted++;
      end

      check(expected.size() <= 2, $sformatf("%0d words held", expected.size()));
      if (expected.size() > most_held) begin
        most_held = expected.size();
      end
      if (streaming > 3) begin
        check(up_valid && up_ready && down_valid && down_ready, "a bubble while streaming");
      end
      if (stalled_full > 3) begin
        check(expected.size() == 2 && !up_ready, "the slice did not fill up under a stall");
      end

      holding = up_valid && !up_ready;
      stalled = down_valid && !down_ready;
      stalled_word = down_word;
    end
    last_word = down_word;
  end

  function automatic bit draw(input int mode, input int percent);
    case (mode)
      ALWAYS: return 1'b1;
      RANDOM: return $urandom_range(99) < percent;
      default: return 1'b0;
    endcase
  endfunction

  // one cycle of stimulus, then a probe that the slice outputs do not follow its inputs
  task automatic drive();
    logic             ready_before;
    logic             valid_before;
    logic [WIDTH-1:0] word_before;

    @(negedge clk);
    if (!holding) begin
      up_valid = draw(source_mode, source_percent);
      if (up_valid) begin
        up_word = pattern(offered);
        offered++;
      end else begin
        up_word = WIDTH'({$urandom, $urandom});
      end
    end
    down_ready = draw(sink_mode, sink_percent);
    streaming = (source_mode == ALWAYS && sink_mode == ALWAYS) ? streaming + 1 : 0;
    stalled_full = (source_mode == ALWAYS && sink_mode == NEVER) ? stalled_full + 1 : 0;

    #1;
    ready_before = up_ready;
    valid_before = down_valid;
    word_before = down_word;
    up_valid = ~up_valid;
    up_word = ~up_word;
    down_ready = ~down_ready;
    #1;
    check(up_ready == ready_before, "up_ready follows the inputs within a cycle");
    check(down_valid == valid_before && down_word == word_before,
          "the output word follows the inputs within a cycle");
    up_valid = ~up_valid;
    up_word = ~up_word;
    down_ready = ~down_ready;
  endtask

  // asynchronous assertion and release away from the edges
  task automatic pulse_reset();
    @(posedge clk);
    #($urandom_range(8, 1));
    rst_n = 1'b0;
    up_valid = 1'b0;
    streaming = 0;
    stalled_full = 0;
    resets++;
    repeat ($urandom_range(4, 1)) begin
      @(posedge clk);
    end
    #($urandom_range(8, 1));
    rst_n = 1'b1;
  endtask

  initial begin
    int length;

    rst_n = 1'b0;
    up_valid = 1'b0;
    up_word = '0;
    down_ready = 1'b0;
    repeat (3) begin
      @(posedge clk);
    end
    #3;
    rst_n = 1'b1;

    // phases of random length and mode, with a long stall now and then
    while (cycle < CYCLES) begin
      source_mode = $urandom_range(2);
      source_percent = $urandom_range(95, 5);
      sink_mode = $urandom_range(2);
      sink_percent = $urandom_range(95, 5);
      length = $urandom_range(300, 1);
      if ($urandom_range(19) == 0) begin
        sink_mode = NEVER;
        length = $urandom_range(3000, 500);
        long_stalls++;
      end
      repeat (length) begin
        drive();
      end
      if ($urandom_range(49) == 0) begin
        pulse_reset();
      end
    end

    // drain
    source_mode = NEVER;
    sink_mode = ALWAYS;
    repeat (8) begin
      drive();
    end
    check(expected.size() == 0, $sformatf("%0d words left in the slice", expected.size()));
    check(accepted == received + dropped,
          $sformatf("%0d words taken, %0d out, %0d dropped in reset", accepted, received, dropped));
    check(most_held == 2, $sformatf("at most %0d words held at once", most_held));

    $display("%s: %0d words in %0d cycles, %0d long stalls, %0d resets, %0d words dropped in reset",
             NAME, accepted, cycle, long_stalls, resets, dropped);
    if (failed != 0) begin
      $display("FAIL %s: %0d of %0d checks failed", NAME, failed, passed + failed);
      $fatal(1, "%s checks failed", NAME);
    end
    $display("PASS %s: %0d checks", NAME, passed);
    $finish;
  end

  initial begin
    repeat (4 * CYCLES) begin
      @(posedge clk);
    end
    $fatal(1, "watchdog expired");
  end

endmodule
