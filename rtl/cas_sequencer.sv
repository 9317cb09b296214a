// Burst and iteration control: passes, LLR wait and time-out.
module cas_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  // BURST BUFFER
  input  logic        burst_start,
  input  logic [9:0]  burst_length,
  output logic        burst_release,

  // PASSES
  output logic [9:0]  symbol_count,
  output logic [1:0]  iteration,
  output logic        iteration_start,
  output logic        forward_start,
  input  logic        forward_done,
  output logic        backward_start,
  input  logic        backward_done,
  output logic        output_start,
  input  logic        output_started,
  input  logic        output_done,

  // LLR WAIT
  output logic        wait_open,
  output logic [9:0]  wait_length,
  output logic        wait_cut,
  input  logic        wait_done,
  input  logic        wait_count_error,
  input  logic [15:0] llr_timeout,

  // STATUS
  output logic        event_llr_count,
  output logic        event_burst_done,
  output logic        event_burst_end
);

  typedef enum logic [2:0] {
    IDLE,
    FORWARD,
    BACKWARD,
    OUTPUT,
    WAIT
  } state_t;

  state_t      state;
  logic        reply_seen;      // last LLR pair taken during the output pass
  logic        reply_error;     // pair count differed from N
  logic [19:0] timeout_left;    // cycles of the wait left before the time-out
  logic        timeout_due;     // timeout_left has reached 0 from a nonzero LLR_TIMEOUT

  assign wait_length = symbol_count;

  // BURST AND ITERATION EVENTS
  // Each event takes effect at the next edge in every unit at once, so the
  // buffers, STATUS and the counters never disagree about a burst.
  logic pass_end;
  logic final_pass;
  logic reply_good;
  logic reply_bad;
  logic end_done;
  logic end_count;
  logic next_iteration;

  assign pass_end = state == OUTPUT && output_done;
  assign final_pass = iteration == 2'd3;
  assign reply_good = (reply_seen && !reply_error) || (wait_done && !wait_count_error);
  assign reply_bad = (reply_seen && reply_error) || (wait_done && wait_count_error);

  assign end_done = !soft_reset && pass_end && final_pass;
  assign end_count = !soft_reset && ((pass_end && !final_pass && reply_bad)
                                     || (state == WAIT && wait_done && wait_count_error));
  assign next_iteration = !soft_reset && ((pass_end && !final_pass && reply_good)
                                          || (state == WAIT && wait_done && !wait_count_error));

  // The cut reaches the LLR store in the cycle the time-out is decided, so a last pair arriving in
  // that cycle is settled the same way on both sides.
  assign wait_cut = !soft_reset && state == WAIT && timeout_due;

  assign burst_release = end_done || end_count || wait_cut;
  assign event_burst_done = end_done;
  assign event_llr_count = end_count;
  assign event_burst_end = burst_release;

  // The register copy for the engine is taken at the edge that raises forward_start.
  assign iteration_start = burst_start || next_iteration;

  // STATE MACHINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      symbol_count <= 10'd0;
      iteration <= 2'd0;
      reply_seen <= 1'b0;
      reply_error <= 1'b0;
      timeout_left <= 20'd0;
      timeout_due <= 1'b0;
    end else if (soft_reset) begin
      state <= IDLE;
      iteration <= 2'd0;
      reply_seen <= 1'b0;
      reply_error <= 1'b0;
    end else if (burst_start) begin
      state <= FORWARD;
      symbol_count <= burst_length;
      iteration <= 2'd0;
    end else begin
      case (state)
        FORWARD: begin
          if (forward_done) begin
            state <= BACKWARD;
          end
        end

        BACKWARD: begin
          if (backward_done) begin
            state <= OUTPUT;
            reply_seen <= 1'b0;
            reply_error <= 1'b0;
          end
        end

        // The time-out is taken once, from LLR_TIMEOUT as it stands in the cycle after the
        // last symbol's transfer, so a later write does not move this wait's deadline. A
        // count of 0 never becomes due.
        OUTPUT: begin
          if (wait_done) begin
            reply_seen <= 1'b1;
            reply_error <= wait_count_error;
          end
          if (output_done) begin
            timeout_left <= {llr_timeout, 4'd0};
            timeout_due <= 1'b0;
            if (next_iteration) begin
              state <= FORWARD;
              iteration <= iteration + 2'd1;
            end else if (end_done || end_count) begin
              state <= IDLE;
            end else begin
              state <= WAIT;
            end
          end
        end

        WAIT: begin
          if (timeout_left != 20'd0) begin
            timeout_left <= timeout_left - 20'd1;
          end
          timeout_due <= timeout_left == 20'd1;
          if (next_iteration) begin
            state <= FORWARD;
            iteration <= iteration + 2'd1;
          end else if (burst_release) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_start <= 1'b0;
      backward_start <= 1'b0;
      output_start <= 1'b0;
      wait_open <= 1'b0;
    end else begin
      forward_start <= iteration_start;
      backward_start <= !soft_reset && state == FORWARD && forward_done;
      output_start <= !soft_reset && state == BACKWARD && backward_done;
      wait_open <= !soft_reset && state == OUTPUT && output_started && iteration != 2'd3;
    end
  end

endmodule
