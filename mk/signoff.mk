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

# The change's configuration, and its own checks (mk/change_checks.mk). A row of signoff/pending
# for one of those carries the configuration's name before the check's key, as in
# suleja_cas_eco.clock_skew: a key with a colon is a row of the sign-off command itself, which
# stops on a row that names no check of its own, and release 1.2's row must not excuse a miss of
# the change.
CHANGE_SIGNOFF_NAME = suleja_cas_eco
CHANGE_SIGNOFF_CONFIG = signoff/$(CHANGE_SIGNOFF_NAME).toml
CHANGE_SIGNOFF_OUT = build/signoff/$(CHANGE_SIGNOFF_NAME)

# The checks are run through a make of their own under another name, so that make -n only prints
# the recipe and starts no sign-off run.
OWN_MAKE = $(MAKE) --no-print-directory

# one sign-off run: configuration, folder
signoff_run = mkdir -p $(dir $(2)) && (ulimit -v $$(($(SIGNOFF_MEMORY_GB) * 1048576)) && \
	signoff run $(1) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(2)) 2>&1 | tee $(2).txt

# own checks with their keys, arguments of their make, prefix of the keys, name
own_checks = failed=0; \
	for entry in $(1); do \
		check=$${entry%%:*}; key=$(3)$${entry\#\#*:}; \
		if $(OWN_MAKE) $$check $(2); then \
			echo "PASS  $$check"; \
		elif awk -v key="$$key" '$$1 == key { found = 1 } END { exit !found }' signoff/pending; then \
			echo "OPEN  $$check (listed as $$key in signoff/pending)"; \
		else \
			echo "FAIL  $$check"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "own checks of $(4): $$failed failed outside signoff/pending"; [ $$failed -eq 0 ]

.PHONY: signoff signoff-own-checks signoff-change-checks

# SIGNOFF
# Every stage of release 1.2 is rebuilt as far as its inputs changed and signed off, then the
# change is built on it and signed off. The two runs go one after the other, since each takes
# SIGNOFF_CORES, and the own checks of both follow. Any verdict but PASS or OPEN fails, and so does
# an own check without an open row under its key. A change that does not build has no verdict.
signoff: final
	@$(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT))
	@rm -f $(CHANGE_SIGNOFF_OUT).txt; \
	if $(OWN_MAKE) change-synth change-final; then \
		$(call signoff_run,$(CHANGE_SIGNOFF_CONFIG),$(CHANGE_SIGNOFF_OUT)); \
	else \
		echo "signoff: the change did not build"; \
	fi
	@$(OWN_MAKE) signoff-own-checks; own=$$?; \
	change_own="not run"; \
	if [ -f $(CHANGE_SIGNOFF_OUT).txt ]; then $(OWN_MAKE) signoff-change-checks; change_own=$$?; fi; \
	failed=0; \
	for out in $(SIGNOFF_OUT) $(CHANGE_SIGNOFF_OUT); do \
		verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' $$out.txt 2>/dev/null | tail -1); \
		echo "signoff: $${out##*/} verdict $${verdict:-missing}"; \
		case "$$verdict" in PASS|OPEN) ;; *) echo "signoff: FAIL on the verdict of $${out##*/}"; failed=1 ;; esac; \
	done; \
	[ $$own -eq 0 ] || { echo "signoff: FAIL on release 1.2's own checks"; failed=1; }; \
	[ "$$change_own" = 0 ] || { echo "signoff: FAIL on the change's own checks ($$change_own)"; failed=1; }; \
	[ $$failed -eq 0 ] && echo "signoff: no failure outside signoff/pending"

# The final netlist stands in for the placed one in the scan and reset checks.
signoff-own-checks:
	@$(call own_checks,$(SIGNOFF_OWN_CHECKS),SCAN_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST),,release 1.2)

# Every layout file of the change is held old, so that no check rebuilds it.
signoff-change-checks:
	@[ -n "$(CHANGE_OWN_CHECKS)" ] || { echo "signoff-change-checks: no own check of the change is defined"; false; }
	@$(call own_checks,$(CHANGE_OWN_CHECKS),$(CHANGE_HOLD),$(CHANGE_SIGNOFF_NAME).,the change)
