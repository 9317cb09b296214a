SIGNOFF_CONFIG = signoff/suleja_cas.toml
SIGNOFF_OUT = build/signoff/suleja_cas
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=
# The sign-off command runs under a limit on its address space (in GB), so that a step that outgrows
# the machine fails its own check with the allocation's error while the other groups go on to the
# verdict, where the kernel would otherwise stop the whole command without one. Under such a limit
# the LVS step of release 1.1's layout ended in an error item and the command still printed its
# verdict (runs/20_lvs_memory.rst). 40 GB lies above the largest peaks measured, 31 GB for a whole
# run of the layout without fill and 28.3 GB for the DRC step's preparation of release 1.1's filled
# layout, and below the machine's 47 GB.
SIGNOFF_MEMORY_GB ?= 40
FINAL_NETLIST = build/flow/final.v

# own check and the key of its row in signoff/pending
SIGNOFF_OWN_CHECKS = scan-check:scan_check scan-check-fault:scan_check reset-check:reset_check \
	reset-check-fault:reset_check topmetal2-check:topmetal2_check topmetal2-check-fault:topmetal2_check \
	check-floorplan:floorplan_check check-floorplan-routed:floorplan_check check-floorplan-routed-fault:floorplan_check clock-check:clock_skew clock-check-fault:clock_skew views-check:views_check views-check-fault:views_check \
	lef-check:lef_check lef-check-fault:lef_check netlist-bench:netlist_bench netlist-bench-fault:netlist_bench \
	equivalence-final:equivalence_final equivalence-final-fault:equivalence_final \
	fill-timing:fill_timing fill-timing-fault:fill_timing fill-isolation:fill_isolation fill-isolation-fault:fill_isolation \
	memory-gds-check:memory_gds memory-gds-check-fault:memory_gds

# The checks are run through a make of their own under another name, so that make -n only prints
# the recipe and starts no sign-off run.
OWN_MAKE = $(MAKE) --no-print-directory

.PHONY: signoff signoff-own-checks

# SIGNOFF
# Every stage is rebuilt as far as its inputs changed, then the sign-off command and the own checks
# run, each to its end. Any verdict but PASS or OPEN fails, and so does an own check without an open
# row under its key.
signoff: final
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@(ulimit -v $$(($(SIGNOFF_MEMORY_GB) * 1048576)) && \
		signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)) 2>&1 | tee $(SIGNOFF_OUT).txt
	@$(OWN_MAKE) signoff-own-checks; own=$$?; \
	verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' $(SIGNOFF_OUT).txt | tail -1); \
	echo "signoff: sign-off verdict $${verdict:-missing}"; \
	case "$$verdict" in PASS|OPEN) ;; *) echo "signoff: FAIL on the sign-off verdict"; exit 1 ;; esac; \
	[ $$own -eq 0 ] || { echo "signoff: FAIL on the own checks"; exit 1; }; \
	echo "signoff: no failure outside signoff/pending"

# The final netlist stands in for the placed one in the scan and reset checks.
signoff-own-checks:
	@failed=0; \
	for entry in $(SIGNOFF_OWN_CHECKS); do \
		check=$${entry%%:*}; key=$${entry##*:}; \
		if $(OWN_MAKE) $$check SCAN_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST); then \
			echo "PASS  $$check"; \
		elif grep -q "^$$key[[:space:]]" signoff/pending; then \
			echo "OPEN  $$check (listed as $$key in signoff/pending)"; \
		else \
			echo "FAIL  $$check"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "own checks: $$failed failed outside signoff/pending"; [ $$failed -eq 0 ]
