# RELEASE 1.3: OWN CHECKS
# Release 1.2's own checks run again on the change's layout, in a second make that names the
# change's files and output folders of their own. That make names the layout folder by its
# absolute path: flow/flow.mk then makes its stage rules for a name that mk/change.mk does not
# use, so neither file's recipes for the change's layout are overridden. Every layout file of the
# change is held old by -o under both names, and so is release 1.2's routed database, so that no
# check can start a layout stage of either.
CHANGE_CHECKS_DIR = $(CHANGE_DIR)/checks
CHANGE_SPARES_USED = $(CHANGE_FLOW)/spares_used.txt
CHANGE_LAYOUT_FILES = stamps/route.hash change_spliced.def final.odb final.def final.v unfilled.gds \
	final.gds fill.gds fill_rects.txt filled.odb final_signoff.odb
CHANGE_HOLD = $(foreach folder,$(CHANGE_FLOW) $(abspath $(CHANGE_FLOW)),$(addprefix -o $(folder)/,$(CHANGE_LAYOUT_FILES))) \
	-o $(FLOW_DIR)/final.odb

CHANGE_CHECK_FLAGS = --no-print-directory $(CHANGE_HOLD) FLOW_DIR=$(abspath $(CHANGE_FLOW)) \
	CHECKS_DIR=$(CHANGE_CHECKS_DIR) SCAN_NETLIST=$(CHANGE_FLOW)/final.v RESET_NETLIST=$(CHANGE_FLOW)/final.v \
	CHECK_RTL_FILES="$(CHANGE_RTL_FILES)" RESET_FEED_PORT=$(CHANGE_SRC)/rtl/cas_feed_port.sv \
	TOPMETAL2_DEF=$(CHANGE_FLOW)/final.def TOPMETAL2_GDS=$(CHANGE_FLOW)/final.gds \
	NETSIM_DIR=$(CHANGE_DIR)/netsim NETSIM_BENCH=$(CHANGE_SRC)/tb/suleja_cas_tb.sv \
	FILL_TIMING_DIR=$(CHANGE_DIR)/fill_timing CLOCK_DIR=$(CHANGE_DIR)/clock CLOCK_SOURCE_DEF=$(CHANGE_FLOW)/filled.def

CHANGE_RERUN = scan-check scan-check-fault reset-check reset-check-fault topmetal2-check topmetal2-check-fault \
	netlist-bench netlist-bench-fault fill-timing fill-timing-fault fill-isolation fill-isolation-fault \
	memory-gds-check memory-gds-check-fault

.PHONY: $(addprefix change-,$(CHANGE_RERUN)) change-floorplan-routed change-floorplan-routed-fault \
	change-clock-check change-clock-check-fault change-lef-check change-lef-check-fault

# RELEASE 1.2'S CHECKS ON THE CHANGE
$(addprefix change-,$(CHANGE_RERUN)): change-%:
	@$(MAKE) $(CHANGE_CHECK_FLAGS) $*

# FLOORPLAN AND SPARES
# The routed check of release 1.2, with the spares that the change took named as used; the
# floorplan DEF is release 1.2's, since the change keeps its placement. The DEF and the list are
# copied first, so that both come from one build of the change.
CHANGE_FLOORPLAN_DIR = $(CHANGE_CHECKS_DIR)/floorplan
CHANGE_FLOORPLAN_UNUSED = spare_c20_nand2_0 nand2 20

# folder, DEF, list of used spares, log
change_floorplan = CHECK_DEF=$(2) CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/pdn.def CHECK_ROUTED=1 CHECK_SPARES_USED=$(3) \
	openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > $(1)/$(4).log 2>&1

change-floorplan-routed:
	@rm -rf $(CHANGE_FLOORPLAN_DIR)/check && mkdir -p $(CHANGE_FLOORPLAN_DIR)/check
	@cp $(CHANGE_FLOW)/final.def $(CHANGE_SPARES_USED) $(CHANGE_FLOORPLAN_DIR)/check/
	@echo "change-floorplan-routed: $(CHANGE_FLOW)/final.def, used spares from $(CHANGE_SPARES_USED)"
	@$(call change_floorplan,$(CHANGE_FLOORPLAN_DIR)/check,$(CHANGE_FLOORPLAN_DIR)/check/final.def,$(CHANGE_FLOORPLAN_DIR)/check/spares_used.txt,routed); \
		status=$$?; grep -E "^(PASS|FAIL|CHECK|SKIP|    )" $(CHANGE_FLOORPLAN_DIR)/check/routed.log; exit $$status

# Three bad inputs, each of which must fail on its own item: a copy of the DEF with one spare input
# left floating, a list that leaves out the first used spare, and a list that adds a spare still
# on its ties.
change-floorplan-routed-fault:
	@rm -rf $(CHANGE_FLOORPLAN_DIR)/fault && mkdir -p $(CHANGE_FLOORPLAN_DIR)/fault
	@cp $(CHANGE_FLOW)/final.def $(CHANGE_SPARES_USED) $(CHANGE_FLOORPLAN_DIR)/fault/
	@FAULT=floating CHECK_DEF=$(CHANGE_FLOORPLAN_DIR)/fault/final.def FAULT_DEF=$(CHANGE_FLOORPLAN_DIR)/fault/floating.def \
		openroad -exit -no_init scripts/check_floorplan_fault.tcl > $(CHANGE_FLOORPLAN_DIR)/fault/floating_write.log 2>&1 || \
		{ tail $(CHANGE_FLOORPLAN_DIR)/fault/floating_write.log; exit 1; }
	@awk '/^spares used: / { $$3 = $$3 - 1 } /^spare_/ && !dropped { dropped = 1; next } { print }' \
		$(CHANGE_FLOORPLAN_DIR)/fault/spares_used.txt > $(CHANGE_FLOORPLAN_DIR)/fault/unlisted.txt
	@awk '/^spares used: / { $$3 = $$3 + 1 } { print } END { print "$(CHANGE_FLOORPLAN_UNUSED) 0.00 0.00 0.0 still tied" }' \
		$(CHANGE_FLOORPLAN_DIR)/fault/spares_used.txt > $(CHANGE_FLOORPLAN_DIR)/fault/added.txt
	@failed=0; \
	for fault in "floating:floating.def:spares_used.txt:spare inputs tied" "unlisted:final.def:unlisted.txt:spare inputs tied" \
			"added:final.def:added.txt:used spares off the ties"; do \
		name=$${fault%%:*}; rest=$${fault#*:}; def=$${rest%%:*}; rest=$${rest#*:}; list=$${rest%%:*}; item=$${rest#*:}; \
		if $(call change_floorplan,$(CHANGE_FLOORPLAN_DIR)/fault,$(CHANGE_FLOORPLAN_DIR)/fault/$$def,$(CHANGE_FLOORPLAN_DIR)/fault/$$list,$$name); then \
			echo "change-floorplan-routed-fault: the $$name copy passed"; failed=1; continue; fi; \
		grep -E "^(FAIL|    )" $(CHANGE_FLOORPLAN_DIR)/fault/$$name.log | head -4 | sed "s/^/$$name copy: /"; \
		grep -q "^FAIL $$item" $(CHANGE_FLOORPLAN_DIR)/fault/$$name.log || \
			{ echo "change-floorplan-routed-fault: the $$name copy does not fail $$item"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] && echo "change-floorplan-routed-fault: every copy failed as it must"

# CLOCK TREE
# The change keeps release 1.2's tree. Beyond the limits of make clock-check, each corner and mode
# must show the same count of tree pins and a slowest tree pin no slower than release 1.2's, whose
# figures come from its own run of make clock-check on its present layout. The figures are read
# from the lists of every tree pin's slew, to 0.1 ps, since the 1 ps of the check's summary line
# turns over on far less.
CHANGE_CLOCK_DIR = $(CHANGE_DIR)/clock

# release 1.2's folder, the change's folder
clock_compare = awk 'BEGIN { failed = 0 } \
	FNR == 1 && $$0 != "slew pin cell" { bad[FILENAME] = 1 } \
	FNR == 2 { worst[FILENAME] = $$1; pin[FILENAME] = $$2 } \
	FNR > 1 { pins[FILENAME]++ } \
	END { \
		for (i = 1; i < ARGC; i += 2) { \
			release = ARGV[i]; change = ARGV[i + 1]; name = change; sub(/.*\//, "", name); sub(/_slews\.txt$$/, "", name); sub(/_/, " ", name); \
			if (!(release in worst) || !(change in worst) || (release in bad) || (change in bad)) { print "FAIL " name ": a slew list is missing or unread"; failed++; continue } \
			line = sprintf("%s: %d tree pins, slowest %.4f ns at %s; release 1.2 %d, %.4f ns at %s", name, \
				pins[change], worst[change], pin[change], pins[release], worst[release], pin[release]); \
			if (pins[change] != pins[release] || worst[change] > worst[release]) { print "FAIL " line; failed++ } else print "PASS " line; \
		} \
		exit (failed > 0) }' $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(1)/$(corner)_$(mode)_slews.txt $(2)/$(corner)_$(mode)_slews.txt))

change-clock-check:
	@cmp -s $(CLOCK_SOURCE_DEF) $(CLOCK_DIR)/check/final.def || \
		{ echo "change-clock-check: $(CLOCK_DIR)/check does not hold release 1.2's present layout, run make clock-check"; false; }
	@$(MAKE) $(CHANGE_CHECK_FLAGS) clock-check
	@$(call clock_compare,$(CLOCK_DIR)/check,$(CHANGE_CLOCK_DIR)/check) || \
		{ echo "change-clock-check: FAIL against release 1.2's tree"; false; }
	@echo "change-clock-check: PASS against release 1.2's tree"

# The fault runs of make clock-check on the change's DEF, then a copy of the change's slew lists
# whose slowest tree pin at the slow corner in the functional mode is 0.1 ps slower, which must
# fail the comparison there alone. It needs the lists of make change-clock-check.
change-clock-check-fault:
	@$(MAKE) $(CHANGE_CHECK_FLAGS) clock-check-fault
	@rm -rf $(CHANGE_CLOCK_DIR)/fault_compare && mkdir -p $(CHANGE_CLOCK_DIR)/fault_compare
	@cp $(CHANGE_CLOCK_DIR)/check/*_slews.txt $(CHANGE_CLOCK_DIR)/fault_compare/
	@awk 'FNR == 2 { $$1 = sprintf("%.4f", $$1 + 0.0001) } { print }' \
		$(CHANGE_CLOCK_DIR)/check/slow_func_slews.txt > $(CHANGE_CLOCK_DIR)/fault_compare/slow_func_slews.txt
	@if $(call clock_compare,$(CLOCK_DIR)/check,$(CHANGE_CLOCK_DIR)/fault_compare) > $(CHANGE_CLOCK_DIR)/fault_compare/compare.log; then \
		echo "change-clock-check-fault: the slower copy passed"; false; fi
	@grep "^FAIL" $(CHANGE_CLOCK_DIR)/fault_compare/compare.log
	@[ "$$(grep -c '^FAIL' $(CHANGE_CLOCK_DIR)/fault_compare/compare.log)" = 1 ] && \
		grep -q "^FAIL slow func: .* tree pins, slowest" $(CHANGE_CLOCK_DIR)/fault_compare/compare.log || \
		{ echo "change-clock-check-fault: the copy did not fail on the slow functional figure alone"; false; }
	@echo "change-clock-check-fault: the slower copy failed as it must"

# ABSTRACT
# The change's views come from mk/views.mk's make for the change; the antenna table reads the
# change's routed database.
change-lef-check change-lef-check-fault: change-lef-%:
	@[ -n "$(CHANGE_VIEWS_FLAGS)" ] || { echo "change-lef-$*: mk/views.mk names no views of the change"; false; }
	@$(MAKE) $(CHANGE_VIEWS_FLAGS) ANTENNA_FLOW_DIR=$(CHANGE_FLOW) lef-$*

# OWN CHECKS OF THE CHANGE
# Each with its key in signoff/pending, where the configuration's name goes in front (mk/signoff.mk).
CHANGE_OWN_CHECKS = change-scan-check:scan_check change-scan-check-fault:scan_check \
	change-reset-check:reset_check change-reset-check-fault:reset_check \
	change-topmetal2-check:topmetal2_check change-topmetal2-check-fault:topmetal2_check \
	change-floorplan-routed:floorplan_check change-floorplan-routed-fault:floorplan_check \
	change-clock-check:clock_skew change-clock-check-fault:clock_skew \
	change-views-check:views_check change-views-check-fault:views_check \
	change-lef-check:lef_check change-lef-check-fault:lef_check \
	change-netlist-bench:netlist_bench change-netlist-bench-fault:netlist_bench \
	change-equivalence-final:equivalence_final change-equivalence-final-fault:equivalence_final \
	change-release-proof:release_proof change-release-proof-fault:release_proof \
	change-release-cosim:release_cosim change-release-cosim-fault:release_cosim \
	change-operand-trace:operand_trace change-operand-trace-fault:operand_trace change-operand-trace-mutant:operand_trace \
	mask-xor:mask_xor mask-xor-fault:mask_xor \
	change-fill-timing:fill_timing change-fill-timing-fault:fill_timing \
	change-fill-isolation:fill_isolation change-fill-isolation-fault:fill_isolation \
	change-memory-gds-check:memory_gds change-memory-gds-check-fault:memory_gds
