// Four-state check of the multiplier lanes' operand B registers under the top-level bench.
module operand_x_tb;
  suleja_cas_tb bench ();

  localparam int LANES = 3;
  localparam int NO_OPERATION = -1;
  localparam int FORWARD_CYCLES = 10;
  localparam int BACKWARD_CYCLES = 8;

  // STAGE OF EACH LANE'S B OPERATION
  // Typed from the engine schedule notes (Forward pass and Backward pass, MUL_COUNT 3), per
  // kernel cycle. Position_next takes the error in its multiply stage and selects no operand B.
  localparam int FORWARD_B_STAGE [LANES][FORWARD_CYCLES] = '{
    '{1, 1, 0, 1, NO_OPERATION, 0, 1, 1, 0, 0},
    '{1, NO_OPERATION, 0, NO_OPERATION, NO_OPERATION, 0, 0, 0, 0, 0},
    '{NO_OPERATION, NO_OPERATION, 2, 2, 0, 0, 1, 1, 1, 1}
  };
  localparam int BACKWARD_B_STAGE [LANES][BACKWARD_CYCLES] = '{
    '{1, 1, 3, 3, 1, 2, 2, 2},
    '{2, 3, 3, 3, 1, 2, 2, 2},
    '{2, 3, 3, 3, 2, 2, 2, 2}
  };

  logic [23:0] b [LANES];
  logic [23:0] operand_b [LANES];
  logic [LANES-1:0] load;
  logic [LANES-1:0] symbol_load;

  assign b[0] = bench.dut.u_engine.g_multiplier[0].g_present.u_multiplier.b;
  assign b[1] = bench.dut.u_engine.g_multiplier[1].g_present.u_multiplier.b;
  assign b[2] = bench.dut.u_engine.g_multiplier[2].g_present.u_multiplier.b;
  assign operand_b[0] = bench.dut.u_engine.operand[1];
  assign operand_b[1] = bench.dut.u_engine.operand[4];
  assign operand_b[2] = bench.dut.u_engine.operand[7];

  // LOADS
  assign load[0] = bench.dut.u_engine.g_multiplier[0].g_present.u_multiplier.load_b;
  assign load[1] = bench.dut.u_engine.g_multiplier[1].g_present.u_multiplier.load_b;
  assign load[2] = bench.dut.u_engine.g_multiplier[2].g_present.u_multiplier.load_b;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      symbol_load[lane] = 1'b0;
      for (int step = 0; step < FORWARD_CYCLES; step++) begin
        if (FORWARD_B_STAGE[lane][step] != NO_OPERATION && bench.dut.u_engine.u_runner.cycle[step] === 1'b1
            && bench.dut.u_engine.u_runner.stage_valid[FORWARD_B_STAGE[lane][step]] === 1'b1)
          symbol_load[lane] = 1'b1;
      end
      for (int step = 0; step < BACKWARD_CYCLES; step++) begin
        if (BACKWARD_B_STAGE[lane][step] != NO_OPERATION && bench.dut.u_smoother.u_runner.cycle[step] === 1'b1
            && bench.dut.u_smoother.u_runner.stage_valid[BACKWARD_B_STAGE[lane][step]] === 1'b1)
          symbol_load[lane] = 1'b1;
      end
    end
  end

  function automatic string kernel_step(logic [15:0] cycle_bits);
    for (int step = 0; step < 16; step++) begin
      if (cycle_bits === 16'(1) << step)
        return $sformatf("kernel cycle %0d", step);
    end
    return cycle_bits === '0 ? "idle" : $sformatf("cycle bits %b", cycle_bits);
  endfunction

  // CHECKS
  // Core cycle n runs from the n-th core edge after the core reset rose to the next edge, and
  // the falling edge inside it samples the lanes. With the core out of reset, from the bench's
  // first core reset on:
  // - b changes only on the load of an operation of a symbol, and takes operand B on that load;
  // - no load brings an unknown bit into b, and no bit of b turns unknown;
  // - b is known in the cycle after the load of an operation of a symbol, where its multiply
  //   stage reads it.
  // Before its first load b holds its power-up content, which has no reset. Those cycles are
  // counted and reported for each lane, and judged only by the rules above.
  longint cycle;
  logic [23:0] b_before [LANES];
  logic [23:0] operand_before [LANES];
  logic [LANES-1:0] load_before;
  logic [LANES-1:0] unknown_before;
  logic [LANES-1:0] symbol_before;
  string runner_before;
  logic reset_before;
  logic reset_between;
  logic reset_seen;
  logic [LANES-1:0] loaded;
  logic [LANES-1:0] failed;
  logic broken_rule;
  logic took_unknown;
  longint power_up_cycles [LANES];
  longint first_load [LANES];
  longint symbol_loads;
  longint holds;

  initial begin
    cycle = 0;
    load_before = '0;
    unknown_before = '0;
    symbol_before = '0;
    reset_before = 1'b1;
    reset_between = 1'b0;
    reset_seen = 1'b0;
    loaded = '0;
    failed = '0;
    broken_rule = 1'b0;
    took_unknown = 1'b0;
    symbol_loads = 0;
    holds = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      power_up_cycles[lane] = 0;
      first_load[lane] = -1;
    end
  end

  always @(posedge bench.core_clk) begin
    if (bench.core_rst_n === 1'b1)
      cycle <= cycle + 1;
  end

  // A core reset clears the runners at once, so it may cancel a load sampled before it.
  always @(negedge bench.core_rst_n)
    reset_between = 1'b1;

  always @(negedge bench.core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (load_before[lane] && !loaded[lane]) begin
        loaded[lane] = 1'b1;
        first_load[lane] = reset_before ? -1 : cycle - 1;
      end

      if (reset_seen && bench.core_rst_n === 1'b1) begin
        // load rule
        if (!symbol_before[lane] && b[lane] !== b_before[lane]) begin
          $display("XTRACE lane %0d b changed at the end of core cycle %0d without the load of an operation of a symbol (%s): %h to %h",
            lane, cycle - 1, runner_before, b_before[lane], b[lane]);
          failed[lane] = 1'b1;
          broken_rule = 1'b1;
        end
        if (symbol_before[lane] && !reset_between && b[lane] !== operand_before[lane]) begin
          $display("XTRACE lane %0d b did not load %h at the end of core cycle %0d for an operation of a symbol (%s): holds %h",
            lane, operand_before[lane], cycle - 1, runner_before, b[lane]);
          failed[lane] = 1'b1;
          broken_rule = 1'b1;
        end
        if (symbol_before[lane])
          symbol_loads++;
        else
          holds++;

        // never-written state
        if (load_before[lane] && unknown_before[lane] || gained_unknown(b_before[lane], b[lane])) begin
          $display("XTRACE lane %0d b holds never-written state in core cycle %0d: %b", lane, cycle, b[lane]);
          failed[lane] = 1'b1;
          took_unknown = 1'b1;
        end
        if (symbol_before[lane] && $isunknown(b[lane])) begin
          $display("XTRACE lane %0d b is unknown in core cycle %0d, where an operation of a symbol reads it: %b",
            lane, cycle, b[lane]);
          failed[lane] = 1'b1;
          took_unknown = 1'b1;
        end
        if (!loaded[lane])
          power_up_cycles[lane]++;
      end

      b_before[lane] = b[lane];
      operand_before[lane] = operand_b[lane];
      load_before[lane] = load[lane] !== 1'b0;
      unknown_before[lane] = $isunknown(operand_b[lane]);
      symbol_before[lane] = symbol_load[lane];
      if (reset_seen && bench.core_rst_n === 1'b1 && load_before[lane] && unknown_before[lane])
        trace_sources(lane);
    end

    if (failed != '0) begin
      string reasons;
      reasons = broken_rule ? "load rule broken" : "";
      if (took_unknown)
        reasons = broken_rule ? {reasons, ", never-written state taken"} : "never-written state taken";
      report_lanes();
      $display("XTRACE FAIL: operand B in core cycle %0d, lanes %b: %s", cycle, failed, reasons);
      $fatal(1, "operand B broke its rules");
    end
    runner_before = $sformatf("forward %s, stages valid %b; backward %s, stages valid %b",
      kernel_step(16'(bench.dut.u_engine.u_runner.cycle)), bench.dut.u_engine.u_runner.stage_valid,
      kernel_step(16'(bench.dut.u_smoother.u_runner.cycle)), bench.dut.u_smoother.u_runner.stage_valid);
    reset_before = bench.core_rst_n !== 1'b1;
    reset_between = 1'b0;
    if (bench.core_rst_n === 1'b0)
      reset_seen = 1'b1;
  end

  function automatic bit gained_unknown(logic [23:0] previous, logic [23:0] current);
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if ($isunknown(current[bit_index]) && !$isunknown(previous[bit_index]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // SOURCES
  // Names what the lane's unknown operand B comes from: the selects of the forward program
  // (MUL_COUNT 3) that drive its port now, the register files and the error registers.
  function automatic void trace_sources(int lane);
    $display("XTRACE lane %0d operand B unknown with a load at the end of core cycle %0d (forward pass %0d, kernel cycle %0d, stages valid %b): forward half %s, smoother half %s",
      lane, cycle, bench.dut.u_engine.pass, $clog2(bench.dut.u_engine.cycle), bench.dut.u_engine.stage_valid,
      $isunknown(bench.dut.u_engine.forward_operand[3 * lane + 1]) ? "unknown" : "known",
      $isunknown(bench.dut.u_engine.lane_operand[3 * lane + 1]) ? "unknown" : "known");
    for (int entry = 0; entry < cas_schedule_pkg::select_count(0, 1); entry++) begin
      cas_schedule_pkg::select_t item;
      int source;
      item = cas_schedule_pkg::SELECTS[0][1][entry];
      source = item.source;
      if (item.port == 3 * lane + 1 && bench.dut.u_engine.u_runner.select_enable[entry]) begin
        if (source < cas_schedule_pkg::UNIT_COUNT) begin
          $display("XTRACE   selected: unit result %0d, %s", source,
            $isunknown(bench.dut.u_engine.result[source]) ? "unknown" : "known");
        end else if (source < cas_schedule_pkg::UNIT_COUNT + cas_schedule_pkg::FORWARD_EXTERNAL_COUNT) begin
          $display("XTRACE   selected: external %0d, %s", source - cas_schedule_pkg::UNIT_COUNT,
            $isunknown(bench.dut.u_engine.external[source - cas_schedule_pkg::UNIT_COUNT]) ? "unknown" : "known");
        end else begin
          $display("XTRACE   selected: forward register %0d, %s",
            source - cas_schedule_pkg::UNIT_COUNT - cas_schedule_pkg::FORWARD_EXTERNAL_COUNT,
            $isunknown(bench.dut.u_engine.register_value[source - cas_schedule_pkg::UNIT_COUNT
              - cas_schedule_pkg::FORWARD_EXTERNAL_COUNT]) ? "unknown" : "known");
        end
      end
    end
    for (int index = 0; index < $size(bench.dut.u_engine.register_value); index++) begin
      if ($isunknown(bench.dut.u_engine.register_value[index]))
        $display("XTRACE   forward register %0d unknown (never written)", index);
    end
    for (int index = 0; index < $size(bench.dut.u_smoother.u_runner.register_value); index++) begin
      if ($isunknown(bench.dut.u_smoother.u_runner.register_value[index]))
        $display("XTRACE   smoother register %0d unknown (never written)", index);
    end
    if ($isunknown(bench.dut.u_engine.timing_error)) $display("XTRACE   forward timing_error unknown");
    if ($isunknown(bench.dut.u_engine.phase_error)) $display("XTRACE   forward phase_error unknown");
  endfunction

  // POWER-UP CONTENT
  function automatic void report_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!loaded[lane])
        $display("XTRACE lane %0d b held its power-up content for %0d core cycles and was never loaded", lane,
          power_up_cycles[lane]);
      else if (first_load[lane] < 0)
        $display("XTRACE lane %0d b held its power-up content for %0d core cycles, first loaded during the core reset",
          lane, power_up_cycles[lane]);
      else
        $display("XTRACE lane %0d b held its power-up content for %0d core cycles, first loaded at the end of core cycle %0d",
          lane, power_up_cycles[lane], first_load[lane]);
    end
  endfunction

  final begin
    if (failed == '0) begin
      report_lanes();
      $display("XTRACE PASS: in %0d core cycles b changed only on %0d loads of operations of a symbol and held in %0d, no load brought an unknown bit into it and no operation of a symbol read it unknown",
        cycle, symbol_loads, holds);
    end
  end
endmodule
