module nopal_seq_power #(
  parameter int RESET_CYCLES = 8,
  parameter int RELEASE_CYCLES = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_rst_n,
  input  logic       scan_mode,

  input  logic       request,
  input  logic       iterative_outstanding,
  input  logic       aborting,
  output logic       region_on,
  output logic       region_lost,

  output logic       gate_enable,
  output logic       rst_it_n,
  output logic       iso_en_n,
  output logic       pctl_req,
  input  logic       pctl_ack,

  output logic [1:0] state_code,
  output logic       ev_ack_fall,
  output logic       ev_power_up_done,
  output logic       ev_power_down_done
);

  typedef enum logic [3:0] {
    OFF,
    UP_WAIT_ACK,
    UP_CLOCK,
    UP_RELEASE,
    ON,
    DOWN_DRAIN,
    DOWN_CLOCK,
    DOWN_CLAMP,
    DOWN_RESET,
    DOWN_WAIT_ACK
  } power_state_t;

  power_state_t state;
  power_state_t next_state;
  logic         ack_in;
  logic         ack;
  logic [3:0]   timer;
  logic         timer_done;
  logic         ack_lost;
  logic         hold_off;
  logic         req_flop;
  logic         iso_flop;
  logic         rst_flop;

  // a floating acknowledge in scan mode never reaches the synchronizer
  assign ack_in = pctl_ack & ~scan_mode;

  // reads high out of reset, so the request waits for a real low from the controller
  nopal_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_in),
    .q     (ack)
  );

  assign timer_done = timer == 4'd0;

  // the acknowledge may only fall while the request is low
  always_comb begin
    case (state)
      UP_CLOCK, UP_RELEASE, ON, DOWN_DRAIN, DOWN_CLOCK, DOWN_CLAMP, DOWN_RESET: ack_lost = ~ack;
      default: ack_lost = 1'b0;
    endcase
  end

  always_comb begin
    next_state = state;
    if (ack_lost) begin
      next_state = OFF;
    end else begin
      case (state)
        OFF: if (request && !hold_off && !aborting && !ack) next_state = UP_WAIT_ACK;
        UP_WAIT_ACK: if (ack) next_state = UP_CLOCK;
        UP_CLOCK: if (timer_done) next_state = UP_RELEASE;
        UP_RELEASE: if (timer_done) next_state = ON;
        ON: if (!request) next_state = DOWN_DRAIN;
        DOWN_DRAIN: if (!iterative_outstanding) next_state = DOWN_CLOCK;
        DOWN_CLOCK: next_state = DOWN_CLAMP;
        DOWN_CLAMP: next_state = DOWN_RESET;
        DOWN_RESET: next_state = DOWN_WAIT_ACK;
        DOWN_WAIT_ACK: if (!ack) next_state = OFF;
        default: next_state = OFF;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      timer <= '0;
      hold_off <= 1'b0;
      req_flop <= 1'b0;
      iso_flop <= 1'b0;
      rst_flop <= 1'b0;
      gate_enable <= 1'b0;
      region_on <= 1'b0;
      region_lost <= 1'b0;
      ev_ack_fall <= 1'b0;
      ev_power_up_done <= 1'b0;
      ev_power_down_done <= 1'b0;
    end else begin
      state <= next_state;

      if (next_state == UP_CLOCK && state != UP_CLOCK) begin
        timer <= 4'(RESET_CYCLES - 1);
      end else if (next_state == UP_RELEASE && state != UP_RELEASE) begin
        timer <= 4'(RELEASE_CYCLES - 1);
      end else if (!timer_done) begin
        timer <= timer - 4'd1;
      end

      // after a lost acknowledge the region stays off until the request has been withdrawn
      if (ack_lost) begin
        hold_off <= 1'b1;
      end else if (!request) begin
        hold_off <= 1'b0;
      end

      // outputs follow the state they belong to
      case (next_state)
        OFF: req_flop <= 1'b0;
        DOWN_WAIT_ACK: req_flop <= 1'b0;
        default: req_flop <= 1'b1;
      endcase
      iso_flop <= next_state == ON || next_state == DOWN_DRAIN || next_state == DOWN_CLOCK;
      rst_flop <= next_state == UP_RELEASE || next_state == ON || next_state == DOWN_DRAIN
                  || next_state == DOWN_CLOCK || next_state == DOWN_CLAMP;
      gate_enable <= next_state == UP_CLOCK || next_state == UP_RELEASE || next_state == ON
                     || next_state == DOWN_DRAIN;
      region_on <= next_state == ON;

      region_lost <= ack_lost;
      ev_ack_fall <= ack_lost;
      ev_power_up_done <= state == UP_RELEASE && next_state == ON;
      ev_power_down_done <= state == DOWN_WAIT_ACK && next_state == OFF;
    end
  end

  always_comb begin
    case (state)
      OFF: state_code = 2'd0;
      UP_WAIT_ACK, UP_CLOCK, UP_RELEASE: state_code = 2'd1;
      ON: state_code = 2'd2;
      default: state_code = 2'd3;
    endcase
  end

  // scan mode opens the clamps, holds the request and hands the region reset to the tester
  assign pctl_req = req_flop | scan_mode;
  assign iso_en_n = iso_flop | scan_mode;
  assign rst_it_n = scan_mode ? test_rst_n : rst_flop;

endmodule
