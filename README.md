# Suleja-CAS

Suleja-CAS is the code-aided timing and carrier smoother of a satellite return-link burst
demodulator, hardened as an arrayable IHP SG13G2 macro. The demodulator places eight copies in a
row, one per return carrier. Each copy takes the bursts of its carrier from a 36-bit sample feed
that passes through all eight, runs four smoothing iterations on each burst (a forward Kalman
filter on timing and phase, a Rauch-Tung-Striebel backward pass, and an output pass to the
decoder), and uses the decoder's LLRs to steer the next iteration. The core runs at 115 MHz, the
register port at 50 MHz, and the block holds five SRAMs.

<img src="runs/place.png" width="280" alt="placed layout">

The picture shows the placed design of run 5 (the memory column on the west, logic to the east,
TopMetal1 straps). The design is **not signed off**: it has been placed, clock-tree built and
hold-repaired, but not yet routed, and no whole sign-off run has been made.

## Targets and results

Figures come from commit `3f0f426` unless the row names another run. Layout figures rest on
placement wires (no extraction) and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| iteration of a 512-symbol burst | 11,000 cycles | 10,318 | bench workload run, `signoff --only bench` |
| bit-exact to the model | all symbols | 12 of 12 bench runs pass | `signoff --only bench` |
| coverage | 90% lines and branches | 96.5% lines, 91.5% branches | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 | pass, 5 survivors | `signoff --only mutants` |
| cells | about 32,000 (ceiling 64,000) | 37,126 after synthesis | runs/4_platform_views |
| outline | height 1.3 x width, 56% start | 1,276.8 x 1,659.84 um, 56% at floorplan | doc/floorplan.rst |
| setup at the slow corner | 0 ns slack | +0.71 ns (placement wires) | runs/5_clock_tree |
| hold, slow and fast | 0 ns slack | +0.10 ns (placement wires) | runs/5_clock_tree |
| clock insertion delay | 2.7 ns | 1.43 to 1.77 ns | runs/5_clock_tree |
| clock skew | 0.6 ns | 0.33 ns | runs/5_clock_tree |
| static IR drop | 3% per rail | 0.75% VDD, 0.63% VSS (default activity) | runs/5_clock_tree |
| DRC, LVS, antennas | clean | not run | |
| Liberty arcs against own STA | within 3% | not run | |
| east feed pins mirror the west | exact | checked at placement | `make check-floorplan` |

## What is closed and open

Closed:
- specification (doc/), bit-exact reference model (model/), and the test vectors it writes
  (tests/cases/);
- the full RTL at `MUL_COUNT` 3 (rtl/), unit tests (tests/unit/) and the top-level testbench
  (tb/), passing every run, with coverage and mutants over their bars;
- constraints for the functional and scan-shift modes (constraints/);
- the layout flow through placement, scan stitching, global route and the clock tree (flow/),
  with its floorplan check, and equivalence of the placed netlist with the RTL in CI.

Open:
- detailed routing, extraction, GDS and the whole sign-off run in both modes;
- the hand-off views (LEF, Liberty at three corners, final netlist, SPEF);
- RTL freeze;
- `MUL_COUNT` 2 cannot meet its 13,000-cycle allowance (doc/design_review.rst, DR-13);
- five mutants survive within the bars and still want sharper tests: lost resets of
  `u_llr_store.wait_timeout` and `u_rotator.rotated_valid` (invisible from a zero start), a
  constant in the float adder's shift count, `state == WAIT` stuck at 1 in the sequencer's
  iteration start, and the slope term of `u_interpolator.pair_valid`.

## Using the repository

The sign-off command `signoff` must be installed; the other tools, their versions and which step
each runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make test` | the landing checks (CI runs this): model sweep, vectors and schedule up to date, unit tests, bench with coverage and mutants, the flow through placement, equivalence, early sign-off |
| `make bench` | the top-level testbench, every run |
| `make place`, `make groute`, `make cts` | layout stages, each saving a database under build/flow |
| `make vectors`, `make schedule` | regenerate the test vectors and the engine schedule |
| `make sweep` | the covariance sweep over the register ranges |

build/ is a link to a folder outside the checkout, made by hand; every result is rebuilt from
committed files.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification: plan, interface, algorithm notes, schedule, floorplan, integration notes, design review |
| model/ | reference model, vector generator, covariance sweep |
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | top-level testbench, unit tests, model vectors |
| constraints/ | SDC by mode |
| flow/ | layout stages in Tcl |
| scripts/ | schedule generator, table generators, floorplan check |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs, run records, pictures |
| tools/ | tool-specific scripts and make include |
