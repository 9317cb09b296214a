DENSITY_DIR = build/views_density
DENSITY_GDS = $(FLOW_DIR)/final.gds
DENSITY_TOP = suleja_cas
DENSITY_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DENSITY_LAYERS = $(DENSITY_KIT)/tech/sg13g2.lyp
DENSITY_RULES = $(DENSITY_KIT)/tech/drc/rule_decks/sg13g2_tech_default.json \
	$(DENSITY_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
PYTHON_EXE ?= python3

# one measurement: GDS, top cell, layer map, report
density_run = $(PYTHON_EXE) scripts/density.py $(1) --top $(2) --layers $(3) \
	$(foreach rules,$(DENSITY_RULES),--rules $(rules)) $(if $(4),--out $(4))

.PHONY: density density-fault

# DENSITY
# The GDS is read as it stands and never rebuilt here. The report is redone only when the GDS, the
# script or the kit's layer map and rule values change.
$(DENSITY_DIR)/layout.hash: FORCE
	@[ -f $(DENSITY_GDS) ] || { echo "density: $(DENSITY_GDS) is missing, make final first"; exit 1; }
	@$(call stamp,$@,$(DENSITY_GDS) scripts/density.py $(DENSITY_LAYERS) $(DENSITY_RULES))

$(DENSITY_DIR)/density.txt: $(DENSITY_DIR)/layout.hash
	@echo "density: $(DENSITY_GDS), about 5 minutes"
	@$(call density_run,$(DENSITY_GDS),$(DENSITY_TOP),$(DENSITY_LAYERS),$@.part) > $(DENSITY_DIR)/density.log 2>&1 || \
		{ tail -5 $(DENSITY_DIR)/density.log; rm -f $@.part; false; }
	@mv $@.part $@

density: $(DENSITY_DIR)/density.txt
	@cat $<

# Three bad inputs, each of which must end the script with a failure: a top cell that the GDS does
# not hold, a layer map that does not exist and a GDS without any cell.
DENSITY_FAULT_DIR = $(DENSITY_DIR)/fault
density-fault:
	@rm -rf $(DENSITY_FAULT_DIR) && mkdir -p $(DENSITY_FAULT_DIR)
	@$(PYTHON_EXE) -c 'import klayout.db; klayout.db.Layout().write("$(DENSITY_FAULT_DIR)/empty.gds")'
	@failed=""; \
	for case in "top:$(DENSITY_GDS):$(DENSITY_TOP)_missing:$(DENSITY_LAYERS)" \
			"map:$(DENSITY_GDS):$(DENSITY_TOP):$(DENSITY_FAULT_DIR)/missing.lyp" \
			"empty:$(DENSITY_FAULT_DIR)/empty.gds:$(DENSITY_TOP):$(DENSITY_LAYERS)"; do \
		name=$${case%%:*}; set -- $$(echo "$${case#*:}" | tr : ' '); \
		if $(call density_run,$$1,$$2,$$3) > $(DENSITY_FAULT_DIR)/$$name.log 2>&1; then \
			echo "density-fault: the $$name case passed"; failed="$$failed $$name"; \
		else sed "s|^|$$name: |" $(DENSITY_FAULT_DIR)/$$name.log; fi; \
	done; \
	if [ -n "$$failed" ]; then false; else echo "density-fault: every bad input failed as it must"; fi

# PICTURES OF THE FILL
# The whole outline with the fill of every layer and the TopMetal1 straps, and a window of
# 60 x 40 um in the south band with Metal2 and Metal3, drawing and fill (runs/17_fill.rst).
.PHONY: fill-pictures
fill-pictures:
	@[ -f $(DENSITY_GDS) ] || { echo "fill-pictures: $(DENSITY_GDS) is missing, make final first"; exit 1; }
	@$(PYTHON_EXE) scripts/picture_gds.py $(DENSITY_GDS) $(DENSITY_LAYERS) runs/fill.png --width 500 \
		--layers 1/22,8/22,10/22,30/22,50/22,67/22,126/0,126/22
	@$(PYTHON_EXE) scripts/picture_gds.py $(DENSITY_GDS) $(DENSITY_LAYERS) runs/fill_zoom.png --width 600 \
		--window 1000,300,1060,340 --layers 10/0,10/22,30/0,30/22

# pSD PROBE
# The pSD space and area beside the decoupling cells, in a minute; the kit's extra rules, run outside
# sign-off, remain the judge (runs/18_release.rst).
.PHONY: psd-probe
psd-probe:
	@[ -f $(DENSITY_GDS) ] || { echo "psd-probe: $(DENSITY_GDS) is missing, make final first"; exit 1; }
	@$(PYTHON_EXE) scripts/psd_probe.py $(DENSITY_GDS)
