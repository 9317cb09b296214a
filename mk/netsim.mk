NETSIM_DIR = build/netsim
NETSIM_NETLIST ?= $(FLOW_DIR)/final.v
NETSIM_BENCH ?= tb/suleja_cas_tb.sv
NETSIM_TESTS = workload stalls carriers resets reset_cut registers phase_wrap wide_prior soft_reset decoder capture owed \
	llr_timeout_write burst_end_buffer status_events soft_reset_end carrier_last_word
NETSIM_TIME_LIMIT = 900
NETSIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETSIM_MODELS = $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach size,256x64 512x64 512x16,$(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	$(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETSIM_FAULT_FLOP = u_core_reset.stage_first$$_DFF_PN0_

.PHONY: netlist-bench netlist-bench-fault

# BENCH RUNS
# folder, netlist, tests. A run passes only with BENCH PASS and exit 0, so a time-out fails it.
netsim_runs = mkdir -p $(1) && passed=0; failed=0; \
	for test in $(3); do \
		start=$$(date +%s.%N); \
		timeout $(NETSIM_TIME_LIMIT) $(NETLIST_SIMULATE) $(1)/cache --top suleja_cas_tb $(NETSIM_MODELS) $(2) \
			$(NETSIM_BENCH) +test=$$test +cases=tests/cases > $(1)/run.$$test.log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(1)/run.$$test.log | tail -1); \
		printf "%-18s %7.1f s  %s\n" $$test $$seconds "$${verdict:-no verdict (exit $$status)}"; \
		if [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The netlist is copied first, so a layout rebuilt during the runs cannot mix into them.
netlist-bench:
	@[ -f $(NETSIM_NETLIST) ] || { echo "netlist-bench: $(NETSIM_NETLIST) is missing"; false; }
	@rm -rf $(NETSIM_DIR)/bench && mkdir -p $(NETSIM_DIR)/bench
	@cp $(NETSIM_NETLIST) $(NETSIM_DIR)/bench/netlist.v
	@echo "netlist-bench: $(NETSIM_NETLIST)"
	@$(call netsim_runs,$(NETSIM_DIR)/bench,$(NETSIM_DIR)/bench/netlist.v,$(NETSIM_TESTS))

# A copy whose first core reset synchronizer flop takes a constant 0 must fail the stalls run,
# because the core then never leaves reset.
netlist-bench-fault:
	@[ -f $(NETSIM_NETLIST) ] || { echo "netlist-bench-fault: $(NETSIM_NETLIST) is missing"; false; }
	@rm -rf $(NETSIM_DIR)/bench_fault && mkdir -p $(NETSIM_DIR)/bench_fault
	@python3 scripts/tie_flop_input.py $(NETSIM_NETLIST) --instance '$(NETSIM_FAULT_FLOP)' \
		--out $(NETSIM_DIR)/bench_fault/netlist.v
	@if $(call netsim_runs,$(NETSIM_DIR)/bench_fault,$(NETSIM_DIR)/bench_fault/netlist.v,stalls); then \
		echo "netlist-bench-fault: the broken netlist passed"; false; fi
	@grep -q "^BENCH FAIL" $(NETSIM_DIR)/bench_fault/run.stalls.log || \
		{ echo "netlist-bench-fault: the run gave no verdict"; false; }
	@echo "netlist-bench-fault: the broken netlist failed as it must"
