// Burst and iteration control: passes, LLR wait and time-out.
module cas_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  // BURST BUFFER
  input  logic        burst_loaded,
  input  logic [9:0]  burst_length,
  output logic        burst_take,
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
  output logic        event_burst_end,
  output logic        status_busy
);

  typedef enum logic [2:0] {
    IDLE,
    FORWARD,
    BACKWARD,
    OUTPUT,
    WAIT,
    FINISH
  } state_t;

  state_t      state;
  logic        reply_seen;      // last LLR pair taken during the output pass
  logic        reply_error;     // pair count differed from N
  logic [19:0] wait_cycles;
  logic        timeout_enabled;
  logic        timeout_reached;
  logic        completed;       // all four iterations ran

  assign timeout_enabled = llr_timeout != 16'd0;
  assign timeout_reached = timeout_enabled && wait_cycles >= {llr_timeout, 4'd0};
  assign wait_length = symbol_count;

  // STATE MACHINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      symbol_count <= 10'd0;
      iteration <= 2'd0;
      reply_seen <= 1'b0;
      reply_error <= 1'b0;
      wait_cycles <= 20'd0;
      completed <= 1'b0;
    end else if (soft_reset) begin
      state <= IDLE;
      iteration <= 2'd0;
      reply_seen <= 1'b0;
      reply_error <= 1'b0;
      wait_cycles <= 20'd0;
      completed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (burst_loaded) begin
            state <= FORWARD;
            symbol_count <= burst_length;
            iteration <= 2'd0;
            completed <= 1'b0;
          end
        end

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

        OUTPUT: begin
          if (wait_done) begin
            reply_seen <= 1'b1;
            reply_error <= wait_count_error;
          end
          if (output_done) begin
            wait_cycles <= 20'd0;
            if (iteration == 2'd3) begin
              state <= FINISH;
              completed <= 1'b1;
            end else begin
              state <= WAIT;
            end
          end
        end

        WAIT: begin
          wait_cycles <= wait_cycles + 20'd1;
          if (reply_seen || wait_done) begin
            if (reply_error || (wait_done && wait_count_error)) begin
              state <= FINISH;
            end else begin
              state <= FORWARD;
              iteration <= iteration + 2'd1;
            end
          end else if (timeout_reached) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= IDLE;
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
      burst_take <= 1'b0;
      burst_release <= 1'b0;
      forward_start <= 1'b0;
      backward_start <= 1'b0;
      output_start <= 1'b0;
      wait_open <= 1'b0;
      event_llr_count <= 1'b0;
      event_burst_done <= 1'b0;
      event_burst_end <= 1'b0;
    end else begin
      burst_take <= !soft_reset && state == IDLE && burst_loaded;
      forward_start <= iteration_start;
      backward_start <= !soft_reset && state == FORWARD && forward_done;
      output_start <= !soft_reset && state == BACKWARD && backward_done;
      wait_open <= !soft_reset && state == OUTPUT && output_started && iteration != 2'd3;
      event_llr_count <= !soft_reset && ((state == WAIT && ((wait_done && wait_count_error) || (reply_seen && reply_error))));
      burst_release <= !soft_reset && state == FINISH;
      event_burst_done <= !soft_reset && state == FINISH && completed;
      event_burst_end <= !soft_reset && state == FINISH;
    end
  end

  // The cut reaches the LLR store in the cycle the time-out is decided, so a last pair arriving in
  // that cycle is settled the same way on both sides.
  assign wait_cut = !soft_reset && state == WAIT && !(reply_seen || wait_done) && timeout_reached;

  // The register copy for the engine is taken at the edge that raises forward_start.
  assign iteration_start = !soft_reset && ((state == IDLE && burst_loaded)
                           || (state == WAIT && (reply_seen || wait_done)
                               && !(reply_error || (wait_done && wait_count_error))));

  assign status_busy = state != IDLE;

endmodule
