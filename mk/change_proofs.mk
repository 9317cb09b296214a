# RELEASE 1.3: EQUIVALENCE PROOFS
# The change's netlists are proved against the patched RTL as release 1.2's are against its own,
# and against release 1.2's netlists at every output and memory pin, which is the change's claim
# that no port sees it. The checker runs in the real folder, as in flow/flow.mk.
CHANGE_FINAL = $(CHANGE_FLOW)/final.v
CHANGE_PROOF_ROOT = $(realpath build)/change/proofs

.PHONY: change-equivalence-final change-equivalence-final-fault change-release-proof change-release-proof-fault \
	change-equivalence-synth change-release-proof-synth change-release-proof-synth-fault

# BROKEN COPIES
# Lane 0's operand B registers take their own output at D, so the lane's b never loads. Exactly
# 24 registers must change.
CHANGE_FAULT_LANE = perl -0pe 's{(\\u_engine\.g_multiplier\[0\]\.g_present\.u_multiplier\.b\[\d+\]\$$\S* +\((?:(?!\);).)*?\);)}{$$b = $$1; ($$q) = $$b =~ /\.Q\(([^()]*)\)/; $$b =~ s/\.D\([^()]*\)/.D($$q)/; $$b}gse'
CHANGE_FAULT_COUNT = grep -c '\.D(\\u_engine\.g_multiplier\[0\]\.g_present\.u_multiplier\.b\['

# A broken copy passes only on the checker's verdict of a difference; a proof, a time-out or no
# answer fails. Arguments: target name, proof folder.
expect_difference = grep -q "$(PROVE_DIFFERS)" $(2)/prove.log && echo "$(1): the broken copy failed as it must" || \
	{ echo "$(1): the proof of the broken copy ended without finding the difference"; false; }

# FINAL NETLIST AGAINST THE PATCHED RTL
change-equivalence-final: $(CHANGE_FLOW)/final.odb $(CHANGE_SYNTH_DIR)/suleja_cas.v
	@$(MAKE) --no-print-directory prove-netlist EQ_NETLIST=$(CHANGE_FINAL) \
		EQ_DIR=$(CHANGE_PROOF_ROOT)/equivalence_final EQ_RTL_FILES="$(CHANGE_RTL_FILES)" \
		EQ_STAGES=$(CHANGE_SYNTH_DIR)/stages

# The change edits only metal, so release 1.2's fault gate is still an AND in the change's netlist.
change-equivalence-final-fault: $(CHANGE_FLOW)/final.odb $(CHANGE_SYNTH_DIR)/suleja_cas.v
	@rm -rf $(CHANGE_PROOF_ROOT)/equivalence_fault && mkdir -p $(CHANGE_PROOF_ROOT)/equivalence_fault
	@grep -q "sg13g2_and2_1 $(EQ_FAULT_GATE) " $(CHANGE_FINAL) || \
		{ echo "change-equivalence-final-fault: gate $(EQ_FAULT_GATE) is no AND in the change's netlist"; false; }
	@sed 's/sg13g2_and2_1 $(EQ_FAULT_GATE) /sg13g2_or2_1 $(EQ_FAULT_GATE) /' $(CHANGE_FINAL) \
		> $(CHANGE_PROOF_ROOT)/equivalence_fault/netlist.v
	@if $(MAKE) --no-print-directory prove-netlist EQ_NETLIST=$(CHANGE_PROOF_ROOT)/equivalence_fault/netlist.v \
		EQ_DIR=$(CHANGE_PROOF_ROOT)/equivalence_fault/prove EQ_RTL_FILES="$(CHANGE_RTL_FILES)" \
		EQ_STAGES=$(CHANGE_SYNTH_DIR)/stages; then \
		echo "change-equivalence-final-fault: the broken netlist was proved equal"; false; fi
	@$(call expect_difference,change-equivalence-final-fault,$(CHANGE_PROOF_ROOT)/equivalence_fault/prove)

# FINAL NETLIST AGAINST RELEASE 1.2'S
change-release-proof: $(CHANGE_FLOW)/final.odb $(FLOW_DIR)/final.odb
	@$(MAKE) --no-print-directory prove-release EQ_NETLIST=$(CHANGE_FINAL) \
		EQ_RELEASE=$(FLOW_DIR)/final.v EQ_DIR=$(CHANGE_PROOF_ROOT)/release

change-release-proof-fault: $(CHANGE_FLOW)/final.odb $(FLOW_DIR)/final.odb
	@rm -rf $(CHANGE_PROOF_ROOT)/release_fault && mkdir -p $(CHANGE_PROOF_ROOT)/release_fault
	@$(CHANGE_FAULT_LANE) $(CHANGE_FINAL) > $(CHANGE_PROOF_ROOT)/release_fault/netlist.v
	@[ "$$($(CHANGE_FAULT_COUNT) $(CHANGE_PROOF_ROOT)/release_fault/netlist.v)" = 24 ] || \
		{ echo "change-release-proof-fault: lane 0's 24 operand B registers were not all found"; false; }
	@if $(MAKE) --no-print-directory prove-release EQ_NETLIST=$(CHANGE_PROOF_ROOT)/release_fault/netlist.v \
		EQ_RELEASE=$(FLOW_DIR)/final.v EQ_DIR=$(CHANGE_PROOF_ROOT)/release_fault/prove; then \
		echo "change-release-proof-fault: the broken netlist was proved equal to release 1.2's"; false; fi
	@$(call expect_difference,change-release-proof-fault,$(CHANGE_PROOF_ROOT)/release_fault/prove)

# SYNTHESIZED NETLISTS
# The same proofs one step earlier, on the change's synthesis, which has no scan.
change-equivalence-synth: $(CHANGE_SYNTH_DIR)/suleja_cas.v
	@$(MAKE) --no-print-directory prove-netlist EQ_NETLIST=$(CHANGE_SYNTH_DIR)/suleja_cas.v \
		EQ_DIR=$(CHANGE_PROOF_ROOT)/equivalence_synth EQ_RTL_FILES="$(CHANGE_RTL_FILES)" \
		EQ_STAGES=$(CHANGE_SYNTH_DIR)/stages

change-release-proof-synth: $(CHANGE_SYNTH_DIR)/suleja_cas.v $(SYNTH_DIR)/suleja_cas.v
	@$(MAKE) --no-print-directory prove-release EQ_NETLIST=$(CHANGE_SYNTH_DIR)/suleja_cas.v \
		EQ_RELEASE=$(SYNTH_DIR)/suleja_cas.v EQ_DIR=$(CHANGE_PROOF_ROOT)/release_synth

change-release-proof-synth-fault: $(CHANGE_SYNTH_DIR)/suleja_cas.v $(SYNTH_DIR)/suleja_cas.v
	@rm -rf $(CHANGE_PROOF_ROOT)/release_synth_fault && mkdir -p $(CHANGE_PROOF_ROOT)/release_synth_fault
	@$(CHANGE_FAULT_LANE) $(CHANGE_SYNTH_DIR)/suleja_cas.v > $(CHANGE_PROOF_ROOT)/release_synth_fault/netlist.v
	@[ "$$($(CHANGE_FAULT_COUNT) $(CHANGE_PROOF_ROOT)/release_synth_fault/netlist.v)" = 24 ] || \
		{ echo "change-release-proof-synth-fault: lane 0's 24 operand B registers were not all found"; false; }
	@if $(MAKE) --no-print-directory prove-release EQ_NETLIST=$(CHANGE_PROOF_ROOT)/release_synth_fault/netlist.v \
		EQ_RELEASE=$(SYNTH_DIR)/suleja_cas.v EQ_DIR=$(CHANGE_PROOF_ROOT)/release_synth_fault/prove; then \
		echo "change-release-proof-synth-fault: the broken netlist was proved equal to release 1.2's"; false; fi
	@$(call expect_difference,change-release-proof-synth-fault,$(CHANGE_PROOF_ROOT)/release_synth_fault/prove)
