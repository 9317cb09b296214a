CLOCK_DIR = build/clock
CLOCK_SOURCE_DEF ?= build/flow/final.def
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
