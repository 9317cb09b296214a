// Forward Kalman pass on the timing and phase tracks, and the lanes it shares with the smoother.
module cas_update_engine #(
  parameter int MUL_COUNT = 3,
  localparam int PORTS = cas_schedule_pkg::PORT_COUNT,
  localparam int UNITS = cas_schedule_pkg::UNIT_COUNT
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         clear,

  // REGISTER FIELDS
  input  logic [15:0]                  tau_prior,
  input  logic [15:0]                  rho_prior,
  input  logic [15:0]                  theta_prior,
  input  logic [15:0]                  omega_prior,
  input  logic [15:0]                  pt00,
  input  logic [15:0]                  pt11,
  input  logic [15:0]                  pp00,
  input  logic [15:0]                  pp11,
  input  logic [15:0]                  qt0,
  input  logic [15:0]                  qt1,
  input  logic [15:0]                  qp0,
  input  logic [15:0]                  qp1,
  input  logic [15:0]                  rt,
  input  logic [15:0]                  rp,

  // PASS CONTROL
  input  logic                         start,
  output logic                         done,
  input  logic [9:0]                   symbol_count,
  input  logic [1:0]                   iteration,
  input  logic [63:0]                  smoothed_state,

  // FRONT END
  output logic                         prime_valid,
  output logic                         predict_valid,
  output logic [8:0]                   predict_symbol,
  output logic [15:0]                  predict_position,
  output logic [15:0]                  predict_phase,
  input  logic                         error_valid,
  input  logic [11:0]                  error_timing,
  input  logic [15:0]                  error_phase,

  // MEMORY REQUESTS
  output logic                         means_enable,
  output logic                         means_write,
  output logic [8:0]                   means_addr,
  output logic [63:0]                  means_wdata,
  output logic                         covariance_enable,
  output logic                         covariance_write,
  output logic [8:0]                   covariance_addr,
  output logic [63:0]                  covariance_wdata,

  // LANES LENT TO THE SMOOTHER
  input  logic [PORTS-1:0][23:0]       lane_operand,
  input  logic [PORTS-1:0]             lane_load,
  input  logic [UNITS-1:0][15:0]       lane_control,
  output logic [UNITS-1:0][23:0]       unit_result
);

  import cas_float_pkg::*;
  import cas_schedule_pkg::*;

  localparam int VARIANT = MUL_COUNT - 2;
  localparam int STAGES = kernel_stages(PROGRAM_FORWARD, VARIANT);
  localparam int REGISTERS = register_count(PROGRAM_FORWARD, VARIANT);
  localparam int INTERVAL = kernel_interval(PROGRAM_FORWARD, VARIANT);
  localparam int PREDICT_CYCLE = FORWARD_PREDICT_CYCLE[VARIANT];
  localparam int PREDICT_STAGE = FORWARD_PREDICT_STAGE[VARIANT];
  localparam int MEANS_CYCLE = FORWARD_WRITE_MEANS_CYCLE[VARIANT];
  localparam int MEANS_STAGE = FORWARD_WRITE_MEANS_STAGE[VARIANT];
  localparam int COVARIANCE_CYCLE = FORWARD_WRITE_COVARIANCES_CYCLE[VARIANT];
  localparam int COVARIANCE_STAGE = FORWARD_WRITE_COVARIANCES_STAGE[VARIANT];

  // The front end needs 8 cycles between the prime and the first predict; the kernel starts
  // the cycle after the prime and predicts symbol 0 FORWARD_PREDICT_TIME cycles later.
  localparam int PRIME_WAIT = (FORWARD_PREDICT_TIME[VARIANT] >= 7) ? 0 : 7 - FORWARD_PREDICT_TIME[VARIANT];

  // PASS SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    PRIME,
    RUN
  } state_t;

  state_t     state;
  logic [3:0] wait_count;
  logic       kernel_start;
  logic       kernel_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      prime_valid <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      wait_count <= '0;
      prime_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      prime_valid <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= PRIME;
          prime_valid <= 1'b1;
          wait_count <= 4'(PRIME_WAIT);
        end
        PRIME: begin
          if (wait_count == 4'd0) begin
            state <= RUN;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
        RUN: begin
          if (kernel_finished) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign kernel_start = state == PRIME && wait_count == 4'd0;

  // CONSTANTS AND PRIORS
  // Register fields and priors stay stable for the whole pass; the sequencer samples them at
  // the start of each iteration.
  logic [23:0] initial_value [10];
  logic [15:0] position_prior [2];
  logic [15:0] rate_prior [2];

  always_comb begin
    if (iteration == 2'd0) begin
      position_prior[0] = tau_prior;
      rate_prior[0] = rho_prior;
      position_prior[1] = theta_prior;
      rate_prior[1] = omega_prior;
    end else begin
      position_prior[0] = smoothed_state[15:0];
      rate_prior[0] = smoothed_state[31:16];
      position_prior[1] = smoothed_state[47:32];
      rate_prior[1] = smoothed_state[63:48];
    end
    initial_value[0] = float_from_register(pt00);
    initial_value[1] = FLOAT_ZERO;
    initial_value[2] = float_from_register(pt11);
    initial_value[3] = {8'd0, position_prior[0]};
    initial_value[4] = {8'd0, rate_prior[0]};
    initial_value[5] = float_from_register(pp00);
    initial_value[6] = FLOAT_ZERO;
    initial_value[7] = float_from_register(pp11);
    initial_value[8] = {8'd0, position_prior[1]};
    initial_value[9] = {8'd0, rate_prior[1]};
  end

  // ERRORS
  logic [15:0] timing_error;
  logic [15:0] phase_error;

  logic error_clk;

  cas_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_valid),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    timing_error <= {{4{error_timing[11]}}, error_timing};
    phase_error <= error_phase;
  end

  logic [23:0] external [FORWARD_EXTERNAL_COUNT];

  always_comb begin
    external[FORWARD_EXTERNAL_TIMING_R] = float_from_register(rt);
    external[FORWARD_EXTERNAL_TIMING_Q0] = float_from_register(qt0);
    external[FORWARD_EXTERNAL_TIMING_Q1] = float_from_register(qt1);
    external[FORWARD_EXTERNAL_TIMING_ERROR] = {8'd0, timing_error};
    external[FORWARD_EXTERNAL_PHASE_R] = float_from_register(rp);
    external[FORWARD_EXTERNAL_PHASE_Q0] = float_from_register(qp0);
    external[FORWARD_EXTERNAL_PHASE_Q1] = float_from_register(qp1);
    external[FORWARD_EXTERNAL_PHASE_ERROR] = {8'd0, phase_error};
  end

  // FORWARD SCHEDULE
  logic [23:0]         forward_operand [PORTS];
  logic                forward_load [PORTS];
  logic [15:0]         forward_control [UNITS];
  logic [23:0]         result [UNITS];
  logic [23:0]         register_value [REGISTERS];
  logic [INTERVAL-1:0] cycle;
  logic [STAGES-1:0]   stage_valid;
  logic [9:0]          pass;

  cas_schedule_runner #(
    .PROGRAM   (PROGRAM_FORWARD),
    .MUL_COUNT (MUL_COUNT)
  ) u_runner (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .start          (kernel_start),
    .count          (symbol_count),
    .load           (state == LOAD),
    .initial_value  (initial_value),
    .external       (external),
    .unit_result    (result),
    .operand        (forward_operand),
    .operand_load   (forward_load),
    .control        (forward_control),
    .register_value (register_value),
    .cycle          (cycle),
    .stage_valid    (stage_valid),
    .pass           (pass),
    .finished       (kernel_finished)
  );

  // PREDICT
  // The predicted position and phase are the loop registers themselves, which hold each
  // symbol's value from before its predict until well after it.
  assign predict_position = register_value[forward_loop_register(VARIANT, 3)][15:0];
  assign predict_phase = register_value[forward_loop_register(VARIANT, 8)][15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_valid <= 1'b0;
      predict_symbol <= '0;
    end else if (clear) begin
      predict_valid <= 1'b0;
      predict_symbol <= '0;
    end else begin
      predict_valid <= cycle[PREDICT_CYCLE] && stage_valid[PREDICT_STAGE];
      if (cycle[PREDICT_CYCLE] && stage_valid[PREDICT_STAGE]) begin
        predict_symbol <= 9'(pass - 10'(PREDICT_STAGE));
      end
    end
  end

  // MEMORY WRITES
  logic        means_due;
  logic        covariance_due;
  logic [63:0] means_word;
  logic [59:0] covariance_word;
  logic [59:0] covariance_data;

  assign means_due = cycle[MEANS_CYCLE] && stage_valid[MEANS_STAGE];
  assign covariance_due = cycle[COVARIANCE_CYCLE] && stage_valid[COVARIANCE_STAGE];

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      means_word[16 * field +: 16] = register_value[forward_means_register(VARIANT, field)][15:0];
    end
    for (int track = 0; track < 2; track++) begin
      covariance_word[30 * track +: 10] =
        store_diagonal(register_value[forward_covariance_register(VARIANT, 3 * track)], STORE_BIAS_P00);
      covariance_word[30 * track + 10 +: 10] =
        store_offdiagonal(register_value[forward_covariance_register(VARIANT, 3 * track + 1)]);
      covariance_word[30 * track + 20 +: 10] =
        store_diagonal(register_value[forward_covariance_register(VARIANT, 3 * track + 2)], STORE_BIAS_P11);
    end
  end

  // Request registers are zero between writes, since the top ORs every unit's requests.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      means_enable <= 1'b0;
      means_write <= 1'b0;
      means_addr <= '0;
      means_wdata <= '0;
      covariance_enable <= 1'b0;
      covariance_write <= 1'b0;
      covariance_addr <= '0;
      covariance_data <= '0;
    end else begin
      means_enable <= means_due && !clear;
      means_write <= means_due && !clear;
      means_addr <= (means_due && !clear) ? 9'(pass - 10'(MEANS_STAGE)) : 9'd0;
      means_wdata <= (means_due && !clear) ? means_word : 64'd0;
      covariance_enable <= covariance_due && !clear;
      covariance_write <= covariance_due && !clear;
      covariance_addr <= (covariance_due && !clear) ? 9'(pass - 10'(COVARIANCE_STAGE)) : 9'd0;
      covariance_data <= (covariance_due && !clear) ? covariance_word : 60'd0;
    end
  end

  // The four top bits of a covariance word are always zero.
  assign covariance_wdata = {4'd0, covariance_data};

  // LANES
  // Each lane takes the OR of both passes' selects and loads; the pass that is idle drives zeros.
  logic [23:0] operand [PORTS];
  logic        operand_load [PORTS];
  logic [15:0] control [UNITS];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      operand[port] = forward_operand[port] | lane_operand[port];
      operand_load[port] = forward_load[port] | lane_load[port];
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      control[unit] = forward_control[unit] | lane_control[unit];
    end
  end

  for (genvar lane = 0; lane < MULTIPLIER_MAX; lane++) begin : g_multiplier
    if (lane < MUL_COUNT) begin : g_present
      logic [15:0] error_value;

      if (lane == ERROR_LANE_TIMING) begin : g_timing
        assign error_value = {{4{error_timing[11]}}, error_timing};
      end else if (lane == ERROR_LANE_PHASE) begin : g_phase
        assign error_value = error_phase;
      end else begin : g_none
        assign error_value = 16'd0;
      end

      cas_float_multiplier u_multiplier (
        .clk         (clk),
        .operand_a   (operand[3 * lane]),
        .operand_b   (operand[3 * lane + 1]),
        .load_b      (operand_load[3 * lane + 1]),
        .operand_c   (operand[3 * lane + 2][15:0]),
        .control     (control[lane]),
        .error_value (error_value),
        .result      (result[lane])
      );
    end else begin : g_absent
      assign result[lane] = 24'd0;
    end
  end

  for (genvar lane = 0; lane < ADDER_COUNT; lane++) begin : g_adder
    cas_float_adder u_adder (
      .clk       (clk),
      .operand_a (operand[PORT_ADDER + 2 * lane]),
      .operand_b (operand[PORT_ADDER + 2 * lane + 1]),
      .control   (control[UNIT_ADDER + lane]),
      .result    (result[UNIT_ADDER + lane])
    );
  end

  cas_reciprocal u_reciprocal (
    .clk       (clk),
    .operand_a (operand[PORT_RECIPROCAL]),
    .result    (result[UNIT_RECIPROCAL])
  );

  for (genvar lane = 0; lane < ALU_COUNT; lane++) begin : g_alu
    logic [15:0] alu_operand [ALU_OPERANDS];
    logic [15:0] alu_result;

    for (genvar index = 0; index < ALU_OPERANDS; index++) begin : g_operand
      assign alu_operand[index] = operand[PORT_ALU + ALU_OPERANDS * lane + index][15:0];
    end

    cas_fixed_alu u_alu (
      .clk     (clk),
      .operand (alu_operand),
      .control (control[UNIT_ALU + lane]),
      .result  (alu_result)
    );

    assign result[UNIT_ALU + lane] = {8'd0, alu_result};
  end

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_result[unit] = result[unit];
    end
  end

endmodule
