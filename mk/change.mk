# RELEASE 1.3: THE OPERAND B LOAD CHANGE
# Release 1.2 is built from rtl/ as it stands. The change is a set of patches under eco/, applied
# in name order to a copy of the sources in the build folder; rtl/ keeps the frozen content. The
# copy holds the RTL, the bench, the unit benches, the trace top and the schedule generator, since
# the patches may touch any of them.
CHANGE_DIR = build/change
CHANGE_SRC = $(CHANGE_DIR)/src
CHANGE_PATCHES = $(sort $(wildcard eco/*.patch))
CHANGE_COPIED = rtl tb tests/unit tests/xtrace scripts/gen_schedule.py
CHANGE_COPIED_FILES = $(sort $(foreach item,$(CHANGE_COPIED),$(if $(wildcard $(item)/.),$(wildcard $(item)/*),$(item))))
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
	@rm -rf $(CHANGE_SRC) && mkdir -p $(CHANGE_SRC)/tests $(CHANGE_SRC)/scripts
	@cp -r rtl tb $(CHANGE_SRC)/ && cp -r tests/unit tests/xtrace $(CHANGE_SRC)/tests/ && \
		cp scripts/gen_schedule.py $(CHANGE_SRC)/scripts/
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
