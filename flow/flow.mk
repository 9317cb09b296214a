SYNTH_DIR = build/synth
FLOW_DIR = build/flow
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO_CELLS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
view = $(or $(wildcard $(PLATFORM)/$(1)),$(KIT)/$(2))
SLOW_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach cell,$(MACRO_CELLS),$(call view,lib/$(cell)_slow_1p08V_125C.lib,sg13g2_sram/lib/$(cell)_slow_1p08V_125C.lib))
LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach cell,$(MACRO_CELLS),$(call view,lef/$(cell).lef,sg13g2_sram/lef/$(cell).lef))
FUNC_SDC = constraints/suleja_cas_func.sdc
SHIFT_SDC = constraints/suleja_cas_shift.sdc

# Sources come from design.json; before it exists, from a local stand-in top.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := $(wildcard $(FLOW_DIR)/stub/*.sv)
endif

# CONTENT STAMPS
# A stamp is rewritten only when the contents of its inputs change, so a stage is redone for a
# real change and never for a newer date alone.
stamp = mkdir -p $(dir $(1)) && new=$$(cat $(2) | sha256sum | cut -c1-64) && \
	{ [ -f $(1) ] && [ "$$(cat $(1))" = "$$new" ] || echo $$new > $(1); }

# A step outside the layout stages names each committed file that it reads as $(call src,FILE),
# whose stamp follows the file's contents, so that a new checkout of the same files redoes nothing.
SRC_STAMPS = build/stamps
src = $(patsubst %,$(SRC_STAMPS)/%.hash,$(1))
$(SRC_STAMPS)/%.hash: % FORCE
	@$(call stamp,$@,$*)
.PRECIOUS: $(SRC_STAMPS)/%.hash

.PHONY: synth floorplan place groute cts route final ci-flow checks equivalence equivalence-final equivalence-final-fault prove-netlist check-floorplan check-floorplan-fault check-floorplan-routed check-floorplan-routed-fault pictures FORCE
FORCE:

.DELETE_ON_ERROR:

# SYNTHESIS
$(SYNTH_DIR)/synth.hash: FORCE
	@$(call stamp,$@,tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl $(SLOW_LIBS) $(RTL_FILES))

$(SYNTH_DIR)/suleja_cas.v: $(SYNTH_DIR)/synth.hash
	@echo "synthesis: $(words $(RTL_FILES)) files"
	@SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" $(SYNTHESIZE) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; false; }
	@grep -E "FLOW-040" $(SYNTH_DIR)/synth.log || true
	@! grep "SDC-002" $(SYNTH_DIR)/synth.log | grep -qv "is not read" || { echo "synthesis: a constraint failed or matched nothing"; false; }

synth: $(SYNTH_DIR)/suleja_cas.v

# LAYOUT STAGES
# stage name, script, previous database or netlist
define layout_stage
$(FLOW_DIR)/stamps/$(1).hash: $(3) FORCE
	@$$(call stamp,$$@,flow/$(2).tcl flow/config.tcl $(FUNC_SDC) $(3))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1).hash
	@mkdir -p $(FLOW_DIR)/logs
	@echo "layout: $(1)"
	@FLOW_BUILD_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_DIR)/suleja_cas.v $(LAYOUT) flow/$(2).tcl \
		> $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; false; }
endef

$(eval $(call layout_stage,floorplan,floorplan,$(SYNTH_DIR)/suleja_cas.v))
$(eval $(call layout_stage,macros,macros,$(FLOW_DIR)/floorplan.odb))
$(eval $(call layout_stage,pins,pins,$(FLOW_DIR)/macros.odb))
$(eval $(call layout_stage,scan_swap,scan_swap,$(FLOW_DIR)/pins.odb))
$(eval $(call layout_stage,pdn,pdn,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call layout_stage,global_place,global_place,$(FLOW_DIR)/pdn.odb))
$(eval $(call layout_stage,spares,spares,$(FLOW_DIR)/global_place.odb flow/spare_plan.tcl scripts/spare_places.py))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(FLOW_DIR)/spares.odb))
$(eval $(call layout_stage,place,detail_place,$(FLOW_DIR)/scan_stitch.odb))
$(eval $(call layout_stage,groute,groute,$(FLOW_DIR)/place.odb))

floorplan: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
groute: $(FLOW_DIR)/groute.odb pictures

# CHECKS
# The placed design against the floorplan and scan targets, and the flow's own gates: every
# endpoint constrained in both modes, every constraint matching, every supply pin on the grid.
checks: $(FLOW_DIR)/place.odb
	@echo "checks: constraints, supplies, floorplan and scan"
	@for mode in func shift; do \
		FLOW_BUILD_DIR=$(FLOW_DIR) CHECK_SDC=constraints/suleja_cas_$$mode.sdc $(LAYOUT) flow/checks.tcl \
			> $(FLOW_DIR)/logs/checks_$$mode.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/checks_$$mode.log; exit 1; }; \
		! grep -E "WARNING STA|^Warning" $(FLOW_DIR)/logs/checks_$$mode.log || { echo "checks: $$mode constraints are not clean"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory check-floorplan
	@$(MAKE) --no-print-directory check-floorplan-fault

check-floorplan: $(FLOW_DIR)/place.odb
	@CHECK_DEF=$(FLOW_DIR)/place.def CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/pdn.def \
		openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|CHECK|    )" $(FLOW_DIR)/logs/check_floorplan.log; exit $$status

# Broken copies of the placed design, each of which must fail the check on its own item, beyond
# what the design itself fails: a flipped macro and a shifted copy pin, one spare cluster removed,
# and one spare input left floating. A copy is named with the checks that it must fail.
FLOORPLAN_FAULTS = "floorplan:macros;feed pins" "cluster:spare cells by region" "floating:spare inputs tied"

check-floorplan-fault: $(FLOW_DIR)/place.odb
	@mkdir -p $(FLOW_DIR)/fault
	@CHECK_DEF=$(FLOW_DIR)/place.def CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/pdn.def \
		openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/fault/design.log 2>&1; \
	grep "^FAIL" $(FLOW_DIR)/fault/design.log > $(FLOW_DIR)/fault/design.fail; \
	for fault in $(FLOORPLAN_FAULTS); do \
		name=$${fault%%:*}; \
		FAULT=$$name CHECK_DEF=$(FLOW_DIR)/place.def FAULT_DEF=$(FLOW_DIR)/fault/$$name.def \
			openroad -exit -no_init scripts/check_floorplan_fault.tcl > $(FLOW_DIR)/logs/check_floorplan_fault_$$name.log 2>&1 || \
			{ tail $(FLOW_DIR)/logs/check_floorplan_fault_$$name.log; exit 1; }; \
		if CHECK_DEF=$(FLOW_DIR)/fault/$$name.def CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/pdn.def \
			openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/fault/$$name.log 2>&1; then \
			echo "check-floorplan-fault: the $$name copy passed"; exit 1; fi; \
		grep "^FAIL" $(FLOW_DIR)/fault/$$name.log | grep -vxF -f $(FLOW_DIR)/fault/design.fail > $(FLOW_DIR)/fault/$$name.fail; \
		sed "s/^/$$name copy: /" $(FLOW_DIR)/fault/$$name.fail; \
		echo "$${fault#*:}" | tr ';' '\n' | while read -r check; do \
			grep -q "^FAIL $$check" $(FLOW_DIR)/fault/$$name.fail || \
				{ echo "check-floorplan-fault: the $$name copy does not fail $$check"; exit 1; }; \
		done || exit 1; \
	done; \
	echo "check-floorplan-fault: every copy failed as it must"

# The same check on the routed layout, where the spares must have come through every repair; the
# chains and routing layers are left to the placed check and sign-off. A routed copy with one spare
# input left floating must fail it.
check-floorplan-routed: $(FLOW_DIR)/final.odb
	@CHECK_DEF=$(FLOW_DIR)/final.def CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/pdn.def CHECK_ROUTED=1 \
		openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_routed.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|CHECK|SKIP|    )" $(FLOW_DIR)/logs/check_floorplan_routed.log; exit $$status

check-floorplan-routed-fault: $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/fault
	@FAULT=floating CHECK_DEF=$(FLOW_DIR)/final.def FAULT_DEF=$(FLOW_DIR)/fault/routed_floating.def \
		openroad -exit -no_init scripts/check_floorplan_fault.tcl > $(FLOW_DIR)/logs/check_floorplan_routed_fault.log 2>&1 || \
		{ tail $(FLOW_DIR)/logs/check_floorplan_routed_fault.log; exit 1; }
	@if CHECK_DEF=$(FLOW_DIR)/fault/routed_floating.def CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/pdn.def CHECK_ROUTED=1 \
		openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > $(FLOW_DIR)/fault/routed_floating.log 2>&1; then \
		echo "check-floorplan-routed-fault: the routed copy with a floating spare input passed"; exit 1; fi
	@grep "^FAIL" $(FLOW_DIR)/fault/routed_floating.log
	@grep -q "^FAIL spare inputs tied" $(FLOW_DIR)/fault/routed_floating.log || \
		{ echo "check-floorplan-routed-fault: the copy did not fail on the tied inputs"; exit 1; }
	@echo "check-floorplan-routed-fault: the routed copy failed as it must"

ci-flow: checks

# EQUIVALENCE
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the
# real folder with its inputs one level below. The placed netlist is proved in CI, the final one
# in sign-off.
EQ_ROOT = $(realpath build)/flow

# Release 1.2's sources, hints and thread count unless a caller names others.
EQ_RTL_FILES ?= $(RTL_FILES)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_THREADS ?= 8

# The RTL has no scan, so scan_out leaves a netlist's ports and stays an internal net. The release
# proof treats both of its netlists alike.
EQ_DROP_SCAN_OUT = sed -e '/^module suleja_cas/,/;/s/ *scan_out,//' -e 's/^ *output \[7:0\] scan_out;/  wire [7:0] scan_out;/'

equivalence: $(FLOW_DIR)/place.odb
	@$(MAKE) --no-print-directory prove-netlist EQ_NETLIST=$(FLOW_DIR)/place.v EQ_DIR=$(EQ_ROOT)/equivalence

equivalence-final: $(FLOW_DIR)/final.odb
	@$(MAKE) --no-print-directory prove-netlist EQ_NETLIST=$(FLOW_DIR)/final.v EQ_DIR=$(EQ_ROOT)/equivalence_final

# A copy of the final netlist with the register port's write strobe gate (access_write AND
# access_valid) turned from AND to OR must fail.
EQ_FAULT_PICK = python3 -c 'import re, sys; \
	cells = re.findall(r"sg13g2_and2_1 (\S+) \(([^;]*)\);", open(sys.argv[1]).read()); \
	print(" ".join(name for name, pins in cells if "u_reg_port.access_write " in pins and "u_reg_port.access_valid " in pins))'

equivalence-final-fault: $(FLOW_DIR)/final.odb
	@rm -rf $(EQ_ROOT)/equivalence_fault && mkdir -p $(EQ_ROOT)/equivalence_fault
	@gate=$$($(EQ_FAULT_PICK) $(FLOW_DIR)/final.v); \
	[ $$(echo $$gate | wc -w) -eq 1 ] || { echo "equivalence-final-fault: $${gate:-no} AND gate of the write strobe in the final netlist"; exit 1; }; \
	sed "s/sg13g2_and2_1 $$gate /sg13g2_or2_1 $$gate /" $(FLOW_DIR)/final.v > $(EQ_ROOT)/equivalence_fault/netlist.v; \
	echo "equivalence-final-fault: $$gate turned to OR"
	@if $(MAKE) --no-print-directory prove-netlist EQ_NETLIST=$(EQ_ROOT)/equivalence_fault/netlist.v \
		EQ_DIR=$(EQ_ROOT)/equivalence_fault/prove; then \
		echo "equivalence-final-fault: the broken netlist was proved equal"; false; fi
	@grep -q "$(PROVE_DIFFERS)" $(EQ_ROOT)/equivalence_fault/prove/prove.log || \
		{ echo "equivalence-final-fault: the proof ended without finding the difference"; false; }
	@echo "equivalence-final-fault: the broken netlist failed as it must"

prove-netlist:
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs
	@$(REFERENCE) $(REFERENCE_LIBS) --remove-port scan_out -o $(EQ_DIR)/inputs/reference.v $(EQ_RTL_FILES) \
		> $(EQ_DIR)/reference.log 2>&1 || { tail $(EQ_DIR)/reference.log; false; }
	@$(EQ_DROP_SCAN_OUT) $(EQ_NETLIST) > $(EQ_DIR)/inputs/layout.v
	@cp -r $(EQ_STAGES) $(EQ_DIR)/inputs/stages
	@$(PROVE_JOB) --threads $(EQ_THREADS) $(EQ_DIR)/job.yaml inputs $(SLOW_LIBS)
	@cd $(EQ_DIR) && $(PROVE) job.yaml > prove.log 2>&1; status=$$?; tail -5 prove.log; exit $$status

# A changed netlist against a released one, both with scan and from reset, at every output and
# memory pin.
.PHONY: prove-release
prove-release:
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs
	@$(EQ_DROP_SCAN_OUT) $(EQ_RELEASE) > $(EQ_DIR)/inputs/release.v
	@$(EQ_DROP_SCAN_OUT) $(EQ_NETLIST) > $(EQ_DIR)/inputs/layout.v
	@$(PROVE_JOB) --release --threads $(EQ_THREADS) $(EQ_DIR)/job.yaml inputs $(SLOW_LIBS)
	@cd $(EQ_DIR) && $(PROVE) job.yaml > prove.log 2>&1; status=$$?; tail -5 prove.log; exit $$status

# PICTURES
pictures: $(FLOW_DIR)/place.png $(FLOW_DIR)/congestion.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb $(call src,flow/picture.tcl)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=$@ \
		openroad -gui -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/place_picture.log 2>&1

$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/groute.odb $(call src,flow/picture.tcl)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/groute.def \
		PICTURE_CONGESTION=$(FLOW_DIR)/congestion.rpt PICTURE_PNG=$@ \
		openroad -gui -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/congestion_picture.log 2>&1

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb $(call src,flow/picture.tcl)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_ROUTED=1 PICTURE_WIDTH=500 PICTURE_PNG=$@ \
		openroad -gui -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/final_picture.log 2>&1

# CLOCK TREE
$(eval $(call layout_stage,cts,cts,$(FLOW_DIR)/place.odb))
cts: $(FLOW_DIR)/cts.odb

# DETAILED ROUTE
$(eval $(call layout_stage,route,route,$(FLOW_DIR)/cts.odb))
route: $(FLOW_DIR)/route.odb

# ROUTED REPAIR ON SIGN-OFF PARASITICS
# The routed design is extracted per corner as sign-off extracts it, and the stage repairs setup to
# a margin that covers what the fill costs (flow/eco.tcl). The extraction's date line is blanked, so
# that the stage's stamp follows the parasitics alone.

$(FLOW_DIR)/eco_slow.spef $(FLOW_DIR)/eco_fast.spef &: $(FLOW_DIR)/route.odb $(call src,scripts/extract_spef.tcl)
	@for corner in slow:1.12 fast:0.88; do \
		SPEF_DEF=$(FLOW_DIR)/route.def SPEF_CAPACITANCE=$${corner#*:} SPEF_OUT=$(FLOW_DIR)/eco_$${corner%%:*}.spef \
			openroad -exit -no_init -threads 8 scripts/extract_spef.tcl > $(FLOW_DIR)/logs/eco_spef_$${corner%%:*}.log 2>&1 || \
			{ tail -20 $(FLOW_DIR)/logs/eco_spef_$${corner%%:*}.log; exit 1; }; \
		sed -i 's/^\*DATE .*/*DATE ""/' $(FLOW_DIR)/eco_$${corner%%:*}.spef; \
	done

$(FLOW_DIR)/stamps/eco.hash: $(FLOW_DIR)/route.odb $(FLOW_DIR)/eco_slow.spef $(FLOW_DIR)/eco_fast.spef FORCE
	@$(call stamp,$@,flow/eco.tcl flow/config.tcl $(FUNC_SDC) $(FLOW_DIR)/route.odb $(FLOW_DIR)/eco_slow.spef $(FLOW_DIR)/eco_fast.spef)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/stamps/eco.hash
	@echo "layout: eco"
	@FLOW_BUILD_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_DIR)/suleja_cas.v $(LAYOUT) flow/eco.tcl \
		> $(FLOW_DIR)/logs/eco.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/eco.log; false; }
	@grep -E "^eco:|^worst slack" $(FLOW_DIR)/logs/eco.log

# FILL, DECOUPLING CELLS
# The fillers that a decoupling cell may replace are listed from the routed DEF; the stage swaps them.
$(FLOW_DIR)/decap_sites.txt: $(FLOW_DIR)/eco.odb $(call src,scripts/decap_sites.py)
	@python3 scripts/decap_sites.py $(FLOW_DIR)/eco.def > $@.part 2> $(FLOW_DIR)/logs/decap_sites.log || \
		{ cat $(FLOW_DIR)/logs/decap_sites.log; rm -f $@.part; false; }
	@mv $@.part $@
	@cat $(FLOW_DIR)/logs/decap_sites.log

$(eval $(call layout_stage,fill,fill,$(FLOW_DIR)/eco.odb $(FLOW_DIR)/decap_sites.txt))

# GDS
# The memories' layouts go into the stream each with cell names of its own: read into one layout as
# the kit ships them, the cells that they name alike are added to, and each memory's array then
# holds every shape hundreds of times over (scripts/memory_gds.py, runs/20_lvs_memory.rst).
MEMORY_KIT_GDS = $(foreach cell,$(MACRO_CELLS),$(call view,gds/$(cell).gds,sg13g2_sram/gds/$(cell).gds))
MEMORY_STREAM = $(foreach cell,$(MACRO_CELLS),$(FLOW_DIR)/memories/$(cell).gds)

$(FLOW_DIR)/stamps/memories.hash: FORCE
	@$(call stamp,$@,scripts/memory_gds.py $(PLATFORM)/gds/sg13g2_stdcell.gds $(MEMORY_KIT_GDS))

$(MEMORY_STREAM) &: $(FLOW_DIR)/stamps/memories.hash
	@mkdir -p $(FLOW_DIR)/logs
	@$(PYTHON_EXE) scripts/memory_gds.py --out $(FLOW_DIR)/memories --taken $(PLATFORM)/gds/sg13g2_stdcell.gds \
		$(MEMORY_KIT_GDS) > $(FLOW_DIR)/logs/memories.log 2>&1 || { cat $(FLOW_DIR)/logs/memories.log; false; }

$(eval $(call layout_stage,final,final,$(FLOW_DIR)/fill.odb $(MEMORY_STREAM)))

# FILL, SHAPES
# The nets of the setup paths under FILL_CRITICAL_SLACK at the slow corner in each mode are listed
# first, on an extraction that agrees with sign-off's (the router's own reads the worst path about
# a nanosecond better; runs/11_clock_tree.rst). The fill is then drawn into the top cell of the
# streamed GDS, keeping the clock nets' wider space from those nets too. A copy of the database
# then carries the fill as wiring for the extraction that counts it.
FILL_CRITICAL_SLACK = 1.0

$(FLOW_DIR)/stamps/fill_shapes.hash: $(FLOW_DIR)/final.odb FORCE
	@$(call stamp,$@,scripts/fill.py scripts/fill_timing.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/unfilled.gds $(FLOW_DIR)/final.def)

$(FLOW_DIR)/final.gds $(FLOW_DIR)/fill.gds $(FLOW_DIR)/fill_rects.txt &: $(FLOW_DIR)/stamps/fill_shapes.hash
	@echo "layout: fill shapes"
	@for mode in func shift; do \
		FILL_DEF=$(FLOW_DIR)/final.def FILL_CORNER=slow FILL_MODE=$$mode FILL_CAPACITANCE=1.12 \
		FILL_OUT=$(FLOW_DIR)/fill_critical_$$mode.slack FILL_CRITICAL_OUT=$(FLOW_DIR)/fill_critical_$$mode.txt \
		FILL_CRITICAL_SLACK=$(FILL_CRITICAL_SLACK) openroad -exit -no_init -threads 8 scripts/fill_timing.tcl \
			> $(FLOW_DIR)/logs/fill_critical_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/fill_critical_$$mode.log; exit 1; }; \
		grep "^critical:" $(FLOW_DIR)/logs/fill_critical_$$mode.log || { echo "fill: no critical-net count in $$mode mode"; exit 1; }; \
	done
	@$(PYTHON_EXE) scripts/fill.py $(FLOW_DIR)/unfilled.gds --def $(FLOW_DIR)/final.def --top suleja_cas \
		--critical $(FLOW_DIR)/fill_critical_func.txt --critical $(FLOW_DIR)/fill_critical_shift.txt \
		--out $(FLOW_DIR)/final.gds --fill $(FLOW_DIR)/fill.gds --rects $(FLOW_DIR)/fill_rects.txt \
		--report $(FLOW_DIR)/fill_report.txt > $(FLOW_DIR)/logs/fill_shapes.log 2>&1 || \
		{ tail -20 $(FLOW_DIR)/logs/fill_shapes.log; rm -f $(FLOW_DIR)/final.gds; false; }
	@cat $(FLOW_DIR)/fill_report.txt

$(FLOW_DIR)/stamps/filled.hash: $(FLOW_DIR)/final.gds FORCE
	@$(call stamp,$@,flow/fill_net.tcl flow/fill_wiring.tcl flow/config.tcl $(FLOW_DIR)/final.odb $(FLOW_DIR)/fill_rects.txt)

$(FLOW_DIR)/filled.odb: $(FLOW_DIR)/stamps/filled.hash
	@echo "layout: fill as wiring for the extraction"
	@FLOW_BUILD_DIR=$(FLOW_DIR) $(LAYOUT) flow/fill_net.tcl > $(FLOW_DIR)/logs/filled.log 2>&1 || \
		{ tail -20 $(FLOW_DIR)/logs/filled.log; false; }

$(FLOW_DIR)/spares.png: $(FLOW_DIR)/final.odb $(call src,flow/picture.tcl)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_SPARES=1 PICTURE_WIDTH=700 PICTURE_PNG=$@ \
		openroad -gui -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/spares_picture.log 2>&1

final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/filled.odb $(FLOW_DIR)/final.png $(FLOW_DIR)/spares.png
