# RELEASE 1.3: CO-SIMULATION AGAINST RELEASE 1.2
# The bench drives release 1.2's final netlist as in netlist-bench, and the change's final netlist
# runs beside it on the same inputs. From the first edge at which both resets are released, every
# output port and every connected input pin of each memory macro is compared in four states at
# each rising edge of core_clk and cfg_clk. This is simulation on the bench's stimulus and proves
# nothing beyond it. It stands in for change-release-proof, which the equivalence checker leaves
# undecided.
COSIM_DIR ?= $(CHANGE_DIR)/cosim
COSIM_TOP = tests/cosim/suleja_cas_cosim.sv
COSIM_BENCH = tb/suleja_cas_tb.sv
COSIM_RELEASE = $(FLOW_DIR)/final.v
COSIM_CHANGE = $(CHANGE_FLOW)/final.v
COSIM_MEMORY_MODELS = $(filter %_c2_bm_bist.v,$(NETSIM_MODELS))
COSIM_TIME_LIMIT = $(NETSIM_TIME_LIMIT)
COSIM_JOBS = 4
COSIM_FAULT_TESTS = workload

# The operand B registers of the multiplier lanes hold different values in the two netlists, and
# each run counts the cycles in which they do, to show that its stimulus reached the change.
COSIM_WATCH = u_engine\.g_multiplier\[\d\]\.g_present\.u_multiplier\.b\[\d+\]

.PHONY: change-release-cosim change-release-cosim-fault

# RUN FOLDER
# folder, change netlist. Both netlists are copied first, so a layout rebuilt during the runs
# cannot mix into them. The change's module alone is renamed, and exactly one line may differ.
cosim_copy = [ -f $(COSIM_RELEASE) ] || { echo "cosim: $(COSIM_RELEASE) is missing"; exit 1; }; \
	[ -f $(2) ] || { echo "cosim: $(2) is missing"; exit 1; }; \
	rm -rf $(1) && mkdir -p $(1) && \
	cp $(COSIM_RELEASE) $(1)/release.v && cp $(2) $(1)/change_source.v && \
	echo "cosim: release 1.2 $(COSIM_RELEASE), $$(md5sum < $(1)/release.v | cut -c1-32), $$(date -r $(COSIM_RELEASE) '+%F %T')" && \
	echo "cosim: change $(2), $$(md5sum < $(1)/change_source.v | cut -c1-32), $$(date -r $(2) '+%F %T')"

cosim_prepare = sed 's/^module suleja_cas (/module suleja_cas_change (/' $(1)/$(2) > $(1)/change.v && \
	[ "$$(diff $(1)/$(2) $(1)/change.v | grep -c '^>')" = 1 ] && grep -q '^module suleja_cas_change (' $(1)/change.v || \
		{ echo "cosim: the change's module was not renamed on one line alone"; exit 1; }; \
	python3 scripts/cosim_pins.py $(1)/release.v $(1)/change.v --models $(COSIM_MEMORY_MODELS) \
		--top $(COSIM_TOP) --watch '$(COSIM_WATCH)' --out $(1)/cosim_pins.svh

# RUNS
# folder; the test is the shell's first argument. A run passes only with BENCH PASS, COSIM PASS
# and exit 0, so a time-out or a crash fails it.
cosim_run = start=$$(date +%s.%N); \
	timeout $(COSIM_TIME_LIMIT) $(NETLIST_SIMULATE) $(1)/cache --top suleja_cas_tb --top suleja_cas_cosim \
		$(NETSIM_MODELS) $(1)/release.v $(1)/change.v $(COSIM_BENCH) $(COSIM_TOP) +incdir+$(1) \
		+test=$$0 +cases=tests/cases > $(1)/run.$$0.log 2>&1; \
	echo $$? $$(echo "$$(date +%s.%N) - $$start" | bc) > $(1)/run.$$0.status

# folder, tests. The first run builds the shared compile cache alone, and the others then run up
# to four at a time on one thread each.
cosim_runs = start=$$(date +%s); \
	sh -c '$(call cosim_run,$(1))' $(firstword $(2)); \
	printf '%s\n' $(wordlist 2,$(words $(2)),$(2)) | xargs -r -P $(COSIM_JOBS) -I '{}' sh -c '$(call cosim_run,$(1))' '{}'; \
	passed=0; failed=0; \
	for test in $(2); do \
		read status seconds 2>/dev/null < $(1)/run.$$test.status || { status=none; seconds=0; }; \
		bench=$$(grep -E "^BENCH (PASS|FAIL)" $(1)/run.$$test.log | tail -1); \
		cosim=$$(grep -E "^COSIM (PASS|FAIL)" $(1)/run.$$test.log | tail -1); \
		printf "%-12s %6.1f s  %-11s %s\n" $$test $$seconds "$${bench:-no bench verdict (exit $$status)}" \
			"$${cosim:-COSIM no verdict (exit $$status)}"; \
		if [ "$$bench" = "BENCH PASS" ] && [ "$${cosim%%:*}" = "COSIM PASS" ] && [ "$$status" = 0 ]; then \
			passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s"; [ $$failed -eq 0 ]

change-release-cosim:
	@$(call cosim_copy,$(COSIM_DIR)/release,$(COSIM_CHANGE))
	@$(call cosim_prepare,$(COSIM_DIR)/release,change_source.v)
	@$(call cosim_runs,$(COSIM_DIR)/release,$(NETSIM_TESTS))
	@echo "change-release-cosim: no output or memory pin differs in the bench's $(words $(NETSIM_TESTS)) runs (simulation, not a proof)"

# BROKEN COPY
# Lane 0's operand B registers never load, which must show at a compared pin in the workload run.
change-release-cosim-fault:
	@$(call cosim_copy,$(COSIM_DIR)/fault,$(COSIM_CHANGE))
	@$(CHANGE_FAULT_LANE) $(COSIM_DIR)/fault/change_source.v > $(COSIM_DIR)/fault/change_fault.v
	@[ "$$($(CHANGE_FAULT_COUNT) $(COSIM_DIR)/fault/change_fault.v)" = 24 ] || \
		{ echo "change-release-cosim-fault: lane 0's 24 operand B registers were not all found"; false; }
	@$(call cosim_prepare,$(COSIM_DIR)/fault,change_fault.v)
	@if $(call cosim_runs,$(COSIM_DIR)/fault,$(COSIM_FAULT_TESTS)); then \
		echo "change-release-cosim-fault: the broken netlist passed"; false; fi
	@for test in $(COSIM_FAULT_TESTS); do \
		grep -m 1 "^COSIM FAIL: pin " $(COSIM_DIR)/fault/run.$$test.log || \
			{ echo "change-release-cosim-fault: the $$test run named no differing pin"; exit 1; }; \
	done
	@echo "change-release-cosim-fault: the broken netlist failed as it must"
