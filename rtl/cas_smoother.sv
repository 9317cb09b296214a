// Backward smoothing pass over the stored trajectory, run on the engine's lanes.
module cas_smoother #(
  parameter int MUL_COUNT = 3,
  localparam int PORTS = cas_schedule_pkg::PORT_COUNT,
  localparam int UNITS = cas_schedule_pkg::UNIT_COUNT
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,

  // REGISTER FIELDS
  input  logic [15:0]            qt0,
  input  logic [15:0]            qt1,
  input  logic [15:0]            qp0,
  input  logic [15:0]            qp1,

  // PASS CONTROL
  input  logic                   start,
  output logic                   done,
  input  logic [9:0]             symbol_count,
  output logic [63:0]            smoothed_state,

  // MEMORY REQUESTS
  output logic                   means_enable,
  output logic                   means_write,
  output logic [8:0]             means_addr,
  output logic [63:0]            means_wdata,
  input  logic [63:0]            means_rdata,
  output logic                   covariance_enable,
  output logic [8:0]             covariance_addr,
  input  logic [63:0]            covariance_rdata,

  // LANES BORROWED FROM THE ENGINE
  output logic [PORTS-1:0][23:0] lane_operand,
  output logic [PORTS-1:0]       lane_load,
  output logic [UNITS-1:0][15:0] lane_control,
  input  logic [UNITS-1:0][23:0] unit_result
);

  import cas_float_pkg::*;
  import cas_schedule_pkg::*;

  localparam int VARIANT = MUL_COUNT - 2;
  localparam int STAGES = kernel_stages(PROGRAM_BACKWARD, VARIANT);
  localparam int REGISTERS = register_count(PROGRAM_BACKWARD, VARIANT);
  localparam int INTERVAL = kernel_interval(PROGRAM_BACKWARD, VARIANT);
  localparam int READ_MEANS_CYCLE = BACKWARD_READ_MEANS_CYCLE[VARIANT];
  localparam int READ_MEANS_STAGE = BACKWARD_READ_MEANS_STAGE[VARIANT];
  localparam int READ_COVARIANCE_CYCLE = BACKWARD_READ_COVARIANCES_CYCLE[VARIANT];
  localparam int READ_COVARIANCE_STAGE = BACKWARD_READ_COVARIANCES_STAGE[VARIANT];
  localparam int WRITE_MEANS_CYCLE = BACKWARD_WRITE_MEANS_CYCLE[VARIANT];
  localparam int WRITE_MEANS_STAGE = BACKWARD_WRITE_MEANS_STAGE[VARIANT];

  // PASS SEQUENCE
  // The last symbol's filtered means start the recursion, so they are read first; the kernel
  // then smooths symbols N-2 down to 0.
  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    RUN
  } state_t;

  state_t     state;
  logic [1:0] fetch_count;
  logic       load;
  logic       kernel_finished;
  logic [9:0] steps;

  assign load = state == FETCH && fetch_count == 2'd2;
  assign steps = symbol_count - 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fetch_count <= '0;
      done <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      fetch_count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= FETCH;
            fetch_count <= '0;
          end
        end
        FETCH: begin
          fetch_count <= fetch_count + 2'd1;
          if (load) begin
            state <= RUN;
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

  // MEMORY FIELDS
  logic [23:0] initial_value [4];
  logic [23:0] external [BACKWARD_EXTERNAL_COUNT];

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      initial_value[field] = {8'd0, means_rdata[16 * field +: 16]};
    end
    external[BACKWARD_EXTERNAL_TIMING_POSITION_F] = {8'd0, means_rdata[15:0]};
    external[BACKWARD_EXTERNAL_TIMING_RATE_F] = {8'd0, means_rdata[31:16]};
    external[BACKWARD_EXTERNAL_PHASE_POSITION_F] = {8'd0, means_rdata[47:32]};
    external[BACKWARD_EXTERNAL_PHASE_RATE_F] = {8'd0, means_rdata[63:48]};
    external[BACKWARD_EXTERNAL_TIMING_AF] = load_diagonal(covariance_rdata[9:0], STORE_BIAS_P00);
    external[BACKWARD_EXTERNAL_TIMING_BF] = load_offdiagonal(covariance_rdata[19:10]);
    external[BACKWARD_EXTERNAL_TIMING_CF] = load_diagonal(covariance_rdata[29:20], STORE_BIAS_P11);
    external[BACKWARD_EXTERNAL_PHASE_AF] = load_diagonal(covariance_rdata[39:30], STORE_BIAS_P00);
    external[BACKWARD_EXTERNAL_PHASE_BF] = load_offdiagonal(covariance_rdata[49:40]);
    external[BACKWARD_EXTERNAL_PHASE_CF] = load_diagonal(covariance_rdata[59:50], STORE_BIAS_P11);
    external[BACKWARD_EXTERNAL_TIMING_Q0] = float_from_register(qt0);
    external[BACKWARD_EXTERNAL_TIMING_Q1] = float_from_register(qt1);
    external[BACKWARD_EXTERNAL_PHASE_Q0] = float_from_register(qp0);
    external[BACKWARD_EXTERNAL_PHASE_Q1] = float_from_register(qp1);
  end

  // BACKWARD SCHEDULE
  logic [23:0]         operand [PORTS];
  logic                operand_load [PORTS];
  logic [15:0]         control [UNITS];
  logic [23:0]         result [UNITS];
  logic [23:0]         register_value [REGISTERS];
  logic [INTERVAL-1:0] cycle;
  logic [STAGES-1:0]   stage_valid;
  logic [9:0]          pass;

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      result[unit] = unit_result[unit];
    end
  end

  cas_schedule_runner #(
    .PROGRAM   (PROGRAM_BACKWARD),
    .MUL_COUNT (MUL_COUNT)
  ) u_runner (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .start          (load),
    .count          (steps),
    .load           (load),
    .initial_value  (initial_value),
    .external       (external),
    .unit_result    (result),
    .operand        (operand),
    .operand_load   (operand_load),
    .control        (control),
    .register_value (register_value),
    .cycle          (cycle),
    .stage_valid    (stage_valid),
    .pass           (pass),
    .finished       (kernel_finished)
  );

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      lane_operand[port] = operand[port];
      lane_load[port] = operand_load[port];
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      lane_control[unit] = control[unit];
    end
  end

  // MEMORY REQUESTS
  // Kernel pass j works in stage k on symbol N - 2 - (j - k). Request registers are zero
  // between accesses, since the top ORs every unit's requests.
  logic        read_means_due;
  logic        write_means_due;
  logic        read_covariance_due;
  logic [63:0] smoothed_word;
  logic [8:0]  read_means_addr;
  logic [8:0]  write_means_addr;
  logic [8:0]  read_covariance_addr;

  assign read_means_due = cycle[READ_MEANS_CYCLE] && stage_valid[READ_MEANS_STAGE];
  assign write_means_due = cycle[WRITE_MEANS_CYCLE] && stage_valid[WRITE_MEANS_STAGE];
  assign read_covariance_due = cycle[READ_COVARIANCE_CYCLE] && stage_valid[READ_COVARIANCE_STAGE];
  assign read_means_addr = 9'(steps - 10'd1 - pass + 10'(READ_MEANS_STAGE));
  assign write_means_addr = 9'(steps - 10'd1 - pass + 10'(WRITE_MEANS_STAGE));
  assign read_covariance_addr = 9'(steps - 10'd1 - pass + 10'(READ_COVARIANCE_STAGE));

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      smoothed_word[16 * field +: 16] = register_value[backward_means_register(VARIANT, field)][15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      means_enable <= 1'b0;
      means_write <= 1'b0;
      means_addr <= '0;
      means_wdata <= '0;
      covariance_enable <= 1'b0;
      covariance_addr <= '0;
    end else if (clear) begin
      means_enable <= 1'b0;
      means_write <= 1'b0;
      means_addr <= '0;
      means_wdata <= '0;
      covariance_enable <= 1'b0;
      covariance_addr <= '0;
    end else begin
      means_enable <= (state == IDLE && start) || read_means_due || write_means_due;
      means_write <= write_means_due;
      if (state == IDLE && start) begin
        means_addr <= 9'(symbol_count - 10'd1);
      end else if (read_means_due) begin
        means_addr <= read_means_addr;
      end else if (write_means_due) begin
        means_addr <= write_means_addr;
      end else begin
        means_addr <= '0;
      end
      means_wdata <= write_means_due ? smoothed_word : 64'd0;
      covariance_enable <= read_covariance_due;
      covariance_addr <= read_covariance_due ? read_covariance_addr : 9'd0;
    end
  end

  // SMOOTHED STATE OF SYMBOL 0
  // The last write of the pass is symbol 0; it seeds the next iteration's prior.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smoothed_state <= '0;
    end else if (write_means_due && write_means_addr == 9'd0) begin
      smoothed_state <= smoothed_word;
    end
  end

endmodule
