# Suleja-CAS

Suleja-CAS is the code-aided timing and carrier smoother of a satellite return-link burst
demodulator, hardened as an arrayable IHP SG13G2 macro. The demodulator places eight copies in a
row, one per return carrier. Each copy takes the bursts of its carrier from a 36-bit sample feed
that passes through all eight, runs four smoothing iterations on each burst (a forward Kalman
filter on timing and phase, a Rauch-Tung-Striebel backward pass, and an output pass to the
decoder), and uses the decoder's LLRs to steer the next iteration. The core runs at 115 MHz, the
register port at 50 MHz, and the block holds five SRAMs.

<img src="runs/route.png" width="280" alt="routed layout">

The picture shows the routed layout (runs/10_signoff_pass.rst): the memory column on the west,
logic to the east and in bands along the north and south edges, and the TopMetal1 straps. The
design is **signed off**: the whole sign-off run on this layout, in the functional and scan-shift
modes at the slow, typical and fast corners, ends in SIGNOFF PASS with nothing pending, and every
own check passes (runs/10_signoff_pass.rst). The same layout was rebuilt bit for bit by
`make signoff` from a clean checkout (runs/9_clean_signoff.rst).

## Targets and results

The figures come from the recorded sign-off run at commit `d35efac` (runs/10_signoff_pass.rst,
runs/signoff.csv) on the layout of run 7, with the sign-off command's own extraction, unless the
row says otherwise. The RTL has not changed since its freeze at `b8a7615`.

| target | limit | measured | source |
|---|---|---|---|
| iteration of a 512-symbol burst | 11,000 cycles | 10,318 | bench workload run |
| bit-exact to the model | every symbol | 12 of 12 bench runs on the RTL, 24 of 24 gate-level runs on both netlists | `signoff` bench, gatesim |
| coverage | 90% lines and branches | 97.3% lines, 92.3% branches | `signoff` coverage |
| mutants | 85% of all, 70% of control | 29 of 30, 18 of 20; 3 survivors that no port can show | `signoff` mutants, doc/checks.rst |
| equivalence, crossings, structure | clean | pass | `signoff` equiv, rtl, crossings, structure |
| cells | about 32,000 (64,000 planned in the limits) | 37,576 synthesized (36,520 without buffers and ties), 43,401 placed | `signoff` size, placement |
| outline | height 1.3 x width, 56% start | 1,276.8 x 1,659.84 um, 56.0% at floorplan, 58.6% routed | doc/floorplan.rst |
| setup, every mode and corner | 0 ns slack | +0.701 ns (func, slow), TNS 0 | `signoff` slack |
| hold, every mode and corner | 0 ns slack | +0.064 ns (fast) | `signoff` slack |
| clock insertion delay | 2.7 ns | 1.737 ns (slow), 1.249 (typical), 0.956 (fast) | `make clock-check`, runs/9_clean_signoff.rst |
| clock skew, flops and memory clock pins | 0.6 ns | 0.362 ns (slow), 0.308 (typical), 0.265 (fast) | `make clock-check`, runs/9_clean_signoff.rst |
| static IR drop | 3% per rail | 0.030% at 30.43 mW | `signoff` ir, power |
| router violations, antennas | none | 0, pass | `signoff` routing, antenna |
| DRC | no marker | 0 markers, main rules of the kit's deck (590) | `signoff` drc |
| LVS | clean | clean, 116,938 instances, 43,768 nets, 184 ports | `signoff` lvs |
| Liberty arcs against own STA | within 3% | 0.117% worst (fast), 0.107% (slow), 0.089% (typical), 706 arcs each | `make views-check`, doc/integration.rst |
| east feed pins mirror the west | exact | pass | `make check-floorplan` |
| scan shift through every chain | pass | pass, chains of 688 (6), 687 and 75 flops, final netlist | `make scan-check`, doc/checks.rst |
| no control output unknown after reset | none | pass, RTL and final netlist | `make reset-check` |
| TopMetal2 empty | empty | pass, DEF, GDS and memories | `make topmetal2-check` |

## What is closed and open

Closed:
- RTL freeze at commit `b8a7615` (runs/rtl_freeze.rst);
- specification (doc/), bit-exact reference model (model/), and the test vectors it writes
  (tests/cases/);
- the full RTL at `MUL_COUNT` 3 (rtl/), unit tests (tests/unit/) and the top-level testbench
  (tb/), passing every run, with coverage and mutants over their bars;
- constraints for the functional and scan-shift modes (constraints/);
- the layout flow through placement, scan stitching, clock tree, routing and GDS (flow/), with
  its floorplan check, and equivalence of the placed netlist with the RTL in CI;
- every clock-domain crossing listed with its scheme and reason;
- the whole sign-off, SIGNOFF PASS with an empty signoff/pending, and its figures recorded in
  runs/signoff.csv;
- the hand-off views (GDS, LEF, Liberty at the slow, typical and fast corners, final netlist,
  SPEF, SDC by mode) from `make views`, with every port arc within 3% of the layout's own timing.

Open and known weaknesses:
- `MUL_COUNT` 2 cannot meet its 13,000-cycle allowance (doc/design_review.rst, DR-13), and the
  design at 3 has 37,576 cells against the estimate of about 32,000;
- three mutants survive within the bars: lost resets of `u_llr_store.wait_timeout` and
  `u_rotator.rotated_valid`, and the slope term of `u_interpolator.pair_valid` stuck at 1. No
  port sequence that the specification allows tells them from the design, as doc/checks.rst
  argues and shows in simulation. A bounded proof of the third did not finish, so the argument
  rests on reasoning and port traces, not on a proof;
- the memory clock pins are clocked within the spread of the flops, not at the early end of the
  skew window as the plan intended, and the write hold of the memories is met by delay cells
  (doc/floorplan.rst, Clock tree);
- the wire corners of the sign-off timing and of the views scale one nominal extraction's
  capacitance by 1.12 and 0.88, since the PDK has no reference extraction rules per corner;
- the kit's extra DRC rules and its density rules were not run (no metal fill is drawn);
- the rtl check rests on random simulation for 247 of its 15,998 compare points
  (`u_detector.error_phase`); the equivalence check of the netlist is a full proof;
- `tests/run_bench.sh` with `DESIGN_FILES` set to the synthesized netlist fails from edge 16 of
  the `stalls` run with the simulator's own cell models, while sign-off's gate-level simulation
  passes every run on both netlists; the cause is not found;
- a whole sign-off run takes close to two hours and 31 GB, most of it in the power group.

## Using the repository

The sign-off command `signoff` must be installed; the other tools, their versions and which step
each runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make test` | the landing checks (CI runs this): model sweep, vectors and schedule up to date, unit tests, bench with coverage and mutants, the flow through placement, equivalence, early sign-off |
| `make bench` | the top-level testbench, every run |
| `make signoff` | every stage to GDS, the whole sign-off run and the own checks; fails on any verdict but PASS or OPEN, and on an own check that signoff/pending does not list; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make views`, `make views-check` | the hand-off views under build/views, and their port arcs against the layout's own timing |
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
