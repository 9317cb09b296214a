include tools/sim.mk

CHECKS_DIR = build/checks
CHECK_TIME_LIMIT = 900
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
PYTHON_EXE ?= python3
CHECK_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The stitched netlist of the last layout stage; the final netlist replaces it once routed.
SCAN_NETLIST ?= build/flow/place.v
RESET_NETLIST ?= $(SCAN_NETLIST)

.PHONY: scan-check scan-check-fault reset-check reset-check-fault topmetal2-check topmetal2-check-fault fill-isolation \
	fill-isolation-fault memory-shapes memory-gds-check memory-gds-check-fault memory-xor memory-xor-fault own-checks

# SCAN SHIFT
# The netlist is copied first, since the layout stages rewrite it in place.
SCAN_DIR = $(CHECKS_DIR)/scan
scan-check:
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	@echo "scan-check: $(SCAN_NETLIST)"
	@python3 scripts/scan_chains.py $(SCAN_DIR)/netlist.v --plusargs $(SCAN_DIR)/chains.args
	@timeout $(CHECK_TIME_LIMIT) $(SIMULATE) scan_shift_tb $(CELL_MODELS) $(SCAN_DIR)/netlist.v \
		tests/scan/scan_shift_tb.sv $$(cat $(SCAN_DIR)/chains.args) > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
		grep -E "^chain [0-9]+: (length|cycle)|SCAN (PASS|FAIL)" $(SCAN_DIR)/sim.log; \
		grep -q "^SCAN PASS" $(SCAN_DIR)/sim.log && [ $$status -eq 0 ] || { echo "scan-check: FAIL (exit $$status, see $(SCAN_DIR)/sim.log)"; false; }

# One link of chain 3 is cut in a copy. The walk must fail on it, and so must the shift with the
# lengths of the intact netlist.
SCAN_FAULT_DIR = $(CHECKS_DIR)/scan_fault
scan-check-fault:
	@rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	@cp $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/intact.v
	@python3 scripts/scan_chains.py $(SCAN_FAULT_DIR)/intact.v --plusargs $(SCAN_FAULT_DIR)/chains.args > $(SCAN_FAULT_DIR)/intact.log
	@python3 scripts/scan_chains.py $(SCAN_FAULT_DIR)/intact.v --cut 3 --out $(SCAN_FAULT_DIR)/netlist.v
	@if python3 scripts/scan_chains.py $(SCAN_FAULT_DIR)/netlist.v > $(SCAN_FAULT_DIR)/walk.log; then \
		echo "scan-check-fault: the walk passed the broken netlist"; false; fi
	@grep "^FAIL" $(SCAN_FAULT_DIR)/walk.log
	@if timeout $(CHECK_TIME_LIMIT) $(SIMULATE) scan_shift_tb $(CELL_MODELS) $(SCAN_FAULT_DIR)/netlist.v \
		tests/scan/scan_shift_tb.sv $$(cat $(SCAN_FAULT_DIR)/chains.args) > $(SCAN_FAULT_DIR)/sim.log 2>&1; then \
		echo "scan-check-fault: the shift passed the broken netlist"; false; fi
	@grep -E "^chain 3: length|SCAN (PASS|FAIL)" $(SCAN_FAULT_DIR)/sim.log
	@grep -q "SCAN FAIL" $(SCAN_FAULT_DIR)/sim.log || { echo "scan-check-fault: the shift gave no verdict"; false; }
	@echo "scan-check-fault: the broken netlist failed as it must"

# RESET
# The RTL top and the netlist, each from an unknown start. Both runs go ahead before the verdict.
RESET_DIR = $(CHECKS_DIR)/reset
reset_run = mkdir -p $(1) && \
	timeout $(CHECK_TIME_LIMIT) $(SIMULATE) reset_tb $(CELL_MODELS) $(2) tests/reset/reset_tb.sv \
		> $(1)/sim.log 2>&1; status=$$?; \
	grep -E "checked|scan_out at|unknown|RESET (PASS|FAIL)" $(1)/sim.log | sed 's|^|$(notdir $(1)): |'; \
	grep -q "^RESET PASS" $(1)/sim.log && [ $$status -eq 0 ]

reset-check:
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	@cp $(RESET_NETLIST) $(RESET_DIR)/netlist.v
	@echo "reset-check: RTL and $(RESET_NETLIST)"
	@failed=""; \
	{ $(call reset_run,$(RESET_DIR)/rtl,$(CHECK_RTL_FILES)); } || failed="$$failed rtl"; \
	{ $(call reset_run,$(RESET_DIR)/netlist,$(RESET_DIR)/netlist.v); } || failed="$$failed netlist"; \
	if [ -n "$$failed" ]; then echo "reset-check: FAIL on$$failed"; false; fi

# A copy of the feed port whose feed_out_valid flop has lost its reset must fail.
RESET_FAULT_DIR = $(CHECKS_DIR)/reset_fault
RESET_FEED_PORT ?= rtl/cas_feed_port.sv
reset-check-fault:
	@rm -rf $(RESET_FAULT_DIR) && mkdir -p $(RESET_FAULT_DIR)
	@sed '/if (!rst_n) begin/,/end else begin/{/feed_out_valid <= 1.b0;/d;}' $(RESET_FEED_PORT) \
		> $(RESET_FAULT_DIR)/cas_feed_port.sv
	@[ $$(diff $(RESET_FEED_PORT) $(RESET_FAULT_DIR)/cas_feed_port.sv | grep -c '^<') -eq 1 ] || \
		{ echo "reset-check-fault: the reset of feed_out_valid was not found"; false; }
	@if $(call reset_run,$(RESET_FAULT_DIR)/broken_rtl,$(patsubst $(RESET_FEED_PORT),$(RESET_FAULT_DIR)/cas_feed_port.sv,$(CHECK_RTL_FILES))); then \
		echo "reset-check-fault: the broken RTL passed"; false; fi
	@grep -q "RESET FAIL" $(RESET_FAULT_DIR)/broken_rtl/sim.log || { echo "reset-check-fault: the run gave no verdict"; false; }
	@echo "reset-check-fault: the broken RTL failed as it must"

# TOPMETAL2
# The last DEF of the layout, the final GDS once it exists, and the memories' GDS that it takes in.
TOPMETAL2_DEF ?= $(firstword $(wildcard build/flow/final.def build/flow/route.def) build/flow/place.def)
TOPMETAL2_GDS ?= $(wildcard build/flow/final.gds)
MEMORY_GDS = $(foreach size,256x64 512x64 512x16,$(firstword $(wildcard \
	$(FLOW_HOME)/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds \
	$(CHECK_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds)))
TOPMETAL2_FILES = $(TOPMETAL2_DEF) $(TOPMETAL2_GDS) $(MEMORY_GDS)
TOPMETAL2_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
TOPMETAL2_DIR = $(CHECKS_DIR)/topmetal2

topmetal2-check:
	@$(PYTHON_EXE) scripts/check_topmetal2.py --lef $(TOPMETAL2_LEF) $(TOPMETAL2_FILES)

# A DEF copy with one power stripe moved to TopMetal2, and a GDS copy with one box on it.
topmetal2-check-fault:
	@rm -rf $(TOPMETAL2_DIR) && mkdir -p $(TOPMETAL2_DIR)
	@$(PYTHON_EXE) scripts/check_topmetal2.py $(TOPMETAL2_DEF) --fault $(TOPMETAL2_DIR)/fault.def
	@$(PYTHON_EXE) scripts/check_topmetal2.py $(firstword $(TOPMETAL2_GDS) $(MEMORY_GDS)) --fault $(TOPMETAL2_DIR)/fault.gds
	@for copy in fault.def fault.gds; do \
		if $(PYTHON_EXE) scripts/check_topmetal2.py --lef $(TOPMETAL2_LEF) $(TOPMETAL2_DIR)/$$copy; then \
			echo "topmetal2-check-fault: $$copy passed"; exit 1; fi; \
	done
	@echo "topmetal2-check-fault: both broken copies failed as they must"

# FILL ISOLATION
# Every filler shape of the filled GDS floats: it touches no drawn shape of its layer and no cut, and
# no Activ filler meets Activ, GatPoly or Cont. With the sign-off LVS of the layout without fill, it
# stands in for LVS of the filled layout (doc/checks.rst, Fill isolation).
FILL_ISOLATION_DIR = $(CHECKS_DIR)/fill_isolation
fill-isolation: $(FLOW_DIR)/final.gds
	@$(PYTHON_EXE) scripts/fill_isolation.py $(FLOW_DIR)/final.gds --top suleja_cas

# A copy with one Metal2 filler shape laid on a drawn Metal2 wire.
fill-isolation-fault: $(FLOW_DIR)/final.gds
	@rm -rf $(FILL_ISOLATION_DIR) && mkdir -p $(FILL_ISOLATION_DIR)
	@$(PYTHON_EXE) scripts/fill_isolation.py $(FLOW_DIR)/final.gds --top suleja_cas --fault $(FILL_ISOLATION_DIR)/fault.gds
	@if $(PYTHON_EXE) scripts/fill_isolation.py $(FILL_ISOLATION_DIR)/fault.gds --top suleja_cas; then \
		echo "fill-isolation-fault: the broken copy passed"; exit 1; fi
	@echo "fill-isolation-fault: the broken copy failed as it must"

# MEMORY SHAPES
# The shapes of each memory's layout, layer by layer, counted over every placement of every cell by
# the recursive shape iterator and again on a flattened copy, which must agree; the totals count the
# macro's two 256x64, two 512x64 and one 512x16 memories (runs/20_lvs_memory.rst).
memory-shapes:
	@$(PYTHON_EXE) scripts/memory_shapes.py $(MEMORY_GDS) --count RM_IHPSG13_1P_256x64_c2_bm_bist=2 \
		--count RM_IHPSG13_1P_512x64_c2_bm_bist=2 --count RM_IHPSG13_1P_512x16_c2_bm_bist=1

# Each memory's cell in the macro's GDS holds, layer by layer, the shapes of the memory's own GDS:
# the stream held them hundreds of times over until release 1.1 (runs/20_lvs_memory.rst). The fault
# reads the memories into one layout as that stream did, and must fail.
MEMORY_GDS_DIR = $(CHECKS_DIR)/memory_gds
memory-gds-check: $(FLOW_DIR)/final.gds
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON_EXE) scripts/memory_shapes.py $(MEMORY_GDS) --layout $(FLOW_DIR)/final.gds > $(CHECKS_DIR)/memory_gds.log 2>&1; \
		status=$$?; grep -v "^PASS" $(CHECKS_DIR)/memory_gds.log; exit $$status

memory-gds-check-fault:
	@rm -rf $(MEMORY_GDS_DIR) && mkdir -p $(MEMORY_GDS_DIR)
	@$(PYTHON_EXE) scripts/memory_shapes.py $(MEMORY_GDS) --fault $(MEMORY_GDS_DIR)/fault.gds
	@if $(PYTHON_EXE) scripts/memory_shapes.py $(MEMORY_GDS) --layout $(MEMORY_GDS_DIR)/fault.gds > $(MEMORY_GDS_DIR)/fault.log 2>&1; then \
		echo "memory-gds-check-fault: the added-to memories passed"; exit 1; fi
	@grep -q "^FAIL memory shapes:" $(MEMORY_GDS_DIR)/fault.log || { echo "memory-gds-check-fault: no verdict"; exit 1; }
	@echo "memory-gds-check-fault: the added-to memories failed as they must"

# Each memory's cell in the GDS against its own layout, layer by layer, by XOR (runs/22_memory_xor.rst).
# A copy with one Metal2 shape moved must fail it.
memory-xor: $(FLOW_DIR)/final.gds
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON_EXE) scripts/memory_xor.py $(MEMORY_GDS) --layout $(FLOW_DIR)/final.gds > $(CHECKS_DIR)/memory_xor.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL)" $(CHECKS_DIR)/memory_xor.log; exit $$status

memory-xor-fault: $(FLOW_DIR)/final.gds
	@rm -rf $(CHECKS_DIR)/memory_xor_fault && mkdir -p $(CHECKS_DIR)/memory_xor_fault
	@$(PYTHON_EXE) scripts/memory_xor.py $(firstword $(MEMORY_GDS)) --layout $(FLOW_DIR)/final.gds \
		--fault $(CHECKS_DIR)/memory_xor_fault/fault.gds > $(CHECKS_DIR)/memory_xor_fault/write.log 2>&1 || \
		{ cat $(CHECKS_DIR)/memory_xor_fault/write.log; exit 1; }
	@if $(PYTHON_EXE) scripts/memory_xor.py $(MEMORY_GDS) --layout $(CHECKS_DIR)/memory_xor_fault/fault.gds \
		> $(CHECKS_DIR)/memory_xor_fault/check.log 2>&1; then echo "memory-xor-fault: the moved shape passed"; exit 1; fi
	@grep "^FAIL" $(CHECKS_DIR)/memory_xor_fault/check.log
	@echo "memory-xor-fault: the moved shape failed as it must"

# ALL OWN CHECKS
# Every check and its fault run goes ahead; the closing line counts them.
OWN_CHECKS = scan-check scan-check-fault reset-check reset-check-fault topmetal2-check topmetal2-check-fault
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "own-checks: $$check failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
