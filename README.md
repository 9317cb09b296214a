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

The chip team takes **release 1.2** (commit `7f9c341`): two whole runs of `make signoff` with
`signoff 1.6d`, each from a fresh clone, ended in **SIGNOFF OPEN** with one open item,
TopMetal2's chip-wide minimum density, and built the same netlist, DEF and GDS
(runs/24_release.rst).

**Release 1.3 is built but not yet released.** It is release 1.2's base layers with new metal
masks, Metal1 to Metal5 and Via1 to Via4: a metal-only change on 164 of release 1.2's 947 spare
cells, after which each multiplier lane's operand B register loads only for an operation of a
symbol and holds otherwise (doc/plan.rst, Operand B holds between operations; doc/integration.rst,
Metal-only changes). No cell is added, removed, moved or resized, and every base layer, TopVia1,
TopMetal1 and TopMetal2 are release 1.2's, as the mask check shows (runs/25_change.rst). The RTL
change is a patch under eco/; rtl/ keeps its frozen content, and `make signoff` builds and signs
off release 1.2 as before, then the change. Its figures below come from the working build of
commit `f159b68`, not from release runs: the two fresh-clone runs were started at `048b2d5`
and stopped when the change's clock check found the tree's slowest pin 3.1 ps slower than release
1.2's, which `f159b68`'s layout mends, and they have not been made again. The change's
configuration ends in SIGNOFF OPEN on two `tool:` rows, TopMetal2's minimum and the equivalence
check of lane 2's products (Open items), not on TopMetal2's alone.

Only SIGNOFF PASS is signed off, so neither release is signed off in that sense. The last SIGNOFF
PASS, with the release bars, is release 1.0.1 (commit `11f0696`, runs/16_release.rst), which
draws no fill and is below the kit's density minimum on most layers.

Done for release 1.3, in the working build:

- the operand B change, in the RTL by patch and in the layout on spares alone, with its own
  sign-off configuration (`signoff/suleja_cas_eco.toml`: the same locked limits, a `[frozen]`
  table against release 1.2's routed database, and the change's targets), which passes every
  group but `drc` (TopMetal2, as for release 1.2) and `equiv` (see the open items);
- the change's own rule as a check that fails on the frozen RTL in the first kernel pass and
  passes on the patched RTL, and catches the one surviving mutant of the new load logic
  (`make change-operand-trace`, `change-operand-trace-fault`, `change-operand-trace-mutant`);
- the change's final netlist proved equal to the patched RTL at every output and memory pin from
  reset (`make change-equivalence-final`);
- a per-layer XOR of the two releases' GDS (`make mask-xor`): no base layer differs, and it lists
  the masks that change; the views, spare map with the used spares marked, and the port arcs
  that moved (`make views`, `make views-compare`).

Closed in release 1.2: spare cells for a metal-only change in 54 clusters, the layout closed
again round them (+0.97 ns of setup), and the memory copies in the GDS shown equal to the kit's
(runs/23_spares.rst, runs/22_memory_xor.rst).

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

## Targets of release 1.3

From the working build of commit `f159b68` (runs/25_change.rst), not from release runs: the
change's whole sign-off run with --record (`signoff run signoff/suleja_cas_eco.toml`, `signoff
1.6d`) and its own checks, run one by one. Release 1.2's figures are in the table above.

| target | the change's aim | release 1.3 | release 1.2 | source |
|---|---|---|---|---|
| cells added, removed, moved, resized | 0 (the change's goals) | 0, 0, 0, 0; frozen 11 of 11 (base layers, placement, clock tree, pins, pin order, outline, ports; Metal5, TopVia1, TopMetal1 but four named nets) | - | `signoff` goals, frozen |
| nets rerouted | recorded | 423 | - | `signoff` goals |
| spares used | within the spares | 164 of 947 (99 MUX2, 43 OR2, 18 BUF, 2 NOR2, 2 INV) in 18 clusters | 0 | runs/25_change.rst |
| masks that change | metal only | Metal1 to Metal5, Via1 to Via4; no base layer, TopVia1, TopMetal1 or TopMetal2 | - | `make mask-xor` |
| the change's rule on operand B | every core cycle | pass on the patched RTL; fails on the frozen RTL in core cycle 877 and on mutant 107 in core cycle 6032 | fails | `make change-operand-trace` and its fault and mutant runs |
| bit-exact to the model | every symbol | 16 of 16 bench items, 24 of 24 gate-level | same | `signoff` bench, gatesim |
| coverage, mutants | 90%; 85% and 70% | 97.8% lines, 93.5% branches; 29 of 30, 17 of 20 (4 survivors, the fourth caught by the rule) | 97.3, 92.3; 29 of 30, 18 of 20 | `signoff` coverage, mutants |
| equivalence | proved | final netlist proved equal to the patched RTL at every output and memory pin; `equiv` against files.synth open on lane 2's 27 products (`tool:`); rtl passes, 274 points on random runs | proved | `make change-equivalence-final`; `signoff` equiv, rtl |
| setup, every mode and corner | 0 ns | +0.109 ns (func, slow); with fill +0.038 ns | +0.974 (+0.862) | `signoff` slack; `make change-fill-timing` |
| hold, every mode and corner | 0 ns | +0.073 ns (fast); with fill +0.085 ns | +0.073 (+0.085) | `signoff` slack; `make change-fill-timing` |
| clock tree, with fill | release 1.2's tree no slower | insertion 1.666 ns and skew 0.257 ns (slow) as release 1.2; slowest tree pin 0.1466 ns against 0.1465 (open) | 0.1465 ns | `make change-clock-check` |
| density | the kit's rules, release 1.2's margins | every layer within the kit's limits but TopMetal2's chip-wide minimum; Metal2 35.71%, lowest window 27.36% (release 1.2 35.95%, lowest window 27.75%) | as in the table above | `make change-density` |
| power | beside release 1.2's | 30.93 mW (typical, the sign-off workload) | 30.75 mW | `signoff` power |
| DRC, LVS, antennas, IR drop | clean | DRC: 0 markers of the main deck with the fill, TM2.c open as for release 1.2 (`tool:`); LVS 12 of 12; antennas and IR drop pass | clean but TM2.c | `signoff` drc, lvs, antenna, ir |
| port arcs moved | listed | `scan_out[3]` +213 ps (slow), `scan_out[4]` +35 ps, `scan_in[6]` under 4 ps, two `sym_out` arcs 1 ps, the rest under 1 ps (layout of `8d4275d`) | - | `make views-compare` |

## Open items

These stand outside the sign-off command's verdicts, except the first, which is the one open row
of both configurations, and release 1.3's equivalence check, the change's second.

- **TopMetal2 density.** TopMetal2 is empty in the macro by the hand-off sheet, so the kit's
  deck fails the block on TopMetal2's global minimum of 25% (TM2.c), a rule of the whole chip.
  It is a `tool:` row of signoff/pending for each release, with `make topmetal2-check` and
  `make change-topmetal2-check` standing in, and the chip fills TopMetal2 over the row
  (doc/integration.rst, Fill and density). Tried again with `signoff 1.6d` in this release's runs:
  the same single item fails.
- **Fill outside sign-off's extraction.** The fill is drawn into the GDS alone, so sign-off's
  timing, power and IR drop do not see it. `make fill-timing` and `make fill-power` count it,
  and the IR drop with the fill is scaled from the power, not run (doc/integration.rst).
- **Wire corners.** The sign-off timing, the clock check and the views scale one nominal
  extraction's capacitance by 1.12 and 0.88, since the PDK has no reference extraction rules per
  corner (doc/checks.rst).
- **The rtl check.** It rests on random simulation for 245 of its 15,959 compare points in release
  1.2's release run, and for 274 in release 1.3's recorded run, where release 1.2's own run in the
  same session left 284: the count moves from run to run. In neither release is an operand B
  register among them. Its verdict did not repeat in one clean rerun of release 1.0
  (runs/15_rtl_check.rst). `make equivalence-final` and `make change-equivalence-final` prove
  every output and memory pin equal to the RTL, and the patched RTL, from reset.
- **Three surviving mutants.** No port sequence that the specification allows tells them from the
  design. A bounded proof of the third did not finish, so the argument rests on reasoning and
  port traces (doc/checks.rst). On the patched RTL a fourth survives, in the new load logic
  (mutant 107); no port shows it, and the change's own rule catches it
  (`make change-operand-trace-mutant`).
- **The kit's extra DRC rules** run outside sign-off, since sign-off's release bars leave them
  out above 10,000 cells. They found no error on release 1.2's GDS in 3,310 s on two threads
  (runs/24_release.rst), and a later layout is checked by them only if that run is repeated.
- **Release 1.3's equivalence check.** The sign-off command's `equiv` compares the change's final
  netlist with its resynthesized netlist and leaves the 27 product registers of multiplier lane 2
  undecided, which fails it: the final netlist keeps release 1.2's gates for that multiplier, as a
  metal-only change must, and the resynthesis builds the same product another way. It is the
  change's second `tool:` row of signoff/pending; `make change-equivalence-final` proves the
  final netlist equal to the patched RTL at every output and memory pin from reset, and the rtl
  check passes. So the change's runs end in SIGNOFF OPEN on two rows, not on TopMetal2 alone.
- **The change's claim that no port sees it.** The proof of the change's final netlist against
  release 1.2's, from reset with registers free, ends without an answer in the equivalence
  checker (signoff/pending). `make change-release-cosim` stands in: both netlists on the bench's 12
  runs, every output and memory input pin compared at each clock edge. That is simulation on the
  bench's stimulus, not a proof.
- **Release 1.3's margins.** Setup is +0.109 ns (+0.038 ns with the fill) against release 1.2's
  +0.974 ns, since the operand paths pass a hold multiplexer; Metal2 density is 35.71% (lowest
  window 27.36%) against 35.95% (27.75%); `scan_out[3]`'s clock-to-output grows by 213 ps at the
  slow corner. Three operand nets and a spare tie give up ten vias onto Metal5 and 46 um2 of
  Metal5, named in the change's `[frozen]` table (runs/25_change.rst).
- **Release 1.3's clock tree.** Its slowest tree pin at the slow corner, with the fill, is
  0.1466 ns against release 1.2's 0.1465 ns on the same pin (`clkbuf_0__00433_/A`), since new
  wiring runs beside the clock gate's input leaf net; the 0.15 ns limit holds, and insertion,
  skew and the other corners equal release 1.2's. The change's aim of a tree no slower is missed
  by 0.1 ps, and the row stands in signoff/pending (`suleja_cas_eco.clock_skew`).
- **The spares.** Release 1.3 used 164 of the 947 (18 clusters), against 105 gates first counted,
  since the load is built as the RTL's own function for every register state and runner
  registers take buffers; 783 stay for a later change. They are 2.27% of the logic's cells
  against an aim of 1.5 to 2%.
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
| `make signoff` | every stage to GDS, the whole sign-off run (under a 40 GB address-space limit, `SIGNOFF_MEMORY_GB`) and the own checks; fails on any verdict but PASS or OPEN, and on an own check that signoff/pending does not list; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars. Release 1.2's part took about half an hour from a clean clone on eight cores (runs/24_release.rst); with the change's build, sign-off and own checks after it, a whole run from a clean clone has not been timed yet |
| `make change-src`, `make change-synth`, `make change-final` | release 1.3: the patches under eco/ applied to a copy of the sources, its synthesis with the same script, and the change on release 1.2's routed database on spares (build/change) |
| `make change-operand-trace`, `-fault`, `-mutant` | the change's rule on each lane's operand B register in every core cycle of a bench run in four states, on the patched RTL, on release 1.2's RTL (must fail) and on the surviving mutant of the new load logic (must fail) |
| `make mask-xor`, `make mask-xor-fault` | the two releases' GDS compared layer by layer by XOR: no base layer may differ; prints the masks that change |
| `make change-equivalence-final`, `make change-release-proof`, `make change-release-cosim` | the change's final netlist proved equal to the patched RTL; its claim against release 1.2's netlist (undecided so far); both netlists side by side on the bench |
| `make views-compare`, `make change-density` | the port arcs that moved between the two releases' models; the change's density as `make density` measures release 1.2's |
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
