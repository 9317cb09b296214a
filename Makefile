include tools/tools.mk
include flow/flow.mk
include mk/views.mk
include mk/handoff.mk
include mk/density.mk
include mk/checks.mk
include mk/clock.mk
include mk/signoff.mk
include mk/netsim.mk
include mk/trace.mk

# LANDING CHECKS
# Model, unit tests, the bench with coverage and mutants, the flow through placement, equivalence
# and the early sign-off of the placed design.
.PHONY: test bench vectors schedule sweep
test:
	@bash tests/run_ci.sh

bench:
	@bash tests/run_bench.sh

vectors:
	python3 model/gen_cases.py

schedule:
	python3 scripts/gen_schedule.py

sweep:
	python3 model/sweep_covariance.py --points 3 --random 300
