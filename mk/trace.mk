# OPERAND TRACE
# A run of the top-level bench in four states from an unknown start, under a top that checks each
# multiplier lane's operand B register (tests/xtrace/operand_x_tb.sv). With the core out of
# reset, b may change only on the load of an operation of a symbol and must take operand B
# there, no load may bring an unknown bit into b, and no operation of a symbol may read b
# unknown. The load of an operation of a symbol comes from the schedule notes' stages and the
# runners' cycle and stage_valid registers, not from the design's own load logic. The run stops
# in the first core cycle that breaks a rule, and names the sources that the lane selected and
# the register-file entries and error registers that no reset or write has set. b has no reset,
# so it holds its power-up content until its first load; each lane's count of those cycles is
# printed. The bench itself stays black-box, since sign-off runs it on netlists and on a
# flattened copy of the RTL.
TRACE_DIR ?= build/trace
TRACE_TEST ?= workload

.PHONY: operand-trace operand-trace-mutant

# Arguments: folder, RTL files, bench, trace top. The run's exit status is kept beside its log.
operand_trace_run = rm -rf $(1) && mkdir -p $(1) && \
	{ timeout $(CHECK_TIME_LIMIT) $(SIMULATE) operand_x_tb $(CELL_MODELS) $(2) $(3) $(4) \
		+test=$(TRACE_TEST) +cases=tests/cases > $(1)/sim.log 2>&1; echo $$? > $(1)/status; } && \
	grep -E "^XTRACE (lane|  selected|PASS|FAIL)|^BENCH (PASS|FAIL)" $(1)/sim.log; true

# A pass needs a clean exit, the bench's own pass, the check's pass and a line for every lane.
operand_trace_passed = [ "$$(cat $(1)/status)" = 0 ] && grep -q "^BENCH PASS" $(1)/sim.log && \
	grep -q "^XTRACE PASS" $(1)/sim.log && ! grep -q "^XTRACE FAIL" $(1)/sim.log && \
	[ "$$(grep -cE '^XTRACE lane [0-2] b held its power-up content' $(1)/sim.log)" = 3 ]

operand-trace:
	@$(call operand_trace_run,$(TRACE_DIR),$(CHECK_RTL_FILES),tb/suleja_cas_tb.sv,tests/xtrace/operand_x_tb.sv)
	@$(call operand_trace_passed,$(TRACE_DIR)) || \
		{ echo "operand-trace: FAIL (exit $$(cat $(TRACE_DIR)/status), see $(TRACE_DIR)/sim.log)"; false; }
	@echo "operand-trace: pass"

# The sign-off command's mutant 107: in the backward runner's load logic, cycle[0] stuck at 1 in
# 'cycle[item.cycle] && stage_valid[item.stage]'. No port shows it, and the bench passes it; the
# rule must catch it. A copy of the RTL takes the mutant in the runner module, for the backward
# program only.
TRACE_MUTANT_DIR ?= build/trace_mutant
operand-trace-mutant:
	@rm -rf $(TRACE_MUTANT_DIR) && mkdir -p $(TRACE_MUTANT_DIR) && cp -r rtl $(TRACE_MUTANT_DIR)/
	@sed -i 's/if (cycle\[item\.cycle\] && stage_valid\[item\.stage\]) begin/if ((cycle[item.cycle] || (PROGRAM == cas_schedule_pkg::PROGRAM_BACKWARD \&\& item.cycle == 0)) \&\& stage_valid[item.stage]) begin/' \
		$(TRACE_MUTANT_DIR)/rtl/cas_schedule_runner.sv
	@grep -q "item.cycle == 0" $(TRACE_MUTANT_DIR)/rtl/cas_schedule_runner.sv || \
		{ echo "operand-trace-mutant: the mutant did not apply"; false; }
	@$(call operand_trace_run,$(TRACE_MUTANT_DIR)/trace,$(patsubst rtl/%,$(TRACE_MUTANT_DIR)/rtl/%,$(CHECK_RTL_FILES)),tb/suleja_cas_tb.sv,tests/xtrace/operand_x_tb.sv)
	@if $(call operand_trace_passed,$(TRACE_MUTANT_DIR)/trace); then \
		echo "operand-trace-mutant: the check passed the mutant"; false; fi
	@grep -qE "^XTRACE FAIL: operand B in core cycle [0-9]+, lanes [01]+: load rule broken" $(TRACE_MUTANT_DIR)/trace/sim.log || \
		{ echo "operand-trace-mutant: the run gave no failure verdict (exit $$(cat $(TRACE_MUTANT_DIR)/trace/status))"; false; }
	@grep -q "^BENCH PASS" $(TRACE_MUTANT_DIR)/trace/sim.log && echo "operand-trace-mutant: the bench passes the mutant" || true
	@echo "operand-trace-mutant: the rule caught the mutant"
