// Four-state trace of the multiplier lanes' operand registers under the top-level bench.
// The bench is a child here, so its stimulus and checks run unchanged; this top only watches.
// From an unknown start, a register that no reset or write has set holds X, and an operand
// register that takes it shows which lane reads state that the design never wrote.
module operand_x_tb;
  suleja_cas_tb bench ();

  localparam int LANES = 3;
  logic [23:0] b [LANES];
  logic [LANES-1:0] seen_x;
  longint cycle;

  assign b[0] = bench.dut.u_engine.g_multiplier[0].g_present.u_multiplier.b;
  assign b[1] = bench.dut.u_engine.g_multiplier[1].g_present.u_multiplier.b;
  assign b[2] = bench.dut.u_engine.g_multiplier[2].g_present.u_multiplier.b;

  initial begin
    seen_x = '0;
    cycle = 0;
  end

  // Count core cycles after the core reset has risen, and report each lane's first and last X.
  always @(posedge bench.core_clk) begin
    if (bench.core_rst_n === 1'b1) begin
      cycle <= cycle + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(b[lane])) begin
          if (!seen_x[lane]) begin
            $display("XTRACE lane %0d b first unknown in core cycle %0d: %b", lane, cycle, b[lane]);
          end
          seen_x[lane] <= 1'b1;
        end
      end
    end
  end

  // At the first unknown operand B of a lane, name the unknown sources: the forward and smoother
  // register files, the forward pass's error registers and the lane's two operand halves.
  logic [LANES-1:0] traced;
  initial traced = '0;

  always @(negedge bench.core_clk) begin
    if (bench.core_rst_n === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!traced[lane] && $isunknown(bench.dut.u_engine.operand[3 * lane + 1])) begin
          traced[lane] <= 1'b1;
          $display("XTRACE lane %0d operand B unknown before core cycle %0d (forward pass %0d, kernel cycle %0d, stages valid %b): forward half %s, smoother half %s",
            lane, cycle, bench.dut.u_engine.pass, $clog2(bench.dut.u_engine.cycle), bench.dut.u_engine.stage_valid, $isunknown(bench.dut.u_engine.forward_operand[3 * lane + 1]) ? "unknown" : "known",
            $isunknown(bench.dut.u_engine.lane_operand[3 * lane + 1]) ? "unknown" : "known");
          // The forward program's selects (variant 1, MUL_COUNT 3) that drive this port now.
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
            if ($isunknown(bench.dut.u_engine.register_value[index])) begin
              $display("XTRACE   forward register %0d unknown (never written)", index);
            end
          end
          for (int index = 0; index < $size(bench.dut.u_smoother.u_runner.register_value); index++) begin
            if ($isunknown(bench.dut.u_smoother.u_runner.register_value[index])) begin
              $display("XTRACE   smoother register %0d unknown (never written)", index);
            end
          end
          if ($isunknown(bench.dut.u_engine.timing_error)) $display("XTRACE   forward timing_error unknown");
          if ($isunknown(bench.dut.u_engine.phase_error)) $display("XTRACE   forward phase_error unknown");
        end
      end
    end
  end

  final begin
    for (int lane = 0; lane < LANES; lane++) begin
      $display("XTRACE lane %0d b %s", lane, seen_x[lane] ? "took unknown values" : "never unknown");
    end
  end
endmodule
