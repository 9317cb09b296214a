// Kernel counters, register file and operand selects of one engine program, driven by its schedule tables.
module cas_schedule_runner #(
  parameter int PROGRAM = 0,
  parameter int MUL_COUNT = 3,
  localparam int VARIANT = MUL_COUNT - 2,
  localparam int INTERVAL = cas_schedule_pkg::kernel_interval(PROGRAM, VARIANT),
  localparam int STAGES = cas_schedule_pkg::kernel_stages(PROGRAM, VARIANT),
  localparam int REGISTERS = cas_schedule_pkg::register_count(PROGRAM, VARIANT),
  localparam int FLOATS = cas_schedule_pkg::float_register_count(PROGRAM, VARIANT),
  localparam int EXTERNALS = (PROGRAM == 0) ? cas_schedule_pkg::FORWARD_EXTERNAL_COUNT
                                            : cas_schedule_pkg::BACKWARD_EXTERNAL_COUNT,
  localparam int LOOPS = (PROGRAM == 0) ? 10 : 4,
  localparam int UNITS = cas_schedule_pkg::UNIT_COUNT,
  localparam int PORTS = cas_schedule_pkg::PORT_COUNT
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                clear,

  input  logic                start,
  input  logic [9:0]          count,
  input  logic                load,
  input  logic [23:0]         initial_value [LOOPS],

  input  logic [23:0]         external [EXTERNALS],
  input  logic [23:0]         unit_result [UNITS],
  output logic [23:0]         operand [PORTS],
  output logic                operand_load [PORTS],
  output logic [15:0]         control [UNITS],
  output logic [23:0]         register_value [REGISTERS],

  output logic [INTERVAL-1:0] cycle,
  output logic [STAGES-1:0]   stage_valid,
  output logic [9:0]          pass,
  output logic                finished
);

  import cas_schedule_pkg::*;

  localparam int SOURCES = UNITS + EXTERNALS + REGISTERS;
  localparam int SELECT_TOTAL = select_count(PROGRAM, VARIANT);
  localparam int CONTROL_TOTAL = control_count(PROGRAM, VARIANT);
  localparam int WRITE_TOTAL = write_count(PROGRAM, VARIANT);

  // KERNEL COUNTERS
  // Stage k of pass j works on symbol j - k; it is valid while that symbol is one of the pass.
  logic [STAGES-1:0] stage_first;
  logic              last_cycle;
  logic              last_pass;

  assign last_cycle = cycle[INTERVAL-1];
  assign last_pass = 11'(pass) == 11'(count) + 11'(STAGES - 2);
  assign finished = last_cycle && last_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      pass <= '0;
      stage_valid <= '0;
      stage_first <= '0;
    end else if (clear) begin
      cycle <= '0;
      pass <= '0;
      stage_valid <= '0;
      stage_first <= '0;
    end else if (start) begin
      cycle <= INTERVAL'(1);
      pass <= '0;
      stage_valid <= STAGES'(count != 10'd0);
      stage_first <= STAGES'(1);
    end else if (finished) begin
      cycle <= '0;
      stage_valid <= '0;
      stage_first <= '0;
    end else if (last_cycle) begin
      cycle <= INTERVAL'(1);
      pass <= pass + 10'd1;
      stage_valid <= {stage_valid[STAGES-2:0], pass + 10'd1 < count};
      stage_first <= {stage_first[STAGES-2:0], 1'b0};
    end else begin
      cycle <= cycle << 1;
    end
  end

  // SOURCES
  logic [23:0] source [SOURCES];

  always_comb begin
    for (int index = 0; index < UNITS; index++) begin
      source[index] = unit_result[index];
    end
    for (int index = 0; index < EXTERNALS; index++) begin
      source[UNITS + index] = external[index];
    end
    for (int index = 0; index < REGISTERS; index++) begin
      source[UNITS + EXTERNALS + index] = register_value[index];
    end
  end

  // OPERAND SELECTS
  // The tables are constants, so each port keeps only the sources it ever selects. Every
  // operand is zero while the kernel is idle, since the lanes take the OR of both passes.
  logic select_enable [SELECT_TOTAL];

  always_comb begin
    for (int entry = 0; entry < SELECT_TOTAL; entry++) begin
      select_t item;
      item = select_entry(entry);
      case (item.condition)
        2'd1: select_enable[entry] = cycle[item.cycle] && stage_first[item.stage];
        2'd2: select_enable[entry] = cycle[item.cycle] && !stage_first[item.stage];
        default: select_enable[entry] = cycle[item.cycle];
      endcase
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      operand[port] = '0;
    end
    for (int entry = 0; entry < SELECT_TOTAL; entry++) begin
      select_t item;
      item = select_entry(entry);
      if (select_enable[entry]) begin
        operand[item.port] = operand[item.port] | source[item.source];
      end
    end
  end

  // OPERAND LOADS
  // A port loads for an operation of a symbol: one of its selects is in its cycle while the
  // operation's stage is valid. A unit's operand register that holds otherwise takes no state
  // from an operation of no symbol.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      operand_load[port] = 1'b0;
    end
    for (int entry = 0; entry < SELECT_TOTAL; entry++) begin
      select_t item;
      item = select_entry(entry);
      if (cycle[item.cycle] && stage_valid[item.stage]) begin
        operand_load[item.port] = 1'b1;
      end
    end
  end

  // CONTROLS
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      control[unit] = '0;
    end
    for (int entry = 0; entry < CONTROL_TOTAL; entry++) begin
      control_t item;
      item = control_entry(entry);
      if (cycle[item.cycle]) begin
        control[item.unit] = control[item.unit] | item.control;
      end
    end
  end

  // REGISTER WRITES
  logic        write_enable [REGISTERS];
  logic [23:0] write_data [REGISTERS];

  always_comb begin
    for (int index = 0; index < REGISTERS; index++) begin
      write_enable[index] = 1'b0;
      write_data[index] = '0;
    end
    for (int entry = 0; entry < WRITE_TOTAL; entry++) begin
      write_t item;
      item = write_entry(entry);
      if (cycle[item.cycle]) begin
        write_data[item.target] = write_data[item.target] | source[item.source];
        if (stage_valid[item.stage]) begin
          write_enable[item.target] = 1'b1;
        end
      end
    end
  end

  // REGISTER FILE
  // Floats come first; fixed values need only 16 bits. Each register has a clock gate of its
  // own, opened by its write enable or the load of the loop values.
  logic [23:0] loaded [REGISTERS];
  logic        loading [REGISTERS];

  always_comb begin
    for (int index = 0; index < REGISTERS; index++) begin
      loading[index] = 1'b0;
      loaded[index] = write_data[index];
    end
    for (int index = 0; index < LOOPS; index++) begin
      loading[loop_register(index)] = load;
      if (load) begin
        loaded[loop_register(index)] = initial_value[index];
      end
    end
  end

  for (genvar index = 0; index < REGISTERS; index++) begin : g_register
    logic register_clk;

    cas_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[index] || loading[index]),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    if (index < FLOATS) begin : g_float
      logic [23:0] stored;

      always_ff @(posedge register_clk) begin
        stored <= loaded[index];
      end

      assign register_value[index] = stored;
    end else begin : g_fixed
      logic [15:0] stored;

      always_ff @(posedge register_clk) begin
        stored <= loaded[index][15:0];
      end

      assign register_value[index] = {8'd0, stored};
    end
  end

  // TABLE ACCESS
  function automatic select_t select_entry(input int entry);
    return SELECTS[PROGRAM][VARIANT][entry];
  endfunction

  function automatic control_t control_entry(input int entry);
    return CONTROLS[PROGRAM][VARIANT][entry];
  endfunction

  function automatic write_t write_entry(input int entry);
    return WRITES[PROGRAM][VARIANT][entry];
  endfunction

  function automatic int loop_register(input int index);
    if (PROGRAM == 0) begin
      return forward_loop_register(VARIANT, index);
    end
    return backward_loop_register(VARIANT, index);
  endfunction

endmodule
