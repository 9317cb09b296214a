# Suleja-CAS

Suleja-CAS is the code-aided timing and carrier smoother of a satellite return-link burst
demodulator, hardened as an arrayable IHP SG13G2 macro. The demodulator places eight copies in a
row, one per return carrier. Each copy takes the bursts of its carrier from a 36-bit sample feed
that passes through all eight, runs four smoothing iterations on each burst (a forward Kalman
filter on timing and phase, a Rauch-Tung-Striebel backward pass, and an output pass to the
decoder), and uses the decoder's LLRs to steer the next iteration. The core runs at 115 MHz, the
register port at 50 MHz, and the block holds five SRAMs.

<img src="runs/spares.png" width="280" alt="layout of release 1.2 with its spare cells">

The layout of release 1.2 (runs/23_spares.rst) has the memory column on the west, logic to the
east and in bands along the north and south edges. The boxes are its 54 clusters of spare cells,
drawn enlarged.

## Release

The chip team takes release 1.2 (commit `7f9c341`), the filled macro with spare cells in its base
layers for a metal-only change (doc/floorplan.rst, Spare cells; doc/integration.rst, Metal-only
changes). Two whole runs of `make signoff` with `signoff 1.6d`, each from a fresh clone, ended in
**SIGNOFF OPEN** with one open item, TopMetal2's chip-wide minimum density, and built the same
netlist, DEF and GDS; two more clones repeated it (runs/24_release.rst). Every other check of
the sign-off command passed, and every own check passed. Only SIGNOFF PASS is signed off, so
release 1.2 is not signed off. The last SIGNOFF PASS, with the release bars, is release 1.0.1
(commit `11f0696`, runs/16_release.rst), which draws no fill and is below the kit's density
minimum on most layers.

Closed in release 1.2:

- spare cells for a metal-only change, 54 clusters held by the floorplan check, sized for twice
  the next planned change, on the clock tree and the scan chains, with a spare map in the views;
- the layout closed again round them, with more setup margin (+0.97 ns) and Metal2 and Metal3
  density at or above release 1.1.1's (runs/23_spares.rst);
- the memory copies in the GDS of releases 1.0 to 1.1 drew exactly the kit's geometry, shown by a
  per-layer XOR (runs/22_memory_xor.rst); `make memory-xor` holds the current GDS to it.

What each release changed, its runs and the full lists of closed and open items are in the
release notes (doc/release_notes.rst).

## Targets

The figures come from the first release run of 1.2 at commit `7f9c341` with `signoff 1.6d`
(runs/24_release.rst): the whole sign-off run and its own checks, from a clean clone, with the
sign-off command's own extraction, unless the row says otherwise. Sign-off extracts the routed
database, which holds no fill. The rows marked "with fill" come from an extraction that counts
the fill as grounded wiring (`make fill-timing`, `make clock-check`, `make views-check`,
`make fill-power`; doc/checks.rst, Timing with the fill). The RTL has not changed since its
freeze at `b8a7615`.

| target | limit | measured | source |
|---|---|---|---|
| iteration of a 512-symbol burst | 11,000 cycles | 10,318 | bench workload run |
| bit-exact to the model | every symbol | 12 of 12 bench runs on the RTL, 24 of 24 gate-level runs on both netlists, 12 of 12 on the final netlist with the kit's models | `signoff` bench, gatesim; `make netlist-bench` |
| coverage | 90% lines and branches | 97.3% lines, 92.3% branches | `signoff` coverage |
| mutants | 85% of all, 70% of control | 29 of 30, 18 of 20; 3 survivors that no port can show | `signoff` mutants, doc/checks.rst |
| equivalence, crossings, structure | clean | pass: equiv, crossings, structure; final netlist, spares in, proved equal to the RTL at every output and memory pin from reset; rtl: 4,661 of 4,906 registers and 81 of 81 outputs proved, the rest on 64 random runs of 20,000 cycles with 0 differences (245 of 15,959 points) | `signoff` equiv, rtl, crossings, structure; `make equivalence-final` |
| cells | about 32,000 (64,000 planned in the limits) | 37,576 synthesized (36,520 without buffers and ties); 41,794 placed without the 947 spares (fillers, decoupling cells and antennas apart), 44,775 routed with them | `signoff` size; `make check-floorplan` |
| spare cells | 1.5 to 2% of the logic's cells, every register within reach | 947 in 54 clusters, 2.27% of the logic (1.56% the clusters' own mix, 0.71% sized for the operand select change); every register within 147.2 um of a cluster (rule 150 um); 174 MUX2, 54 OR2 and 9 BUF next to the operand B registers and runners, against 162, 42 and 6 needed | `make check-floorplan`, doc/floorplan.rst |
| outline | height 1.3 x width, 56% start, at most 2,119,300 um2 | 1,276.8 x 1,659.84 um (2,119,284 um2), 56.0% at floorplan, 59% routed | `signoff` goals, doc/floorplan.rst |
| setup, every mode and corner | 0 ns slack | +0.974 ns (func, slow), TNS 0; with fill +0.862 ns | `signoff` slack; `make fill-timing` |
| hold, every mode and corner | 0 ns slack | +0.073 ns (fast); with fill +0.085 ns | `signoff` slack; `make fill-timing` |
| clock insertion delay, with fill | 2.7 ns | 1.666 ns (slow), 1.077 (typical), 0.738 (fast) | `make clock-check` |
| clock skew, flops and memory clock pins, with fill | 0.6 ns | 0.257 ns (slow), 0.182 (typical), 0.128 (fast) | `make clock-check` |
| clock-path transition, every tree pin, with fill | 0.15 ns (constraints) | 0.146 ns (slow), 0.105 (typical), 0.084 (fast) | `make clock-check`, `signoff` electrical |
| density, every layer the macro draws | the kit's density rules | every rule of the sign-off command's density deck passes but TopMetal2's minimum, left to the chip (signoff/pending, `tool:`): Activ 37.52%, GatPoly 22.83, Metal1 38.40, Metal2 35.95, Metal3 37.76, Metal4 41.32, Metal5 48.98, TopMetal1 34.75% over the outline, every 800 um window at 27.75% or more (`make density`) | `signoff` drc (density), `make density`, doc/integration.rst |
| static IR drop | 3% per rail | 0.036% on VDD (0.430 mV), at 30.75 mW without the fill; with the fill about 31.0 mW (+0.269 mW) and about 0.036%, scaled from the power | `signoff` ir, power; `make fill-power` |
| router violations, antennas | none | 0, pass | `signoff` routing, antenna |
| DRC | no marker | 0 markers of the kit's main deck with the fill drawn, filler rules included; density as in the row above; the kit's extra rules outside sign-off, on the same GDS: 292 rule checks, 0 errors | `signoff` drc; runs/24_release.rst |
| LVS | clean | pass on the filled layout, 12 of 12 items; every filler shape floats; each memory in the GDS has the shape count of its own layout on every layer, and no difference from it by a per-layer XOR | `signoff` lvs; `make fill-isolation`, `make memory-gds-check`, `make memory-xor` |
| Liberty arcs against own STA, with fill | within 3% | 0.167% worst (shift, fast), three corners in each mode | `make views-check`, doc/integration.rst |
| east feed pins mirror the west | exact | pass, on the layout and in the LEF | `make check-floorplan`, `make lef-check` |
| scan shift through every chain | pass | pass, 4,948 flops with the 58 spare flops, chains of 696 (6), 693 and 79, final netlist | `make scan-check`, doc/checks.rst |
| no control output unknown after reset | none | pass, RTL and final netlist | `make reset-check` |
| TopMetal2 empty | empty | pass, DEF, GDS, memories and LEF | `make topmetal2-check`, `make lef-check` |

## Open items

These stand outside the sign-off command's verdict, except the first, which is its one open row.

- **TopMetal2 density.** TopMetal2 is empty in the macro by the hand-off sheet, so the kit's
  deck fails the block on TopMetal2's global minimum of 25% (TM2.c), a rule of the whole chip.
  It is the one row of signoff/pending (`tool:`), with `make topmetal2-check` standing in, and
  the chip fills TopMetal2 over the row (doc/integration.rst, Fill and density).
- **Fill outside sign-off's extraction.** The fill is drawn into the GDS alone, so sign-off's
  timing, power and IR drop do not see it. `make fill-timing` and `make fill-power` count it,
  and the IR drop with the fill is scaled from the power, not run (doc/integration.rst).
- **Wire corners.** The sign-off timing, the clock check and the views scale one nominal
  extraction's capacitance by 1.12 and 0.88, since the PDK has no reference extraction rules per
  corner (doc/checks.rst).
- **The rtl check.** It rests on random simulation for 245 of its 15,959 compare points, and its
  verdict did not repeat in one clean rerun of release 1.0 (runs/15_rtl_check.rst).
  `make equivalence-final` proves every output and memory pin equal to the RTL from reset.
- **Three surviving mutants.** No port sequence that the specification allows tells them from the
  design. A bounded proof of the third did not finish, so the argument rests on reasoning and
  port traces (doc/checks.rst).
- **The kit's extra DRC rules** run outside sign-off, since sign-off's release bars leave them
  out above 10,000 cells. They found no error on release 1.2's GDS in 3,310 s on two threads
  (runs/24_release.rst), and a later layout is checked by them only if that run is repeated.
- **The spares are unused so far.** No metal-only change has been made with them. Their sizing
  for the operand select change rests on a count from the netlist (`scripts/operand_change.py`),
  and they are 2.27% of the logic's cells against an aim of 1.5 to 2%: the clusters' own mix is
  1.56%, and the 0.71% sized for that change comes on top. The floorplan check holds them on the
  placed and, since the release commit, on the routed layout (runs/23_spares.rst).
- **Netlist simulation.** The bench script on a netlist fails, since its simulator never releases
  the kit's flops from reset (tools/README.rst). `make netlist-bench` passes on the final netlist,
  and no timing simulation with delays from the layout is delivered.
- **Size.** The design has 37,576 cells at `MUL_COUNT` 3 against the estimate of about 32,000,
  and two multipliers would need about 13,900 cycles an iteration, over the 13,000 allowed
  (DR-13). This and the other four departures from the hand-off sheet are given with their
  reasons in the plan (doc/plan.rst, Departures from the hand-off sheet).
- **Thin margins.** With the fill counted, 4 ps of the 0.15 ns clock-path transition limit remain
  at the slowest tree pin, and Metal2 density is 35.95%, 0.95 points over the kit's minimum, with
  its lowest 800 um window at 27.75%, 0.05 points under release 1.1.1's (runs/23_spares.rst).

## Using the repository

The project needs the machine's sign-off command, `signoff` (the runs from run 15 on name its
version, `signoff 1.6d`). Synthesis, the router, the simulator and the equivalence checker, their
versions and which step each runs are listed in [tools/README.rst](tools/README.rst). The test
command is `make test`, which CI runs through .ci/run.

| command | what it does |
|---|---|
| `make test` | the landing checks (CI runs this): model sweep, vectors and schedule up to date, unit tests, bench with coverage and mutants, the flow through placement, equivalence, early sign-off |
| `make bench` | the top-level testbench on the RTL, every run |
| `make netlist-bench` | every bench run on the final netlist with the kit's cell models, about 30 s; the sign-off's own gate-level simulation (gatesim) builds its cells from Liberty instead |
| `make signoff` | every stage to GDS, the whole sign-off run (under a 40 GB address-space limit, `SIGNOFF_MEMORY_GB`) and the own checks; fails on any verdict but PASS or OPEN, and on an own check that signoff/pending does not list; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars. About half an hour from a clean clone on eight cores (runs/24_release.rst) |
| `make views`, `make views-check` | the hand-off views under build/views, the spare map among them, and their port arcs against the layout's own timing |
| `make check-floorplan`, `make check-floorplan-fault` | the placed design against the floorplan, the scan chains and the spare plan (mix, regions, distance rule, ties, open outputs, sizing), with the cell count and the spares apart; three broken copies must fail it; `make check-floorplan-routed` holds the routed layout to the same plan |
| `make lef-check`, `make scan-description` | the delivered LEF's antenna figures and mirrored feed pins; the scan chain description |
| `make clock-check` | insertion delay, skew and the slew at every clock tree pin, each corner and mode |
| `make equivalence-final` | proves the final netlist equal to the RTL from reset at every output and memory pin; `equivalence-final-fault` must find a broken copy different |
| `make operand-trace` | a bench run on the RTL in four states that names the never-written state the multiplier lanes' operand registers take (`TRACE_TEST=` picks the run) |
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
