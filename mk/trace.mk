# OPERAND TRACE
# The workload run of the top-level bench on the RTL, in four states from an unknown start, with a
# top that watches each multiplier lane's operand B register (tests/xtrace/operand_x_tb.sv). It
# prints the first core cycle in which a lane's operand B is unknown and the register-file entries
# and error registers that are unknown at that moment: state that no reset or write has set. It is
# a trace behind doc/checks.rst (The rtl check in whole runs), not a pass or fail check; it fails
# only when the run itself gives no verdict or no trace.
TRACE_DIR = build/trace
TRACE_TEST ?= workload

.PHONY: operand-trace
operand-trace:
	@rm -rf $(TRACE_DIR) && mkdir -p $(TRACE_DIR)
	@timeout $(CHECK_TIME_LIMIT) $(SIMULATE) operand_x_tb $(CELL_MODELS) $(CHECK_RTL_FILES) tb/suleja_cas_tb.sv \
		tests/xtrace/operand_x_tb.sv +test=$(TRACE_TEST) +cases=tests/cases > $(TRACE_DIR)/sim.log 2>&1; status=$$?; \
		grep -E "^XTRACE lane [0-9] (operand|b first)|^XTRACE   selected|^BENCH (PASS|FAIL)" $(TRACE_DIR)/sim.log; \
		grep -q "^BENCH PASS" $(TRACE_DIR)/sim.log && [ $$status -eq 0 ] && grep -q "^XTRACE lane 0 b " $(TRACE_DIR)/sim.log || \
		{ echo "operand-trace: the run gave no verdict or no trace (exit $$status, see $(TRACE_DIR)/sim.log)"; false; }
