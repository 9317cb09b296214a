ANTENNA_TABLE = $(VIEWS_WORK)/antenna_pins.txt
ANTENNA_THREADS = 2
ANTENNA_FLOW_DIR ?= $(FLOW_DIR)
LEF_FAULT_DIR = $(VIEWS_DIR)/lef_fault
LEF_FAULT_ANTENNA_PIN = llr_in_valid
LEF_FAULT_FEED_PIN = feed_out_data[3]

.PHONY: lef-check lef-check-fault scan-description

# ANTENNA AREAS FROM THE LAYOUT
# Gate and diffusion area on the net of every signal pin, summed in the router session from the
# routed database, for comparison with the figures that the abstract carries.
$(ANTENNA_TABLE): $(VIEWS_WORK)/layout.hash $(call src,flow/antenna_pins.tcl flow/config.tcl)
	@mkdir -p $(VIEWS_WORK)/logs
	@echo "lef-check: antenna areas of the routed layout"
	@FLOW_BUILD_DIR=$(ANTENNA_FLOW_DIR) VIEWS_THREADS=$(ANTENNA_THREADS) ANTENNA_TABLE=$@.part $(LAYOUT) flow/antenna_pins.tcl \
		> $(VIEWS_WORK)/logs/antenna.log 2>&1 || { tail -20 $(VIEWS_WORK)/logs/antenna.log; rm -f $@.part; false; }
	@mv $@.part $@

# LEF
lef-check: $(VIEWS_DIR)/suleja_cas.lef $(ANTENNA_TABLE)
	@python3 scripts/check_lef.py $(VIEWS_DIR)/suleja_cas.lef --antenna $(ANTENNA_TABLE)

# Three broken copies: one pin without its antenna figures, one feed_out pin moved by a track, and
# an obstruction on TopMetal2. Each must fail on its own fault and on nothing else.
lef-check-fault: $(VIEWS_DIR)/suleja_cas.lef $(ANTENNA_TABLE)
	@rm -rf $(LEF_FAULT_DIR) && mkdir -p $(LEF_FAULT_DIR)
	@failed=0; \
	for fault in "antenna $(LEF_FAULT_ANTENNA_PIN)" "feed $(LEF_FAULT_FEED_PIN)" "topmetal2 OBS"; do \
		set -- $$fault; kind=$$1; pin=$$2; copy=$(LEF_FAULT_DIR)/$$kind.lef; \
		python3 scripts/check_lef.py $(VIEWS_DIR)/suleja_cas.lef --fault $$kind --pin "$$pin" --out $$copy || exit 1; \
		python3 scripts/check_lef.py $$copy --antenna $(ANTENNA_TABLE) > $(LEF_FAULT_DIR)/$$kind.log; status=$$?; \
		grep "^FAIL" $(LEF_FAULT_DIR)/$$kind.log; \
		if [ $$status -ne 1 ]; then echo "lef-check-fault: the $$kind copy did not fail on a check (exit $$status)"; failed=1; \
		elif grep "^FAIL" $(LEF_FAULT_DIR)/$$kind.log | grep -vqF "FAIL $$kind $$pin:"; then \
			echo "lef-check-fault: the $$kind copy failed on more than $$pin"; failed=1; \
		elif ! grep -qF "FAIL $$kind $$pin:" $(LEF_FAULT_DIR)/$$kind.log; then \
			echo "lef-check-fault: the $$kind copy did not fail on $$pin"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "lef-check-fault: every broken copy failed as it must"

# SCAN DESCRIPTION
# Written from the walk of the delivered netlist, so that its names are the chip's.
$(VIEWS_DIR)/suleja_cas_scan.txt $(VIEWS_DIR)/suleja_cas_scan.def &: $(VIEWS_DIR)/suleja_cas.v $(call src,scripts/scan_chains.py)
	@mkdir -p $(VIEWS_WORK)/logs
	@python3 scripts/scan_chains.py $(VIEWS_DIR)/suleja_cas.v --describe $(VIEWS_DIR)/suleja_cas_scan.txt \
		--def $(VIEWS_DIR)/suleja_cas_scan.def > $(VIEWS_WORK)/logs/scan.log 2>&1 || \
		{ cat $(VIEWS_WORK)/logs/scan.log; rm -f $(VIEWS_DIR)/suleja_cas_scan.txt $(VIEWS_DIR)/suleja_cas_scan.def; false; }
	@grep -E "^(chain [0-9]|shift|scan flops)" $(VIEWS_WORK)/logs/scan.log

scan-description: $(VIEWS_DIR)/suleja_cas_scan.txt $(VIEWS_DIR)/suleja_cas_scan.def
