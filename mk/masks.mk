# RELEASE 1.3 MASKS
# Release 1.3 keeps release 1.2's base layers. Both GDS files are flattened, each layer merged and
# compared by XOR. Any difference on a base layer fails, and so does a layer that the kit's table
# does not class. The GDS files are named, not made, so that the check never starts a layout
# stage, and a missing file fails it.
MASK_BEFORE ?= build/flow/final.gds
MASK_AFTER ?= build/change/flow/final.gds
MASK_DIR ?= build/change/masks
MASK_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_THREADS ?= 4
MASK_FAULT_LAYER ?= 1/0
MASK_FAULT_NAME ?= Activ
mask_xor = $(PYTHON_EXE) scripts/mask_xor.py $(1) $(2) --layers $(MASK_LAYERS) --threads $(MASK_THREADS) \
	--report $(3)/report.txt > $(3)/log.txt 2>&1; status=$$?; \
	awk '/^DIFFERING LAYERS/ { shown = 1 } shown || /^FAIL/' $(3)/log.txt

.PHONY: mask-xor mask-xor-fault

mask-xor:
	@rm -rf $(MASK_DIR)/xor && mkdir -p $(MASK_DIR)/xor
	@$(call mask_xor,$(MASK_BEFORE),$(MASK_AFTER),$(MASK_DIR)/xor); \
		grep -q "^PASS mask xor" $(MASK_DIR)/xor/log.txt && [ $$status -eq 0 ] || \
		{ echo "mask-xor: FAIL (exit $$status, see $(MASK_DIR)/xor/log.txt)"; false; }

# One Activ shape of one placed cell is moved 0.1 um in a copy of the change's GDS. The check must
# fail on that copy and name the layer.
mask-xor-fault:
	@rm -rf $(MASK_DIR)/fault && mkdir -p $(MASK_DIR)/fault
	@$(PYTHON_EXE) scripts/mask_xor.py $(MASK_AFTER) --move $(MASK_FAULT_LAYER) --out $(MASK_DIR)/fault/fault.gds \
		> $(MASK_DIR)/fault/write.log 2>&1 || { cat $(MASK_DIR)/fault/write.log; false; }
	@cat $(MASK_DIR)/fault/write.log
	@$(call mask_xor,$(MASK_BEFORE),$(MASK_DIR)/fault/fault.gds,$(MASK_DIR)/fault); \
		if [ $$status -eq 0 ]; then echo "mask-xor-fault: the moved shape passed"; false; fi
	@grep -q "^FAIL base layer $(MASK_FAULT_LAYER) $(MASK_FAULT_NAME)\." $(MASK_DIR)/fault/log.txt || \
		{ echo "mask-xor-fault: the check did not fail on $(MASK_FAULT_LAYER) $(MASK_FAULT_NAME)"; false; }
	@echo "mask-xor-fault: the moved shape failed as it must"
