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

# OWN CHECKS
# A check with a key may be listed under that key in signoff/pending, with its figure, and then
# reads OPEN when it fails. Each key names one check. A fault run has no key, so a fault run that
# no longer fails is always a failure.
SIGNOFF_OWN_CHECKS = scan-check:scan_check scan-check-fault reset-check:reset_check reset-check-fault \
	topmetal2-check:topmetal2_check topmetal2-check-fault check-floorplan:floorplan_check \
	check-floorplan-routed:floorplan_routed_check check-floorplan-routed-fault clock-check:clock_check clock-check-fault \
	views-check:views_check views-check-fault lef-check:lef_check lef-check-fault netlist-bench:netlist_bench netlist-bench-fault \
	equivalence-final:equivalence_final equivalence-final-fault fill-timing:fill_timing fill-timing-fault \
	fill-isolation:fill_isolation fill-isolation-fault memory-gds-check:memory_gds memory-gds-check-fault \
	operand-trace:operand_trace operand-trace-mutant

# The checks are run through a make of their own under another name, so that make -n only prints
# the recipe and starts no sign-off run.
OWN_MAKE = $(MAKE) --no-print-directory

# one sign-off run: configuration, folder
signoff_run = mkdir -p $(dir $(2)) && (ulimit -v $$(($(SIGNOFF_MEMORY_GB) * 1048576)) && \
	signoff run $(1) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(2)) 2>&1 | tee $(2).txt

# own checks with their keys, arguments of their make, name
own_checks = failed=0; \
	for entry in $(1); do \
		check=$${entry%%:*}; key=; \
		case $$entry in *:*) key=$${entry\#\#*:} ;; esac; \
		if $(OWN_MAKE) $$check $(2); then \
			echo "PASS  $$check"; \
		elif [ -n "$$key" ] && awk -v key="$$key" '$$1 == key { found = 1 } END { exit !found }' signoff/pending; then \
			echo "OPEN  $$check (listed as $$key in signoff/pending)"; \
		else \
			echo "FAIL  $$check"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "own checks of $(3): $$failed failed outside signoff/pending"; [ $$failed -eq 0 ]

.PHONY: signoff signoff-own-checks

# SIGNOFF
# Every stage is rebuilt as far as its inputs changed and signed off, and the own checks follow.
# Any verdict but PASS or OPEN fails, and so does an own check without an open row under its key.
signoff: final
	@$(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT))
	@$(OWN_MAKE) signoff-own-checks; own=$$?; \
	failed=0; \
	verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' $(SIGNOFF_OUT).txt 2>/dev/null | tail -1); \
	echo "signoff: verdict $${verdict:-missing}"; \
	case "$$verdict" in PASS|OPEN) ;; *) echo "signoff: FAIL on the verdict"; failed=1 ;; esac; \
	[ $$own -eq 0 ] || { echo "signoff: FAIL on the own checks"; failed=1; }; \
	[ $$failed -eq 0 ] && echo "signoff: no failure outside signoff/pending"

# The final netlist stands in for the placed one in the scan and reset checks.
signoff-own-checks:
	@$(call own_checks,$(SIGNOFF_OWN_CHECKS),SCAN_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST),the layout)
