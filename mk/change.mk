# RELEASE 1.3: THE OPERAND B LOAD CHANGE
# Release 1.2 is built from rtl/ as it stands. The change is a set of patches under eco/, applied
# in name order to a copy of the sources in the build folder; rtl/ keeps the frozen content. The
# copy holds the RTL, the bench, the unit benches, the trace top and the schedule generator, since
# the patches may touch any of them, and the model and schedule notes that the unit benches read.
CHANGE_DIR = build/change
CHANGE_SRC = $(CHANGE_DIR)/src
CHANGE_PATCHES = $(sort $(wildcard eco/*.patch))
CHANGE_COPIED = rtl tb tests/unit tests/xtrace scripts/gen_schedule.py model doc/schedule.rst
CHANGE_COPIED_FILES = $(filter-out %/__pycache__,$(sort $(foreach item,$(CHANGE_COPIED),$(if $(wildcard $(item)/.),$(wildcard $(item)/*),$(item)))))
CHANGE_RTL_FILES = $(patsubst rtl/%,$(CHANGE_SRC)/rtl/%,$(RTL_FILES))
CHANGE_DESIGN = $(CHANGE_DIR)/design.json
CHANGE_SYNTH_DIR = $(CHANGE_DIR)/synth

.PHONY: change-src change-synth change-schedule-current

# PATCHED SOURCES
# The copy is redone when a patch or a copied file changes in content. A patch that does not apply
# cleanly stops the build. The design description of the change names the patched files.
$(CHANGE_DIR)/src.hash: FORCE
	@$(call stamp,$@,$(CHANGE_PATCHES) $(CHANGE_COPIED_FILES) design.json)

$(CHANGE_DESIGN): $(CHANGE_DIR)/src.hash
	@[ -n "$(CHANGE_PATCHES)" ] || { echo "change: no patch under eco/"; false; }
	@rm -rf $(CHANGE_SRC) && mkdir -p $(CHANGE_SRC)/tests $(CHANGE_SRC)/scripts $(CHANGE_SRC)/doc
	@cp -r rtl tb model $(CHANGE_SRC)/ && cp -r tests/unit tests/xtrace $(CHANGE_SRC)/tests/ && \
		cp scripts/gen_schedule.py $(CHANGE_SRC)/scripts/ && cp doc/schedule.rst $(CHANGE_SRC)/doc/
	@for patch in $(CHANGE_PATCHES); do \
		patch -d $(CHANGE_SRC) -p1 --quiet --forward --no-backup-if-mismatch < $$patch || \
			{ echo "change: $$patch does not apply"; exit 1; }; \
		echo "change: applied $$patch"; \
	done
	@python3 -c 'import json, sys; d = json.load(open("design.json")); \
		moved = lambda path: sys.argv[1] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
		d["files"] = [moved(p) for p in d["files"]]; d["bench"]["files"] = [moved(p) for p in d["bench"]["files"]]; \
		json.dump(d, open(sys.argv[2], "w"), indent=2); open(sys.argv[2], "a").write("\n")' $(CHANGE_SRC) $@

change-src: $(CHANGE_DESIGN)

# The patched package is what the patched generator writes.
change-schedule-current: $(CHANGE_DESIGN)
	@mkdir -p $(CHANGE_DIR)/schedule
	@PYTHONPATH=$(CURDIR)/model python3 $(CHANGE_SRC)/scripts/gen_schedule.py --package $(CHANGE_DIR)/schedule/cas_schedule_pkg.sv \
		--document $(CHANGE_DIR)/schedule/schedule.rst > $(CHANGE_DIR)/schedule/log.txt 2>&1 || \
		{ tail $(CHANGE_DIR)/schedule/log.txt; false; }
	@diff -q $(CHANGE_SRC)/rtl/cas_schedule_pkg.sv $(CHANGE_DIR)/schedule/cas_schedule_pkg.sv
	@diff -q doc/schedule.rst $(CHANGE_DIR)/schedule/schedule.rst
	@echo "change-schedule-current: the patched package is the patched generator's, the schedule notes unchanged"

# SYNTHESIS
# The same script and constraints as release 1.2; the netlist is the change's files.synth.
$(CHANGE_SYNTH_DIR)/synth.hash: $(CHANGE_DESIGN) FORCE
	@$(call stamp,$@,tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl $(SLOW_LIBS) $(CHANGE_RTL_FILES))

$(CHANGE_SYNTH_DIR)/suleja_cas.v: $(CHANGE_SYNTH_DIR)/synth.hash
	@echo "change synthesis: $(words $(CHANGE_RTL_FILES)) files"
	@SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" $(SYNTHESIZE) $(CHANGE_SYNTH_DIR) $(FUNC_SDC) $(CHANGE_RTL_FILES) \
		> $(CHANGE_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(CHANGE_SYNTH_DIR)/synth.log; false; }
	@! grep "SDC-002" $(CHANGE_SYNTH_DIR)/synth.log | grep -qv "is not read" || { echo "change synthesis: a constraint failed or matched nothing"; false; }

change-synth: $(CHANGE_SYNTH_DIR)/suleja_cas.v

# LAYOUT
# The change starts from release 1.2's routed database as make builds it. Spares take the change by
# their pins alone (scripts/operand_patch.py, flow/change_edit.tcl); a scratch session routes only
# the nets whose pins changed, on Metal2 to Metal4, round the rest held as they are
# (flow/change_route.tcl). A round that leaves violations gives up the spares at them
# (scripts/change_avoid.py) and plans again; the changed nets' wiring then goes into the edited
# layout (scripts/splice_nets.py).
CHANGE_FLOW = $(CHANGE_DIR)/flow
CHANGE_ROUNDS = 14

# The spares and joins that earlier rounds gave up start the rounds, so that a build from the
# same inputs routes clean in its first round. make change-avoided writes them from the last
# build's rounds.
CHANGE_AVOIDED = flow/change_spares_avoided.txt
CHANGE_MOVED = flow/change_joins_moved.txt
change_layout = FLOW_BUILD_DIR=$(CHANGE_FLOW) CHANGE_START=$(FLOW_DIR)/final.odb CHANGE_EDITS=$(CHANGE_FLOW)/edits.txt \
	CHANGE_MEMORIES=$(FLOW_DIR)/memories $(LAYOUT)

.PHONY: change-layout change-final

$(CHANGE_FLOW)/stamps/route.hash: $(FLOW_DIR)/final.odb FORCE
	@$(call stamp,$@,flow/change_edit.tcl flow/change_route.tcl flow/config.tcl scripts/operand_patch.py \
		scripts/operand_change.py scripts/change_avoid.py scripts/cut_wires.py scripts/splice_nets.py doc/schedule.rst \
		$(CHANGE_AVOIDED) $(CHANGE_MOVED) \
		rtl/cas_schedule_pkg.sv $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v)

$(CHANGE_FLOW)/change_spliced.def: $(CHANGE_FLOW)/stamps/route.hash
	@mkdir -p $(CHANGE_FLOW)/logs
	@sed "/^#/d" $(CHANGE_AVOIDED) > $(CHANGE_FLOW)/avoid.txt
	@sed "/^#/d" $(CHANGE_MOVED) > $(CHANGE_FLOW)/avoid_joins.txt
	@for round in $$(seq 1 $(CHANGE_ROUNDS)); do \
		python3 scripts/operand_patch.py $(FLOW_DIR)/final.v $(FLOW_DIR)/final.def --avoid $(CHANGE_FLOW)/avoid.txt \
			--out $(CHANGE_FLOW)/edits.txt --report $(CHANGE_FLOW)/spares_used.txt > $(CHANGE_FLOW)/logs/plan.log 2>&1 || \
			{ cat $(CHANGE_FLOW)/logs/plan.log; exit 1; }; \
		$(change_layout) flow/change_edit.tcl > $(CHANGE_FLOW)/logs/change_edit.log 2>&1 || \
			{ tail -20 $(CHANGE_FLOW)/logs/change_edit.log; exit 1; }; \
		python3 scripts/cut_wires.py $(CHANGE_FLOW)/change_edit.def $(CHANGE_FLOW)/kept_nets.txt \
			--lef $(PLATFORM)/lef/sg13g2_tech.lef --out $(CHANGE_FLOW)/change_cut.def --pins $(CHANGE_FLOW)/join_pins.txt \
			--kept-out $(CHANGE_FLOW)/kept_final.txt --avoid-joins $(CHANGE_FLOW)/avoid_joins.txt \
			--released $(CHANGE_FLOW)/metal5_released.txt \
			> $(CHANGE_FLOW)/logs/cut.log || \
			{ cat $(CHANGE_FLOW)/logs/cut.log; exit 1; }; \
		$(change_layout) flow/change_route.tcl > $(CHANGE_FLOW)/logs/change_route.log 2>&1 || \
			{ tail -20 $(CHANGE_FLOW)/logs/change_route.log; exit 1; }; \
		python3 scripts/splice_nets.py $(CHANGE_FLOW)/change_cut.def $(CHANGE_FLOW)/change_route.def \
			$(CHANGE_FLOW)/changed_nets.txt --kept $(CHANGE_FLOW)/kept_final.txt --joins $(CHANGE_FLOW)/join_pins.txt \
			--branches $(CHANGE_FLOW)/branch_nets.txt --out $@.part > $(CHANGE_FLOW)/logs/splice.log || \
			{ cat $(CHANGE_FLOW)/logs/splice.log; exit 1; }; \
		cp $@.part $(CHANGE_FLOW)/change_spliced.def.round; \
		$(change_layout) flow/change_check.tcl > $(CHANGE_FLOW)/logs/change_check.log 2>&1 || \
			{ tail -20 $(CHANGE_FLOW)/logs/change_check.log; exit 1; }; \
		violations=$$(grep -c "violation type" $(CHANGE_FLOW)/change_check_drc.rpt); \
		antennas=$$(grep -c "^Net" $(CHANGE_FLOW)/change_check_antenna.rpt); \
		echo "change route: round $$round, $$(grep -c connect $(CHANGE_FLOW)/edits.txt) pins moved, $$(cat $(CHANGE_FLOW)/logs/cut.log | cut -d: -f2), $$violations violations, $$antennas antenna nets"; \
		[ "$$violations" -eq 0 ] && [ "$$antennas" -eq 0 ] && break; \
		[ $$round -eq $(CHANGE_ROUNDS) ] && { echo "change route: not clean after $(CHANGE_ROUNDS) rounds"; exit 1; }; \
		python3 scripts/change_avoid.py $(CHANGE_FLOW)/change_check_drc.rpt $(CHANGE_FLOW)/edits.txt \
			$(CHANGE_FLOW)/spares_used.txt $(CHANGE_FLOW)/avoid.txt --joins $(CHANGE_FLOW)/join_pins.txt \
			--avoid-joins $(CHANGE_FLOW)/avoid_joins.txt --antenna $(CHANGE_FLOW)/change_check_antenna.rpt \
			> $(CHANGE_FLOW)/logs/avoid_$$round.log || \
			{ cat $(CHANGE_FLOW)/logs/avoid_$$round.log; exit 1; }; \
		tail -1 $(CHANGE_FLOW)/logs/avoid_$$round.log; \
	done
	@head -6 $(CHANGE_FLOW)/spares_used.txt
	@cat $(CHANGE_FLOW)/logs/splice.log
	@mv $@.part $@

$(CHANGE_FLOW)/final.odb $(CHANGE_FLOW)/final.def $(CHANGE_FLOW)/final.v $(CHANGE_FLOW)/unfilled.gds &: \
		$(CHANGE_FLOW)/change_spliced.def flow/change_final.tcl $(MEMORY_STREAM)
	@echo "layout: change final"
	@$(change_layout) flow/change_final.tcl > $(CHANGE_FLOW)/logs/change_final.log 2>&1 || \
		{ tail -20 $(CHANGE_FLOW)/logs/change_final.log; false; }
	@grep -q "Number of violations = 0\.$$" $(CHANGE_FLOW)/logs/change_final.log || \
		{ echo "change final: the router's check found violations"; false; }
	@grep -q "Found 0 net violations" $(CHANGE_FLOW)/logs/change_final.log || \
		{ echo "change final: antenna violations"; false; }

# FILL
# Release 1.2's fill stays, less the Metal1 to Metal4 shapes that the changed wiring needs clear
# (scripts/fill_patch.py); every net critical in the change keeps the clock nets' space, as in release 1.2.
$(CHANGE_FLOW)/final.gds $(CHANGE_FLOW)/fill.gds $(CHANGE_FLOW)/fill_rects.txt &: $(CHANGE_FLOW)/final.odb \
		$(FLOW_DIR)/fill.gds scripts/fill_patch.py scripts/fill.py scripts/fill_timing.tcl
	@echo "layout: change fill"
	@for mode in func shift; do \
		FILL_DEF=$(CHANGE_FLOW)/final.def FILL_CORNER=slow FILL_MODE=$$mode FILL_CAPACITANCE=1.12 \
		FILL_OUT=$(CHANGE_FLOW)/fill_critical_$$mode.slack FILL_CRITICAL_OUT=$(CHANGE_FLOW)/fill_critical_$$mode.txt \
		FILL_CRITICAL_SLACK=$(FILL_CRITICAL_SLACK) openroad -exit -no_init -threads 8 scripts/fill_timing.tcl \
			> $(CHANGE_FLOW)/logs/fill_critical_$$mode.log 2>&1 || { tail -20 $(CHANGE_FLOW)/logs/fill_critical_$$mode.log; exit 1; }; \
		grep "^critical:" $(CHANGE_FLOW)/logs/fill_critical_$$mode.log || { echo "change fill: no critical-net count in $$mode mode"; exit 1; }; \
	done
	@$(PYTHON_EXE) scripts/fill_patch.py $(CHANGE_FLOW)/unfilled.gds --base-fill $(FLOW_DIR)/fill.gds \
		--def $(CHANGE_FLOW)/final.def --top suleja_cas --changed $(CHANGE_FLOW)/changed_nets.txt \
		--critical $(CHANGE_FLOW)/fill_critical_func.txt --critical $(CHANGE_FLOW)/fill_critical_shift.txt \
		--out $(CHANGE_FLOW)/final.gds --fill $(CHANGE_FLOW)/fill.gds --rects $(CHANGE_FLOW)/fill_rects.txt \
		--report $(CHANGE_FLOW)/fill_report.txt > $(CHANGE_FLOW)/logs/fill_patch.log 2>&1 || \
		{ tail -20 $(CHANGE_FLOW)/logs/fill_patch.log; rm -f $(CHANGE_FLOW)/final.gds; false; }
	@cat $(CHANGE_FLOW)/fill_report.txt

$(CHANGE_FLOW)/filled.odb: $(CHANGE_FLOW)/final.gds flow/fill_net.tcl flow/fill_wiring.tcl
	@echo "layout: change fill as wiring for the extraction"
	@FLOW_BUILD_DIR=$(CHANGE_FLOW) $(LAYOUT) flow/fill_net.tcl > $(CHANGE_FLOW)/logs/filled.log 2>&1 || \
		{ tail -20 $(CHANGE_FLOW)/logs/filled.log; false; }

change-layout: $(CHANGE_FLOW)/final.odb
change-final: $(CHANGE_FLOW)/final.odb $(CHANGE_FLOW)/final.gds $(CHANGE_FLOW)/filled.odb

# The sign-off command reads the change's database in OpenROAD's own format, written from the DEF.
$(CHANGE_FLOW)/final_signoff.odb: $(CHANGE_FLOW)/final.def scripts/def_to_odb.tcl
	@DEF_IN=$(CHANGE_FLOW)/final.def ODB_OUT=$@ openroad -exit -no_init scripts/def_to_odb.tcl \
		> $(CHANGE_FLOW)/logs/final_signoff.log 2>&1 || { tail $(CHANGE_FLOW)/logs/final_signoff.log; false; }

change-final: $(CHANGE_FLOW)/final_signoff.odb

# PICTURE
# The changed nets' wiring and the spares that the change uses.
$(CHANGE_FLOW)/change.png: $(CHANGE_FLOW)/final.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHANGE_FLOW)/final.def PICTURE_CHANGED_NETS=$(CHANGE_FLOW)/changed_nets.txt \
		PICTURE_USED_SPARES=$(CHANGE_FLOW)/spares_used.txt PICTURE_WIDTH=700 PICTURE_PNG=$@ \
		openroad -gui -no_splash flow/picture.tcl > $(CHANGE_FLOW)/logs/change_picture.log 2>&1

change-final: $(CHANGE_FLOW)/change.png

.PHONY: change-avoided
change-avoided:
	@[ -f $(CHANGE_FLOW)/change_spliced.def ] || { echo "change-avoided: no routed change in $(CHANGE_FLOW)"; false; }
	@{ echo "# Spares that the routing rounds of make change-final gave up, one a line; written by make"; \
		echo "# change-avoided from scripts/change_avoid.py's lists of the last build."; \
		sort -u $(CHANGE_FLOW)/avoid.txt; } > $(CHANGE_AVOIDED)
	@{ echo "# Joins of kept wiring that the routing rounds of make change-final moved: net, x, y in DEF"; \
		echo "# units; written by make change-avoided from scripts/change_avoid.py's lists of the last build."; \
		cat $(CHANGE_FLOW)/avoid_joins.txt; } > $(CHANGE_MOVED)
	@echo "change-avoided: $$(grep -vc '^#' $(CHANGE_AVOIDED)) spares, $$(grep -vc '^#' $(CHANGE_MOVED)) joins"
