VIEWS_DIR = build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_FLOW_DIR = $(FLOW_DIR)
VIEWS_FLOW_TARGET = final
VIEWS_SPARES_USED =
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
VIEWS_THREADS = 4
VIEWS_UNTIMED = scan_en test_mode                # held by case analysis in every mode

# Capacitance of each corner against the nominal extraction: the spread of the kit's Magic-derived
# maximum and minimum rule sets about their nominal set.
VIEWS_CAPACITANCE_slow = 1.12
VIEWS_CAPACITANCE_typ = 1.00
VIEWS_CAPACITANCE_fast = 0.88

# The functional models keep the plain corner names, and the shift models carry the mode.
VIEWS_LIBRARY_func = suleja_cas_
VIEWS_LIBRARY_shift = suleja_cas_shift_
FUNC_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_LIBRARY_func)$(corner).lib)
SHIFT_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_LIBRARY_shift)$(corner).lib)

VIEWS_FILES = $(VIEWS_DIR)/suleja_cas.gds $(VIEWS_DIR)/suleja_cas.lef $(VIEWS_DIR)/suleja_cas.v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/suleja_cas_$(corner).spef) $(FUNC_LIBS) $(SHIFT_LIBS) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/suleja_cas_$(mode).sdc) \
	$(VIEWS_DIR)/suleja_cas_scan.txt $(VIEWS_DIR)/suleja_cas_scan.def $(VIEWS_DIR)/suleja_cas_spares.txt
VIEWS_PAIRS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(mode):$(corner):$(VIEWS_DIR)/$(VIEWS_LIBRARY_$(mode))$(corner).lib:$(VIEWS_WORK)/timer_$(mode)_$(corner).txt))
VIEWS_FIGURES = $(foreach pair,$(VIEWS_PAIRS),$(lastword $(subst :, ,$(pair))))
VIEWS_CHECK_FLAGS = $(foreach port,$(VIEWS_UNTIMED),--untimed $(port))
views_session = VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS) FLOW_BUILD_DIR=$(VIEWS_FLOW_DIR)

.PHONY: views views-check views-check-fault views-set views-set-check views-set-check-fault feed-hop views-compare

# ROUTED LAYOUT
# The views read the routed files as they stand and never start a layout stage, so make final comes
# first. The stamp changes only with the contents of those files.
$(VIEWS_WORK)/layout.hash: FORCE
	@for file in final.odb final.def final.gds fill_rects.txt; do \
		[ -f $(VIEWS_FLOW_DIR)/$$file ] || { echo "views: $(VIEWS_FLOW_DIR)/$$file is missing, make $(VIEWS_FLOW_TARGET) first"; exit 1; }; \
	done
	@$(call stamp,$@,$(VIEWS_FLOW_DIR)/final.odb $(VIEWS_FLOW_DIR)/final.def $(VIEWS_FLOW_DIR)/final.gds $(VIEWS_FLOW_DIR)/fill_rects.txt)

# GDS
$(VIEWS_DIR)/suleja_cas.gds: $(VIEWS_WORK)/layout.hash
	@cp $(VIEWS_FLOW_DIR)/final.gds $@

# ABSTRACT, NETLIST, EXTRACTION
$(VIEWS_DIR)/suleja_cas.lef $(VIEWS_DIR)/suleja_cas.v $(VIEWS_WORK)/nominal.spef &: $(VIEWS_WORK)/layout.hash \
		$(call src,flow/views_layout.tcl flow/fill_wiring.tcl flow/config.tcl)
	@mkdir -p $(VIEWS_WORK)/logs
	@echo "views: abstract, netlist and extraction"
	@$(views_session) VIEWS_NOMINAL_SPEF=$(VIEWS_WORK)/nominal.spef $(LAYOUT) flow/views_layout.tcl \
		> $(VIEWS_WORK)/logs/layout.log 2>&1 || { tail -20 $(VIEWS_WORK)/logs/layout.log; false; }

# Ground and coupling capacitances and each net's total are scaled; resistance stays nominal.
$(VIEWS_DIR)/suleja_cas_%.spef: $(VIEWS_WORK)/nominal.spef
	@awk -v scale=$(VIEWS_CAPACITANCE_$*) ' \
		/^\*D_NET/ { $$3 = sprintf("%.6g", $$3 * scale) } \
		/^\*(CONN|RES|END|D_NET)/ { capacitance = 0 } \
		capacitance && NF >= 3 { $$NF = sprintf("%.6g", $$NF * scale) } \
		/^\*CAP/ { capacitance = 1 } \
		{ print }' $< > $@
	@[ -n "$(VIEWS_CAPACITANCE_$*)" ] && grep -q "^\*D_NET" $@ || { echo "views: no parasitics for corner $*"; rm -f $@; false; }

# SPARE MAP
# Each spare cell's instance name, kind, master, cluster and place, for a metal-only change. After a
# change, the spares that it used carry their purpose, and its list must agree with the DEF.
$(VIEWS_DIR)/suleja_cas_spares.txt: $(VIEWS_WORK)/layout.hash $(call src,scripts/spare_map.py flow/spare_plan.tcl) $(VIEWS_SPARES_USED)
	@python3 scripts/spare_map.py $(VIEWS_FLOW_DIR)/final.def --plan flow/spare_plan.tcl --out $@.part \
		$(if $(VIEWS_SPARES_USED),--used $(VIEWS_SPARES_USED) --lef $(PLATFORM)/lef/sg13g2_stdcell.lef) || { rm -f $@.part; false; }
	@mv $@.part $@

# TIMING MODELS
# One session writes one model: the mode's constraints, the corner's libraries and parasitics.
define views_model
	@echo "views: timing model, $(1) mode, $* corner"
	@$(views_session) VIEWS_MODE=$(1) VIEWS_CORNER=$* VIEWS_LIBRARY=$(basename $(@F)) $(LAYOUT) flow/views_timing.tcl \
		> $(VIEWS_WORK)/logs/timing_$(1)_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/logs/timing_$(1)_$*.log; false; }
endef

$(FUNC_LIBS): $(VIEWS_DIR)/$(VIEWS_LIBRARY_func)%.lib: $(VIEWS_DIR)/suleja_cas_%.spef $(VIEWS_WORK)/layout.hash \
		$(call src,flow/views_timing.tcl flow/config.tcl constraints/suleja_cas_views.sdc $(FUNC_SDC))
	$(call views_model,func)

$(SHIFT_LIBS): $(VIEWS_DIR)/$(VIEWS_LIBRARY_shift)%.lib: $(VIEWS_DIR)/suleja_cas_%.spef $(VIEWS_WORK)/layout.hash \
		$(call src,flow/views_timing.tcl flow/config.tcl constraints/suleja_cas_views.sdc $(SHIFT_SDC))
	$(call views_model,shift)

# CONSTRAINTS
$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/suleja_cas_$(mode).sdc): $(VIEWS_DIR)/suleja_cas_%.sdc: \
		$(VIEWS_DIR)/suleja_cas_slow.spef $(VIEWS_WORK)/layout.hash \
		$(call src,flow/views_constraints.tcl flow/config.tcl constraints/suleja_cas_views.sdc constraints/suleja_cas_%.sdc)
	@echo "views: constraints, $* mode"
	@$(views_session) VIEWS_MODE=$* $(LAYOUT) flow/views_constraints.tcl \
		> $(VIEWS_WORK)/logs/constraints_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/logs/constraints_$*.log; false; }

views-set: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES) | awk '{ printf "views: %-40s %12d bytes\n", $$NF, $$5 }'

# CHECK
# The routed layout is timed by itself in each mode at each corner on the same parasitics and
# constraints, and every port arc of that model must agree with it within 3%.
define views_timer
	@echo "views-check: timing the routed layout, $(1) mode, $* corner"
	@CHECK_MODE=$(1) CHECK_CORNER=$* CHECK_VIEWS_DIR=$(VIEWS_DIR) CHECK_OUTPUT=$@.part CHECK_THREADS=$(VIEWS_THREADS) \
		FLOW_BUILD_DIR=$(VIEWS_FLOW_DIR) openroad -exit -no_init -threads $(VIEWS_THREADS) scripts/check_views_sta.tcl \
		> $(VIEWS_WORK)/logs/timer_$(1)_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/logs/timer_$(1)_$*.log; rm -f $@.part; false; }
	@! grep -q "^Error" $(VIEWS_WORK)/logs/timer_$(1)_$*.log || \
		{ grep "^Error" $(VIEWS_WORK)/logs/timer_$(1)_$*.log; rm -f $@.part; false; }
	@mv $@.part $@
endef

$(VIEWS_WORK)/timer_func_%.txt: $(VIEWS_DIR)/suleja_cas_%.spef $(VIEWS_WORK)/layout.hash \
		$(call src,scripts/check_views_sta.tcl flow/config.tcl constraints/suleja_cas_views.sdc $(FUNC_SDC))
	$(call views_timer,func)

$(VIEWS_WORK)/timer_shift_%.txt: $(VIEWS_DIR)/suleja_cas_%.spef $(VIEWS_WORK)/layout.hash \
		$(call src,scripts/check_views_sta.tcl flow/config.tcl constraints/suleja_cas_views.sdc $(SHIFT_SDC))
	$(call views_timer,shift)

views-set-check: $(VIEWS_FILES) $(VIEWS_FIGURES)
	@python3 scripts/check_views.py $(VIEWS_CHECK_FLAGS) $(VIEWS_PAIRS)

# FAULTS
# A copy of one model in which the clock-to-output tables of one pin are 5% slower must fail the
# check on those arcs alone, with the other models as they are. Arguments: mode, corner, pin.
define views_fault
	@rm -rf $(VIEWS_DIR)/fault/$(1)_$(2) && mkdir -p $(VIEWS_DIR)/fault/$(1)_$(2)
	@python3 scripts/check_views_fault.py $(VIEWS_DIR)/$(VIEWS_LIBRARY_$(1))$(2).lib \
		$(VIEWS_DIR)/fault/$(1)_$(2)/$(VIEWS_LIBRARY_$(1))$(2).lib --pin $(3) --factor 1.05
	@python3 scripts/check_views.py $(VIEWS_CHECK_FLAGS) \
		$(patsubst $(1):$(2):$(VIEWS_DIR)/%,$(1):$(2):$(VIEWS_DIR)/fault/$(1)_$(2)/%,$(VIEWS_PAIRS)) \
		> $(VIEWS_DIR)/fault/$(1)_$(2)/check.log; status=$$?; cat $(VIEWS_DIR)/fault/$(1)_$(2)/check.log; \
	if [ $$status -ne 1 ]; then echo "views-check-fault: the broken $(1) $(2) model did not fail on its arcs (exit $$status)"; false; \
	elif grep "^FAIL" $(VIEWS_DIR)/fault/$(1)_$(2)/check.log | grep -qv "^FAIL $(1) $(2) $(3) "; then \
		echo "views-check-fault: arcs of other pins or models failed too"; false; \
	elif ! grep -q "^FAIL $(1) $(2) $(3) " $(VIEWS_DIR)/fault/$(1)_$(2)/check.log; then \
		echo "views-check-fault: no arc of $(3) failed"; false; \
	else echo "views-check-fault: the broken $(1) $(2) model failed as it must"; fi
endef

views-set-check-fault: $(VIEWS_FILES) $(VIEWS_FIGURES)
	$(call views_fault,func,slow,feed_out_valid)
	$(call views_fault,shift,fast,reg_ack)

views: views-set

views-check: views-set-check

views-check-fault: views-set-check-fault

# FEED HOP
# The hop between two abutted copies, timed from the models alone as the chip reads them: setup and
# hold slack of the feed words, the valid and the ready going back, on one clock arrival at both
# copies, for each model. A report, not a check: it fails only when a model or a path is missing.
# HOP_VIEWS_DIR may name the views of another build of the same ports.
HOP_VIEWS_DIR = $(VIEWS_DIR)
HOP_WORK = $(VIEWS_WORK)/hop

feed-hop: $(if $(filter $(VIEWS_DIR),$(HOP_VIEWS_DIR)),$(FUNC_LIBS) $(SHIFT_LIBS))
	@mkdir -p $(HOP_WORK)
	@for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		library=$(HOP_VIEWS_DIR)/$$(case $$mode in func) echo $(VIEWS_LIBRARY_func) ;; *) echo $(VIEWS_LIBRARY_shift) ;; esac)$$corner.lib; \
		HOP_LIBERTY=$$library HOP_MODE=$$mode HOP_CORNER=$$corner HOP_WORK=$(HOP_WORK) \
			HOP_OUTPUT=$(HOP_WORK)/hop_$${mode}_$$corner.txt \
			sta -no_init -no_splash -exit scripts/feed_hop.tcl > $(HOP_WORK)/hop_$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(HOP_WORK)/hop_$${mode}_$$corner.log; exit 1; }; \
		! grep -q "^Error" $(HOP_WORK)/hop_$${mode}_$$corner.log || { grep "^Error" $(HOP_WORK)/hop_$${mode}_$$corner.log; exit 1; }; \
		[ $$(grep -c "^[a-z]* *\(setup\|hold\) " $(HOP_WORK)/hop_$${mode}_$$corner.txt) -eq 6 ] \
			|| { echo "feed-hop: $(HOP_WORK)/hop_$${mode}_$$corner.txt lacks a path"; exit 1; }; \
		cat $(HOP_WORK)/hop_$${mode}_$$corner.txt; \
	done; done

# ARCS AGAINST ANOTHER BUILD
# Lists the port arcs of each model that moved against the same model in BEFORE_VIEWS, the views
# folder of another build, at one operating point (scripts/compare_views.py).
views-compare: $(FUNC_LIBS) $(SHIFT_LIBS)
	@[ -n "$(BEFORE_VIEWS)" ] || { echo "views-compare: give BEFORE_VIEWS, the views folder of the other build"; exit 1; }
	@for library in $(notdir $(FUNC_LIBS) $(SHIFT_LIBS)); do \
		python3 scripts/compare_views.py $(BEFORE_VIEWS)/$$library $(VIEWS_DIR)/$$library --threshold 1 || exit 1; \
	done
