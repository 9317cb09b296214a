# Suleja-CAS

Suleja-CAS is the code-aided timing and carrier smoother of a satellite return-link burst
demodulator, hardened as an arrayable IHP SG13G2 macro. The demodulator places eight copies in a
row, one per return carrier. Each copy takes the bursts of its carrier from a 36-bit sample feed
that passes through all eight, runs four smoothing iterations on each burst (a forward Kalman
filter on timing and phase, a Rauch-Tung-Striebel backward pass, and an output pass to the
decoder), and uses the decoder's LLRs to steer the next iteration. The core runs at 115 MHz, the
register port at 50 MHz, and the block holds five SRAMs.

<img src="runs/relayout.png" width="280" alt="layout of release 1.4 with its spare cells">

The layout of release 1.4 (runs/26_relayout.rst) has the memory column on the west, logic to the
east and in bands along the north and south edges. The boxes are its 65 clusters of spare cells,
drawn enlarged.

## Release

The chip team takes **release 1.4** (commit `a02f59b`, layout of `9db7b5e`): two whole runs of
`make signoff` with `signoff 1.6d`, each from a fresh clone, ended in **SIGNOFF OPEN** with one open
item, TopMetal2's chip-wide minimum density, passed every own check and built the same netlist,
DEF and GDS (runs/27_release.rst).

Release 1.4 is a new layout on every mask. Its RTL holds each multiplier lane's operand B register
between operations (release 1.3's change, now in `rtl/`) and ends a burst at one edge for every
observer, so that a burst's end, an `LLR_TIMEOUT` write and a `CARRIER` write meet the interface
notes (doc/interface.rst, Where requests meet; doc/release_notes.rst). The outline, the pins, the
memory places and the power grid's plan are release 1.2's, and the DEF's pins are identical to
release 1.2's. Release 1.2 (commit `7f9c341`, runs/24_release.rst) is the previous release.

Release 1.3, a metal-only change on release 1.2's base layers, was built and never released. Its
scripts stay in the tree outside `make` and CI (`eco/`, `mk/change*.mk`, `mk/masks.mk`,
`mk/cosim.mk`, `flow/change_*.tcl`, `signoff/suleja_cas_eco.toml`) and run at commit `e4ae5a3`.

Only SIGNOFF PASS is signed off, so no release since 1.0.1 is signed off in that sense. The last
SIGNOFF PASS, with the release bars, is release 1.0.1 (commit `11f0696`, runs/16_release.rst),
which draws no fill and is below the kit's density minimum on most layers.

Closed in release 1.4:

- a burst's end by its last symbol, by a count error or by a time-out takes effect at one edge in
  every unit, so a first word one edge later finds its buffer free, STATUS and the counters change
  together, and a soft reset at that edge either abandons the burst or lets it end and count;
- `LLR_TIMEOUT` is taken once at the last symbol's transfer, and a later write does not move the
  wait's deadline;
- a feed word that meets a `CARRIER` or `CAPTURE` write is judged after it, so the write no longer
  loses two bursts;
- five bench runs from those rules, each failing on the RTL before the repair;
- each own check keys at most one row of signoff/pending and fault runs none, so a row excuses only
  the check it names and a fault run that passes always fails `make signoff`;
- the operand B load in the RTL, with its rule checked in every core cycle (`make operand-trace`)
  and its surviving mutant caught (`make operand-trace-mutant`).

Closed since release 1.4, in documents and reports only (the layout is release 1.4's):

- the interface notes say that a count error sets `STATUS.LLR_COUNT` as the burst ends, after the
  output pass if it is still running (doc/interface.rst, LLR wait);
- release 1.4's timing models compared with release 1.2's arc by arc, and the feed hop timed from
  both (`make views-compare`, `make feed-hop`; runs/28_views_against_1_2.rst);
- the integration notes give release 1.4's figures for the feed hop, clock transition, antennas,
  density, power, IR drop, scan and views, where some were still release 1.2's or older.

## Targets

The figures come from the whole sign-off run with --record of the layout of commit `9db7b5e` with
`signoff 1.6d` (runs/26_relayout.rst) and its own checks, and match the release runs at `a02f59b`
(runs/27_release.rst), unless the row says otherwise. Sign-off extracts the routed database, which
holds no fill. The rows marked "with fill" come from an extraction that counts the fill as grounded
wiring (`make fill-timing`, `make clock-check`, `make views-check`, `make fill-power`;
doc/checks.rst, Timing with the fill).

| target | limit | measured | source |
|---|---|---|---|
| iteration of a 512-symbol burst | 11,000 cycles | 10,318 | bench workload run |
| bit-exact to the model | every symbol | 12 of 12 bench entries (17 runs) on the RTL, 24 of 24 gate-level runs on both netlists, 17 of 17 runs on the final netlist with the kit's models | `signoff` bench, gatesim; `make netlist-bench` |
| coverage | 90% lines and branches | 98.1% lines, 93.9% branches | `signoff` coverage |
| mutants | 85% of all, 70% of control | 29 of 30, 16 of 20; 5 survivors, 4 that no port can show and 1 that the operand trace catches | `signoff` mutants, doc/checks.rst |
| equivalence, crossings, structure | clean | pass: equiv, crossings, structure; final netlist, spares in, proved equal to the RTL at every output and memory pin from reset; rtl: every output and all but 246 of 15,929 compare points proved, those on random runs of 20,000 cycles with 0 differences | `signoff` equiv, rtl, crossings, structure; `make equivalence-final` |
| cells | about 32,000 (64,000 planned in the limits) | 37,510 synthesized (36,571 without buffers and ties); 41,850 placed without the 786 spares (fillers, decoupling cells and antennas apart), 44,115 routed with them | `signoff` size; `make check-floorplan` |
| spare cells | 1.5 to 2% of the logic's cells, every register within reach | 786 in 65 clusters, 1.88% of the logic; every register within 135.8 um of a cluster (rule 150 um) | `make check-floorplan`, doc/floorplan.rst |
| outline | height 1.3 x width, 56% start, at most 2,119,300 um2 | 1,276.8 x 1,659.84 um (2,119,284 um2), 55.9% at floorplan, 59% routed | `signoff` goals, doc/floorplan.rst |
| setup, every mode and corner | 0 ns slack | +0.970 ns (func, slow), TNS 0; with fill +0.776 ns | `signoff` slack; `make fill-timing` |
| hold, every mode and corner | 0 ns slack | +0.064 ns (fast); with fill +0.073 ns | `signoff` slack; `make fill-timing` |
| clock insertion delay, with fill | 2.7 ns | 1.899 ns (slow), 1.222 (typical), 0.840 (fast) | `make clock-check` |
| clock skew, flops and memory clock pins, with fill | 0.6 ns | 0.400 ns (slow), 0.270 (typical), 0.192 (fast) | `make clock-check` |
| clock-path transition, every tree pin, with fill | 0.15 ns (constraints) | 0.145 ns (slow), 0.097 (typical), 0.072 (fast) | `make clock-check`, `signoff` electrical |
| density, every layer the macro draws | the kit's density rules | every rule of the sign-off command's density deck passes but TopMetal2's minimum, left to the chip (signoff/pending, `tool:`): Activ 37.51%, GatPoly 22.90, Metal1 38.44, Metal2 36.67, Metal3 38.14, Metal4 41.99, Metal5 48.42, TopMetal1 34.77% over the outline, every 800 um window at 27.97% or more (`make density`) | `signoff` drc (density), `make density`, doc/integration.rst |
| static IR drop | 3% per rail | 0.041% on VDD (0.492 mV), at 30.99 mW without the fill; with the fill about 31.25 mW (+0.299 mW) and about 0.041%, scaled from the power | `signoff` ir, power; `make fill-power` |
| router violations, antennas | none | 0, pass | `signoff` routing, antenna |
| DRC | no marker | 0 markers of the kit's main deck with the fill drawn, filler rules included; density as in the row above; the kit's extra rules outside sign-off, on the same GDS: 292 rule checks, 0 errors | `signoff` drc; runs/26_relayout.rst |
| LVS | clean | pass on the filled layout, 12 of 12 items; every filler shape floats; each memory in the GDS has the shape count of its own layout on every layer | `signoff` lvs; `make fill-isolation`, `make memory-gds-check` |
| Liberty arcs against own STA, with fill | within 3% | 0.157% worst (`scan_out[6]`, fast), three corners in each mode | `make views-check`, doc/integration.rst |
| east feed pins mirror the west | exact | pass, on the layout and in the LEF | `make check-floorplan`, `make lef-check` |
| scan shift through every chain | pass | pass, 4,951 flops with the 71 spare flops, chains of 696 (6), 694 and 81, final netlist | `make scan-check`, doc/checks.rst |
| no control output unknown after reset | none | pass, RTL and final netlist | `make reset-check` |
| operand B holds between operations | every core cycle | pass on the RTL; its surviving mutant fails in core cycle 6030 | `make operand-trace`, `make operand-trace-mutant` |
| TopMetal2 empty | empty | pass, DEF, GDS, memories and LEF | `make topmetal2-check`, `make lef-check` |

## Open items

These stand outside the sign-off command's verdict, except the first, which is its one open row.

- **TopMetal2 density.** TopMetal2 is empty in the macro by the hand-off sheet, so the kit's
  deck fails the block on TopMetal2's global minimum of 25% (TM2.c), a rule of the whole chip.
  It is the `tool:` row of signoff/pending, with `make topmetal2-check` standing in, and the chip
  fills TopMetal2 over the row (doc/integration.rst, Fill and density). Tried again with
  `signoff 1.6d` on release 1.4: the same single item fails.
- **Fill outside sign-off's extraction.** The fill is drawn into the GDS alone, so sign-off's
  timing, power and IR drop do not see it. `make fill-timing` and `make fill-power` count it,
  and the IR drop with the fill is scaled from the power, not run (doc/integration.rst).
- **Wire corners.** The sign-off timing, the clock check and the views scale one nominal
  extraction's capacitance by 1.12 and 0.88, since the PDK has no reference extraction rules per
  corner (doc/checks.rst).
- **The rtl check.** It rests on random simulation for 246 of its 15,929 compare points in
  release 1.4's recorded run (245 of 15,959 in release 1.2's release run), and the count moves
  from run to run. Its verdict did not repeat in one clean rerun of release 1.0
  (runs/15_rtl_check.rst). `make equivalence-final` proves every output and memory pin equal to
  the RTL from reset.
- **Five surviving mutants.** No port sequence that the specification allows tells four of them
  from the design. The argument rests on reasoning and port traces, not on a proof
  (doc/checks.rst, Mutants that no port shows). The fifth, in the operand load, is caught by
  `make operand-trace-mutant`.
- **The kit's extra DRC rules** run outside sign-off, since sign-off's release bars leave them
  out above 10,000 cells (about an hour on two threads).
- **Netlist simulation.** The bench script on a netlist fails, since its simulator never releases
  the kit's flops from reset (tools/README.rst). `make netlist-bench` passes on the final netlist,
  and no timing simulation with delays from the layout is delivered.
- **Size.** The design has 37,510 cells at `MUL_COUNT` 3 against the estimate of about 32,000,
  and two multipliers would need about 13,900 cycles an iteration, over the 13,000 allowed
  (DR-13). This and the other four departures from the hand-off sheet are given with their
  reasons in the plan (doc/plan.rst, Departures from the hand-off sheet).
- **Thin margins.** With the fill counted, 5 ps of the 0.15 ns clock-path transition limit remain
  at the slowest tree pin (`clkbuf_0__00399_/A`). Metal2 density is 36.67%, 1.67 points over the kit's
  minimum, with its lowest 800 um window at 27.97%.
- **Antenna allowance of `feed_in_data[14]`.** Its net reaches a ratio of 197.7 of the kit's 200
  at Metal3 inside the macro, which leaves the chip 0.25 um2 of metal (about 1.3 um of
  minimum-width wire) before the net joins a driver or a diode. Abutted copies join it at the neighbour's
  output; the first copy of the row needs the chip's care (doc/integration.rst, Antennas).

## Using the repository

The project needs the machine's sign-off command, `signoff` (the runs from run 15 on name its
version, `signoff 1.6d`). Synthesis, the router, the simulator and the equivalence checker, their
versions and which step each runs are listed in [tools/README.rst](tools/README.rst). The test
command is `make test`, which CI runs through .ci/run.

| command | what it does |
|---|---|
| `make test` | the landing checks (CI runs this): model sweep, vectors and schedule up to date, unit tests, bench with coverage and mutants, the flow through placement, equivalence, early sign-off |
| `make bench` | the top-level testbench on the RTL, each of its 17 runs alone (sign-off's twelve entries join some with `+then`) |
| `make netlist-bench` | every bench run on the final netlist with the kit's cell models; the sign-off's own gate-level simulation (gatesim) builds its cells from Liberty instead |
| `make signoff` | every stage to GDS, the whole sign-off run (under a 40 GB address-space limit, `SIGNOFF_MEMORY_GB`) and the own checks; fails on any verdict but PASS or OPEN, on an own check that signoff/pending does not list under the check's key, and on any fault run that does not fail; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars. A whole run from a clean clone took 35 to 38 minutes on six cores (runs/27_release.rst) |
| `make views`, `make views-check` | the hand-off views under build/views, the spare map among them, and their port arcs against the layout's own timing |
| `make feed-hop`, `make views-compare BEFORE_VIEWS=DIR` | the feed hop between two abutted copies timed from the models alone, each mode and corner; the port arcs that moved against another build's views |
| `make check-floorplan`, `make check-floorplan-fault` | the placed design against the floorplan, the scan chains and the spare plan (mix, regions, distance rule, ties, open outputs), with the cell count and the spares apart; three broken copies must fail it; `make check-floorplan-routed` holds the routed layout to the same plan |
| `make lef-check`, `make scan-description` | the delivered LEF's antenna figures and mirrored feed pins; the scan chain description |
| `make clock-check` | insertion delay, skew and the slew at every clock tree pin, each corner and mode |
| `make equivalence-final` | proves the final netlist equal to the RTL from reset at every output and memory pin; `equivalence-final-fault` must find a broken copy different |
| `make operand-trace`, `make operand-trace-mutant` | each lane's operand B register held to its load rule in every core cycle of a bench run on the RTL in four states (`TRACE_TEST=` picks the run); the same on a copy with the surviving mutant of the load logic, which must fail |
| `make density`, `make fill-pictures` | density of each layer over the outline and in every 800 um window, from the filled GDS; pictures of the fill |
| `make fill-timing` | worst setup and hold at every corner and mode, with and without the fill, on one extraction |
| `make fill-power` | the typical power with and without the fill, with the activity of a sign-off run's workload (after `make signoff`, or `FILL_ACTIVITY=` its activity file) |
| `make fill-isolation` | every filler shape of the filled GDS floats: no contact with drawing or cuts |
| `make memory-gds-check`, `make memory-xor`, `make memory-shapes` | each memory's cell in the macro's GDS has the shape count of the kit's own layout and no difference from it by XOR, layer by layer; the memories' shape counts |
| `make psd-probe` | pSD space and area beside the decoupling cells, a one-minute probe; the kit's extra rules judge |
| `make place`, `make groute`, `make cts`, `make final` | layout stages, each saving a database under build/flow; `make final` runs the routed repair, the fill and the GDS |
| `make vectors`, `make schedule` | regenerate the test vectors and the engine schedule |
| `make sweep` | the covariance sweep over the register ranges |

build/ is a link to a folder outside the checkout, made by hand. Every result is rebuilt from
committed files.

| folder | contents |
|---|---|
| doc/ | specification: plan, interface, algorithm notes, schedule, floorplan, integration notes, checks, design review, release notes |
| model/ | reference model, vector generator, covariance sweep |
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | top-level testbench, unit tests, model vectors |
| constraints/ | SDC by mode |
| flow/ | layout stages in Tcl |
| scripts/ | checks, table generators and the scan, LEF and density scripts |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs, run records, pictures |
| tools/ | tool-specific scripts and make include |
| eco/ | release 1.3's patches, outside `make` since; they run at commit `e4ae5a3` |
