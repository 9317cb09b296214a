CLOCK_DIR = build/clock
# The copy of the routed DEF that carries the fill as wiring, so that the check counts the fill.
CLOCK_SOURCE_DEF ?= build/flow/filled.def
CLOCK_CORNERS = slow typ fast
CLOCK_MODES = func shift
CLOCK_THREADS = 3

.PHONY: clock-check clock-check-fault clock-check-fault-slew

# Capacitance of each corner against the nominal extraction, the same factors as the timing views'.
CLOCK_CAPACITANCES = slow:$(VIEWS_CAPACITANCE_slow) typ:$(VIEWS_CAPACITANCE_typ) fast:$(VIEWS_CAPACITANCE_fast)

# one openroad session for a corner and a mode: folder, DEF, corner, mode
clock_session = CLOCK_CAPACITANCE=$$(echo " $(CLOCK_CAPACITANCES) " | sed -n "s/.* $(3):\([^ ]*\) .*/\1/p") CLOCK_CORNER=$(3) CLOCK_MODE=$(4) CLOCK_DEF=$(2) CLOCK_OUT=$(1) \
	openroad -exit -no_init -threads $(CLOCK_THREADS) scripts/check_clock_tree.tcl > $(1)/$(3)_$(4).log 2>&1

# CLOCK TREE
# The DEF is copied first, since the layout stages rewrite it in place. Every corner and mode runs
# before the verdict, and a session that ends without a verdict line counts as failed.
clock-check:
	@rm -rf $(CLOCK_DIR)/check && mkdir -p $(CLOCK_DIR)/check
	@cp $(CLOCK_SOURCE_DEF) $(CLOCK_DIR)/check/final.def
	@echo "clock-check: $(CLOCK_SOURCE_DEF)"
	@failed=""; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		$(call clock_session,$(CLOCK_DIR)/check,$(CLOCK_DIR)/check/final.def,$${corner},$${mode}); status=$$?; \
		grep -E "^(views|clock [^ ]+|slew):|^    " $(CLOCK_DIR)/check/$${corner}_$$mode.log; \
		grep -E "^(PASS|FAIL) " $(CLOCK_DIR)/check/$${corner}_$$mode.log || echo "FAIL $$corner $$mode: no verdict (exit $$status)"; \
		grep -q "^PASS " $(CLOCK_DIR)/check/$${corner}_$$mode.log && [ $$status -eq 0 ] || failed="$$failed $$corner/$$mode"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "clock-check: FAIL at$$failed"; false; else echo "clock-check: PASS"; fi

# A copy of the DEF in which one leaf buffer of core_clk that clocks flops has lost its output. The
# flops behind it are then unclocked, and the check must fail at the slow corner.
clock-check-fault:
	@rm -rf $(CLOCK_DIR)/fault && mkdir -p $(CLOCK_DIR)/fault
	@cp $(CLOCK_SOURCE_DEF) $(CLOCK_DIR)/fault/intact.def
	@awk '!done && /^    - clknet_leaf_[0-9]+_core_clk \( clkbuf_leaf_[0-9]+_core_clk X \) .*_DFF/ \
		{ sub(/\( clkbuf_leaf_[0-9]+_core_clk X \) /, ""); done = 1 } { print }' \
		$(CLOCK_DIR)/fault/intact.def > $(CLOCK_DIR)/fault/final.def
	@[ $$(diff $(CLOCK_DIR)/fault/intact.def $(CLOCK_DIR)/fault/final.def | grep -c '^<') -eq 1 ] || \
		{ echo "clock-check-fault: no leaf buffer of core_clk was found to detach"; false; }
	@diff $(CLOCK_DIR)/fault/intact.def $(CLOCK_DIR)/fault/final.def | awk '/^>/ { print "clock-check-fault: net " $$3 " has lost its driver" }'
	@if $(call clock_session,$(CLOCK_DIR)/fault,$(CLOCK_DIR)/fault/final.def,slow,func); then \
		echo "clock-check-fault: the broken DEF passed"; false; fi
	@grep -E "^    |^(PASS|FAIL) " $(CLOCK_DIR)/fault/slow_func.log
	@grep -q "not reached from a clock port" $(CLOCK_DIR)/fault/slow_func.log || \
		{ echo "clock-check-fault: the check failed, but not on the unclocked flops"; false; }
	@echo "clock-check-fault: the broken DEF failed as it must"
	@$(MAKE) --no-print-directory clock-check-fault-slew

# A copy of the functional constraints whose clock-path limit is lowered to 0.10 ns, below the
# slowest edges of the tree. The check must fail at the slow corner on that limit.
clock-check-fault-slew:
	@rm -rf $(CLOCK_DIR)/fault_slew && mkdir -p $(CLOCK_DIR)/fault_slew
	@cp $(CLOCK_SOURCE_DEF) $(CLOCK_DIR)/fault_slew/final.def
	@sed 's/^set_max_transition -clock_path [0-9.]* /set_max_transition -clock_path 0.10 /' $(FUNC_SDC) \
		> $(CLOCK_DIR)/fault_slew/func.sdc
	@grep -q "^set_max_transition -clock_path 0.10 " $(CLOCK_DIR)/fault_slew/func.sdc || \
		{ echo "clock-check-fault-slew: no clock-path limit found to lower"; false; }
	@if CLOCK_SDC=$(CLOCK_DIR)/fault_slew/func.sdc $(call clock_session,$(CLOCK_DIR)/fault_slew,$(CLOCK_DIR)/fault_slew/final.def,slow,func); then \
		echo "clock-check-fault-slew: the lowered limit passed"; false; fi
	@grep -E "^    |^(PASS|FAIL) " $(CLOCK_DIR)/fault_slew/slow_func.log
	@grep -q "^FAIL slow func: .*slew [0-9.]* ns at .* over 0.100" $(CLOCK_DIR)/fault_slew/slow_func.log || \
		{ echo "clock-check-fault-slew: the check failed, but not on the clock-path transition"; false; }
	@echo "clock-check-fault-slew: the lowered limit failed as it must"

# TIMING WITH THE FILL
# The routed layout is timed at each corner in each mode twice with the same extraction: once from
# the DEF without fill, as sign-off extracts it, and once from the copy that carries the fill as
# grounded wiring. The table shows what the fill changes; a session without its figures fails.
FILL_TIMING_DIR = build/fill_timing
FILL_TIMING_CASES = $(foreach def,final filled,$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(def):$(corner):$(mode))))

.PHONY: fill-timing
fill-timing: $(FLOW_DIR)/filled.odb
	@rm -rf $(FILL_TIMING_DIR) && mkdir -p $(FILL_TIMING_DIR)
	@echo "$(FILL_TIMING_CASES)" | tr ' ' '\n' | xargs -P 4 -I{} sh -c 'set -- $$(echo {} | tr : " "); \
		FILL_DEF=$(FLOW_DIR)/$$1.def FILL_CORNER=$$2 FILL_MODE=$$3 FILL_OUT=$(FILL_TIMING_DIR)/$$1_$$2_$$3.txt \
		FILL_CAPACITANCE=$$(echo " $(CLOCK_CAPACITANCES) " | sed -n "s/.* $$2:\([^ ]*\) .*/\1/p") \
		openroad -exit -no_init -threads 3 scripts/fill_timing.tcl > $(FILL_TIMING_DIR)/$$1_$$2_$$3.log 2>&1'
	@python3 scripts/fill_timing.py $(FILL_TIMING_DIR) $(CLOCK_CORNERS) -- $(CLOCK_MODES)

# The filled copy timed at the slow corner with three times the capacitance of the slow extraction
# must miss setup, and the table must then fail.
.PHONY: fill-timing-fault
fill-timing-fault: $(FLOW_DIR)/filled.odb
	@rm -rf $(FILL_TIMING_DIR)/fault && mkdir -p $(FILL_TIMING_DIR)/fault
	@FILL_DEF=$(FLOW_DIR)/filled.def FILL_CORNER=slow FILL_MODE=func FILL_CAPACITANCE=3.36 \
		FILL_OUT=$(FILL_TIMING_DIR)/fault/filled_slow_func.txt openroad -exit -no_init -threads 8 scripts/fill_timing.tcl \
		> $(FILL_TIMING_DIR)/fault/filled_slow_func.log 2>&1 || { tail $(FILL_TIMING_DIR)/fault/filled_slow_func.log; false; }
	@cp $(FILL_TIMING_DIR)/final_slow_func.txt $(FILL_TIMING_DIR)/fault/ 2>/dev/null || \
		{ echo "fill-timing-fault: run make fill-timing first"; false; }
	@if python3 scripts/fill_timing.py $(FILL_TIMING_DIR)/fault slow -- func; then \
		echo "fill-timing-fault: the tripled capacitance passed"; false; \
	else echo "fill-timing-fault: the tripled capacitance failed as it must"; fi

# POWER WITH THE FILL
# The typical corner's power in the functional mode, with the activity of the sign-off command's
# workload simulation (its folder from make signoff), on one extraction of the DEF without fill and
# one of the copy that carries the fill as grounded wiring. A measurement, with no bar: it fails
# where a figure or a pin's activity is missing.
FILL_POWER_DIR = build/fill_power
FILL_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl

.PHONY: fill-power fill-power-fault
fill-power: $(FLOW_DIR)/filled.odb
	@test -f $(FILL_ACTIVITY) || { echo "fill-power: no activity file $(FILL_ACTIVITY); run make signoff first"; false; }
	@rm -rf $(FILL_POWER_DIR) && mkdir -p $(FILL_POWER_DIR)
	@echo "final filled" | tr ' ' '\n' | xargs -P 2 -I{} sh -c 'FILL_DEF=$(FLOW_DIR)/{}.def \
		FILL_OUT=$(FILL_POWER_DIR)/{}.txt FILL_ACTIVITY=$(FILL_ACTIVITY) \
		openroad -exit -no_init -threads 4 scripts/fill_power.tcl > $(FILL_POWER_DIR)/{}.log 2>&1 || \
		{ grep "^FAIL" $(FILL_POWER_DIR)/{}.log || tail -5 $(FILL_POWER_DIR)/{}.log; exit 1; }'
	@awk '$$1 == "total_mw" { total[FILENAME] = $$2 } $$1 == "switching_mw" { switching[FILENAME] = $$2 } \
		END { a = "$(FILL_POWER_DIR)/final.txt"; b = "$(FILL_POWER_DIR)/filled.txt"; \
		if (!(a in total) || !(b in total) || !(a in switching) || !(b in switching)) { print "fill-power: a figure is missing"; exit 1 } \
		printf "fill-power: typical, func: without fill %.3f mW (switching %.3f), with fill %.3f mW (switching %.3f), +%.3f mW (%.2f%%)\n", \
			total[a], switching[a], total[b], switching[b], total[b] - total[a], 100 * (total[b] - total[a]) / total[a] }' \
		$(FILL_POWER_DIR)/final.txt $(FILL_POWER_DIR)/filled.txt

# An activity file that sets nothing must stop the measurement.
fill-power-fault: $(FLOW_DIR)/filled.odb
	@rm -rf $(FILL_POWER_DIR)/fault && mkdir -p $(FILL_POWER_DIR)/fault
	@echo "# no activity" > $(FILL_POWER_DIR)/fault/activity.tcl
	@if FILL_DEF=$(FLOW_DIR)/filled.def FILL_OUT=$(FILL_POWER_DIR)/fault/filled.txt FILL_ACTIVITY=$(FILL_POWER_DIR)/fault/activity.tcl \
		openroad -exit -no_init -threads 4 scripts/fill_power.tcl > $(FILL_POWER_DIR)/fault/filled.log 2>&1; then \
		echo "fill-power-fault: an empty activity file passed"; false; fi
	@grep "^FAIL fill power: .* pins have no activity" $(FILL_POWER_DIR)/fault/filled.log || \
		{ echo "fill-power-fault: the run failed, but not on the activity"; false; }
	@echo "fill-power-fault: an empty activity file failed as it must"
