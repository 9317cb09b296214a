# Suleja-CAS

Suleja-CAS is the code-aided timing and carrier smoother of a satellite return-link burst
demodulator, hardened as an arrayable IHP SG13G2 macro. The demodulator places eight copies in a
row, one per return carrier. Each copy takes the bursts of its carrier from a 36-bit sample feed
that passes through all eight, runs four smoothing iterations on each burst (a forward Kalman
filter on timing and phase, a Rauch-Tung-Striebel backward pass, and an output pass to the
decoder), and uses the decoder's LLRs to steer the next iteration. The core runs at 115 MHz, the
register port at 50 MHz, and the block holds five SRAMs.

<img src="runs/route.png" width="280" alt="routed layout"> <img src="runs/fill.png" width="280" alt="filled layout">

The pictures show the routed layout (runs/11_clock_tree.rst): the memory column on the west, logic
to the east and in bands along the north and south edges, and the TopMetal1 straps; and the fill
of release 1.1 on every layer (runs/17_fill.rst), thinnest where the south band's logic is
densest.

**Release 1.1.1** (commit `e01f8da`) is the filled macro the chip team takes. Two whole runs of
`make signoff` with `signoff 1.6d`, each from a fresh clone with an empty build/, ended in
**SIGNOFF OPEN** with one open item, TopMetal2's chip-wide minimum density, a `tool:` row of
signoff/pending; every other check of the sign-off command passed, LVS and DRC of the filled layout
among them, and every own check passed (runs/21_release.rst). Since only SIGNOFF PASS is signed
off, 1.1.1 is not signed off in that sense; the last SIGNOFF PASS, with the release bars, is release
1.0.1 (commit `11f0696`, runs/16_release.rst), which draws no fill and is below the kit's density
minimum on most layers. Release 1.1 (`7d12b9c`) reached no whole-run verdict: its GDS held each
memory's array 97 to 200 times over, which the sign-off command's LVS step could not hold
(runs/20_lvs_memory.rst).

## Targets and results

The figures come from the first release run of 1.1.1 at commit `e01f8da` with `signoff 1.6d`
(runs/21_release.rst): the whole sign-off run and its own checks, from a clean clone, with the
sign-off command's own extraction, unless the row says otherwise. Sign-off extracts the routed database, which holds no fill; the rows marked
"with fill" come from an extraction that counts the fill as grounded wiring (`make fill-timing`,
`make clock-check`, `make views-check`, `make fill-power`; doc/checks.rst, Timing with the fill).
The RTL has not changed since its freeze at `b8a7615`.

| target | limit | measured | source |
|---|---|---|---|
| iteration of a 512-symbol burst | 11,000 cycles | 10,318 | bench workload run |
| bit-exact to the model | every symbol | 12 of 12 bench runs on the RTL, 24 of 24 gate-level runs on both netlists, 12 of 12 on the final netlist with the kit's models | `signoff` bench, gatesim; `make netlist-bench` |
| coverage | 90% lines and branches | 97.3% lines, 92.3% branches | `signoff` coverage |
| mutants | 85% of all, 70% of control | 29 of 30, 18 of 20; 3 survivors that no port can show | `signoff` mutants, doc/checks.rst |
| equivalence, crossings, structure | clean | pass: equiv, crossings, structure; final netlist proved equal to the RTL at every output and memory pin from reset; rtl: 4,660 of 4,906 registers and 81 of 81 outputs proved, the rest on 64 random runs of 20,000 cycles with 0 differences (246 of 15,959 points, in the run alone; 247 of 15,998 in the `--only` run beside the DRC step) | `signoff` equiv, rtl, crossings, structure; `make equivalence-final` |
| cells | about 32,000 (64,000 planned in the limits) | 37,576 synthesized (36,520 without buffers and ties), 43,204 placed | `signoff` size, placement |
| outline | height 1.3 x width, 56% start, at most 2,119,300 um2 | 1,276.8 x 1,659.84 um (2,119,284 um2), 56.0% at floorplan, 59% routed | `signoff` goals, doc/floorplan.rst |
| setup, every mode and corner | 0 ns slack | +0.657 ns (func, slow), TNS 0; with fill +0.626 ns | `signoff` slack; `make fill-timing` |
| hold, every mode and corner | 0 ns slack | +0.078 ns (fast); with fill +0.084 ns | `signoff` slack; `make fill-timing` |
| clock insertion delay, with fill | 2.7 ns | 1.753 ns (slow), 1.113 (typical), 0.762 (fast) | `make clock-check` |
| clock skew, flops and memory clock pins, with fill | 0.6 ns | 0.266 ns (slow), 0.168 (typical), 0.124 (fast) | `make clock-check` |
| clock-path transition, every tree pin, with fill | 0.15 ns (constraints) | 0.145 ns (slow), 0.111 (typical), 0.089 (fast) | `make clock-check`, `signoff` electrical |
| density, every layer the macro draws | the kit's density rules | every rule of the sign-off command's density deck passes but TopMetal2's minimum, left to the chip (signoff/pending, `tool:`); the deck and `make density` agree to the hundredth: Activ 37.44%, GatPoly 23.02, Metal1 38.40, Metal2 35.94, Metal3 37.02, Metal4 41.25, Metal5 48.47, TopMetal1 34.19% over the outline, every 800 um window at 27.8% or more (`make density`, on the working build of the same layout) | `signoff` drc (density), `make density`, doc/integration.rst |
| static IR drop | 3% per rail | 0.042% on VDD (0.503 mV), at 30.18 mW without the fill; with the fill 30.45 mW (+0.270 mW) and about 0.042%, scaled from the power | `signoff` ir, power; `make fill-power` |
| router violations, antennas | none | 0, pass | `signoff` routing, antenna |
| DRC | no marker | 0 markers of the kit's main deck with the fill drawn, filler rules included; density as in the row above; the kit's extra rules outside sign-off, on the same GDS: 292 rule checks, 0 markers | `signoff` drc; runs/21_release.rst |
| LVS | clean | pass on the filled layout, 12 of 12 items; every filler shape floats; each memory in the GDS holds the shapes of its own layout | `signoff` lvs; `make fill-isolation`, `make memory-gds-check` |
| Liberty arcs against own STA, with fill | within 3% | 0.118% worst (fast), 706 arcs a model in func and 711 in shift, three corners each | `make views-check`, doc/integration.rst |
| east feed pins mirror the west | exact | pass, on the layout and in the LEF | `make check-floorplan`, `make lef-check` |
| scan shift through every chain | pass | pass, chains of 688 (6), 687 and 75 flops, final netlist | `make scan-check`, doc/checks.rst |
| no control output unknown after reset | none | pass, RTL and final netlist | `make reset-check` |
| TopMetal2 empty | empty | pass, DEF, GDS, memories and LEF | `make topmetal2-check`, `make lef-check` |

## Release 1.1.1

Release 1.1.1 is commit `e01f8da`. It is release 1.1's layout (same RTL, netlist and final DEF)
with its GDS mended, and it is the release the chip team takes.

What changed from 1.1, and what it gained (runs/20_lvs_memory.rst):

- **The memories go into the GDS as the kit draws them.** The GDS stream read the three memories'
  GDS files into one layout, and added each cell that an earlier file had named to that file's
  cell; the memories share 85 inner cell names, so each memory's array was placed 97 to 200 times
  over on the same spots (471 million Metal1 shapes in a flat read of the macro, against 3.46
  million now; the five memories draw 2.81 million themselves). The geometry was the kit's, so the
  decks found no marker, but every flat read of a memory layer was hundreds of times too large.
  `scripts/memory_gds.py` now gives each memory's inner cells names of their own before the
  stream, and `make memory-gds-check`, one of the own checks of `make signoff`, holds each
  memory's cell in the GDS to its own file, layer by layer, with a fault copy that fails it.
- **LVS of the filled layout passes** in the sign-off command (12 of 12 items), in minutes and at
  about 2 GB, where release 1.1's ran out of memory; the earlier stand-in, the sign-off LVS of the
  layout without fill, leaves `make signoff`. `make fill-isolation` stays.
- **The density deck reads the layout right.** Its readings of 89.97% on Metal1 and 125% on
  GatPoly came from the stacked memory copies, not from the deck; it now agrees with `make
  density` to the hundredth, and its Metal1 row left signoff/pending.
- **Metal1 fill keeps 1.0 um from the memories** again, as the other layers do: 38.40% over the
  outline (37.86% in 1.1), above its 38% target. Every other density figure and window is 1.1's.
- **A whole run always ends in a verdict.** `make signoff` runs the sign-off command under a 40 GB
  address-space limit (`SIGNOFF_MEMORY_GB`): a step that outgrows it fails its own check with the
  allocation's error and the others go on to the verdict, as probes under a 20 GB limit showed.
  No step came near it: the machine peaked at 12.9 GB in the first release run.
- **A whole run takes half an hour from a clean clone** (32 and 34 minutes), the sign-off
  command about 11 minutes of it: release 1.1's DRC step spent about 90 minutes on the memory
  copies, and release 1.0.1's whole run took about two hours (how much of that the copies cost
  was not measured).

The release runs (runs/21_release.rst): main was cloned twice into a fresh folder with an empty
build/, at `e01f8da`, and `make signoff SIGNOFF_CORES=8` ran in each, without the release bars
since one row is pending. Each rebuilt the netlist, layout and GDS byte for byte alike (DEF
`05b0d7b9...`, GDS `a11916d4...`), and each ended in **SIGNOFF OPEN**: 29 groups passed, `drc`
open on TopMetal2's global minimum alone (`tool:`), every own check passed. The record check
found all 17 main figures equal to runs/signoff.csv.

What the open row means for the chip team: TopMetal2 is empty in the macro by the hand-off sheet,
so the kit's global TopMetal2 minimum of 25% is the chip's to meet, by filling TopMetal2 over and
round the row of copies (doc/integration.rst, Fill and density). Nothing else is open in the
sign-off command's verdict; the open list below gives the weaknesses that stand outside it.

## Release 1.1

Release 1.1 sets out to make the macro manufacturable as delivered: it draws its own fill to the
kit's density rules, counts the fill in its timing and views, and turns the kit's density rules
on in the sign-off configuration. It is commit `7d12b9c`, and it is not signed off (below); release
1.1.1 replaces it. The
RTL and the netlist of synthesis are those of release 1.0.

What changed from 1.0, and what it gained:

- **Fill stage in `make final`** (doc/floorplan.rst, Fill; runs/17_fill.rst). After the routed
  repair, fillers become decoupling cells of the same width where no wire stops it (41,618
  `sg13g2_decap_8`), which lifts Activ, since Activ fill may not lie over a cell; Activ fill goes
  where no cell stands; metal fill is drawn on Metal1 to Metal5 and round the TopMetal1 straps, to
  the kit's filler rules, cited with their values. TopMetal2 stays empty. Every density rule on a
  layer the macro draws is met over the outline and in every 800 um window (Metal2 is the
  thinnest, 35.9% against 35%), by the sign-off command's density rules and by `make density`.
- **Fill kept off the critical wiring.** Fill keeps 1.5 um from clock nets and from the nets of
  every setup path under 1.0 ns, and 1.0 um from their wiring on the layers above and below. On
  the worst path this took the fill's cost from 0.29 ns to 0.03 ns, and at the slowest tree pin
  from 19 ps to 2 ps. Metal1 fill kept 4.0 um from the memories in 1.1, to keep the sign-off DRC
  step off the memories' Metal1 (1.0 um again in 1.1.1).
- **Routed repair on sign-off parasitics.** A stage before the fill reads the routed design's
  parasitics from an extraction that agrees with sign-off's, where the router's own read the
  worst path about a nanosecond better, and repairs setup to a 0.45 ns margin. It sized three
  drivers up on release 1.0's worst path (`u_engine.u_runner` `g_register[18]` to
  `u_interpolator.input_window`): sign-off setup went from +0.265 to +0.657 ns, +0.626 with the
  fill counted. Uncertainty, derates and constraints are unchanged.
- **Timing, clock check, views and power count the fill.** The fill is drawn into the GDS alone,
  and sign-off's extraction reads the routed database, so it does not see the fill. A copy of
  the database carries the fill as grounded wiring; `make fill-timing` times every corner and
  mode with and without it, the clock check and the views' SPEF and Liberty read it, and `make
  fill-power` measures what it adds to the power (0.270 mW, 0.9%).
- **The kit's density rules in sign-off** (`density = true`). TopMetal2's global minimum is a
  rule of the chip, which the deck judges over the block alone; it stands on signoff/pending with
  a reason starting `tool:`, and `make topmetal2-check` stands in.
- **The kit's extra DRC rules** on release 1.1's GDS, outside sign-off: 292 rule checks, no marker
  (runs/19_release.rst). The first filled layout had 1,997 pSD markers beside decoupling cells;
  the decoupling cells now go only where the rules allow.

The release run (runs/19_release.rst): commit `7d12b9c`, cloned into a fresh folder with an empty
build/, `make signoff SIGNOFF_CORES=8` without the release bars. The sign-off command passed all
19 groups it finished and every own check passed; then its LVS step outgrew the machine's 47 GB
(and 80 GB of added swap on a second try), so the run has **no verdict**. That record put the
growth down to the memories' own shapes, with a shape count that was wrong, and Metal1's density
reading of 89.97% to the deck's deep mode, which was wrong too (runs/20_lvs_memory.rst). The memories
draw 2.81 million Metal1 shapes, and the growth, like the deck's readings, came from the GDS
stream's copies of the memories' arrays, which 1.1.1 removes. Every other check of the sign-off
command ran on 1.1's filled layout by `--only` and passed but TopMetal2's and Metal1's density
rows; gatesim timed out beside the DRC step's 90-minute preparation and passed alone.

## Release 1.0.1

**A clean rerun of release 1.0's commit failed the rtl check.** A fresh clone of `fd6ab00` (release
1.0 with documentation changes only), with an empty build/ and the sign-off command `signoff 1.6d`,
ran `make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`. It rebuilt a netlist and a layout
byte-identical to release 1.0, passed every other group and every own check, and ended:

```
FAIL  rtl          6 of 7 items passed, 7923 s
        fail random: 5 differences from the RTL in 64 random runs of 20000 cycles:
          u_engine.g_multiplier[0].g_present.u_multiplier.b[13] in cycle 600,
          u_engine.g_multiplier[0].g_present.u_multiplier.b[14] in cycle 600,
          u_engine.g_multiplier[0].g_present.u_multiplier.b[15] in cycle 600,
          u_engine.g_multiplier[2].g_present.u_multiplier.b[15] in cycle 683,
          u_engine.g_multiplier[0].g_present.u_multiplier.b[12] in cycle 916
        note: compared only with scan_en = 0, test_mode = 0
        note: not a full proof: 251 of 15743 compare points rest on 20000 random cycles
          (u_detector.error_phase[0], u_detector.error_phase[10], u_detector.error_phase[11] and 248 more)
SIGNOFF FAIL suleja_cas (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults
```

The cause lies in the check, not in the netlist (runs/15_rtl_check.rst):

- that whole run built a smaller compare model than the check does on the same files: 15,743
  points with 4,830 registers, against 15,959 with 4,906 in every run of the check alone (seven
  draws: the default and `--seed` 2, 3, 4, 5, 7 and 8, each with 0 differences in 64 random runs);
- the differing registers are operand B registers of the multiplier lanes. In the first kernel
  pass of every forward pass, operations of no symbol select register-file entries and the phase
  error register that nothing has written since power-up, so these registers hold power-up state
  for a few cycles, and the runner writes nothing from them (`make operand-trace` shows it in four
  states, with every bench run passing). A register left out of the smaller model starts from a
  value of its own in each design, and then such an operand register differs;
- a full proof finds the final netlist equal to the RTL at every output and memory pin from reset,
  with the RTL in any power-up state (`make equivalence-final`, now part of `make signoff`, with a
  broken copy that it must and does find different).

No RTL or synthesis change follows; the RTL stays frozen at `b8a7615`, and the layout is release
1.0's.

Release 1.0.1 is commit `11f0696`, which adds that proof to the own checks. Cloned into a fresh
folder with an empty build/, `make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8` with
`signoff 1.6d` rebuilt synthesis, every layout stage and the GDS byte for byte as in release 1.0,
ran the whole sign-off with the release bars and every own check, and ended in SIGNOFF PASS in
2 h 02 min (runs/16_release.rst). The rtl group passed with the model of the check run alone:
4,660 of 4,906 registers proved, 246 of 15,959 points on random runs, 0 differences. The record
check found all 17 main figures equal to runs/signoff.csv, so the targets above are unchanged.
Run again in the same clone with `--only rtl` and two other draws (`--seed` 7 and 8), the rtl
check passed with the same model and no difference, and `make signoff SIGNOFF_FLAGS=--record`
then repeated the whole sign-off there: SIGNOFF PASS with every own check, in 1 h 50 min, writing
the same 15 figures to runs/signoff.csv. Later commits add only the operand trace (`make operand-trace` and its top under
tests/xtrace) and documentation, which neither the sign-off nor the own checks read.

The verdict of a whole run's rtl check has not been shown to repeat in every run. Its compare
model varies between whole runs on the same files (15,743, 15,959 and 15,998 points in the rerun,
the 1.0.1 release run and its recorded repeat), and of the five whole runs at this layout (runs
12, 14, the rerun, 16 and its repeat) the rerun's smaller model failed. Nothing in signoff/pending
stands for it, since a row under which nothing fails must go; the open list below keeps it.

## Release 1.0

Release 1.0 is commit `c1b3b59`. Cloned into a fresh folder with an empty build/,
`make signoff SIGNOFF_FLAGS=--release` rebuilt synthesis, every layout stage and the GDS, ran the
whole sign-off with the release bars and the own checks, and ended in SIGNOFF PASS
(runs/14_release.rst). Its 15 main figures agree with runs/signoff.csv, recorded by the whole run
on the same layout (runs/12_recorded_signoff.rst).

The hand-off views come from `make views` after `make final`, under build/views:

| view | files |
|---|---|
| layout | `suleja_cas.gds` (memories merged), `suleja_cas.lef` (abstract with antenna figures) |
| netlist | `suleja_cas.v`, without supplies and filler |
| timing | `suleja_cas_{slow,typ,fast}.lib` (functional), `suleja_cas_shift_{slow,typ,fast}.lib` (scan shift), `suleja_cas_{slow,typ,fast}.spef` |
| constraints | `suleja_cas_func.sdc`, `suleja_cas_shift.sdc` |
| test | `suleja_cas_scan.txt`, `suleja_cas_scan.def` (the eight scan chains) |

`make views-check` and `make lef-check` hold them to the layout. doc/integration.rst tells the chip
team how to use them: the row and its orientations, clocks, port budgets, antennas, fill and
density, power, scan test and netlist simulation.

What stays open in releases 1.0 and 1.0.1, each with its reason in the list below: no fill is
drawn and the density rules were not run, the wire corners are scaled from one nominal
extraction, three surviving mutants rest on an argument rather than a proof, and the rtl check of
a whole run did not repeat in one of three runs.

## Departures from the hand-off sheet

The design departs from the hand-off sheet's wording in five places, each with its reason in the
design review (doc/design_review.rst) and listed with its support in the plan (doc/plan.rst,
Departures from the hand-off sheet):

- the six stored covariance terms are 10-bit floating values, not fixed point, since a 10-bit
  fixed term of the phase track rounds to zero with a wide prior (DR-2);
- the stored diagonal terms round up and the off-diagonal term toward zero, the one exception to
  round half up, so that the stored matrix stays positive definite (DR-14);
- the output pass takes two cycles a symbol, not the architecture's one, since a symbol's window
  spans two buffer words; an iteration still takes 10,318 cycles (DR-12);
- the memory clock pins are clocked at about the time of their registers, one memory a buffer
  earlier, not at the early end of the skew window, and their write hold is met by delay cells
  (DR-9);
- the design has 37,576 cells at `MUL_COUNT` 3 against the estimate of about 32,000; two
  multipliers would need about 13,900 cycles an iteration, over the 13,000 allowed (DR-13).

## What is closed and open

Closed:
- RTL freeze at commit `b8a7615` (runs/rtl_freeze.rst);
- specification (doc/), bit-exact reference model (model/), and the test vectors it writes
  (tests/cases/);
- the full RTL at `MUL_COUNT` 3 (rtl/), unit tests (tests/unit/) and the top-level testbench
  (tb/), passing every run, with coverage and mutants over their bars;
- constraints for the functional and scan-shift modes (constraints/), with a clock-path
  transition limit of 0.15 ns that every tree pin meets at every corner;
- the layout flow through placement, scan stitching, clock tree, routing and GDS (flow/), with
  its floorplan check, and equivalence of the placed netlist with the RTL in CI;
- every clock-domain crossing listed with its scheme and reason;
- the whole sign-off of the run 11 layout, SIGNOFF PASS with an empty signoff/pending, recorded in
  runs/signoff.csv (runs/12_recorded_signoff.rst), and the release runs of 1.0
  (runs/14_release.rst) and 1.0.1 (runs/16_release.rst);
- the rtl check's failure on a clean rerun of release 1.0, traced to the check's compare model and
  to operand registers that hold power-up state (runs/15_rtl_check.rst), with the final netlist
  proved equal to the RTL from reset in every `make signoff` (`make equivalence-final`);
- the hand-off views (GDS, LEF with antenna figures, Liberty of both modes at the slow, typical
  and fast corners, final netlist, SPEF, SDC by mode, scan chain description) from `make views`,
  with every port arc within 3% of the layout's own timing;
- every bench run on the final netlist with the kit's cell models (`make netlist-bench`);
- the kit's extra DRC rules on the release 1.0 GDS, 292 rules with no marker, beside the main
  deck's 590 in sign-off (runs/13_extra_drc.rst);
- fill to the kit's density rules on every layer the macro draws, with the timing, the clock
  check, the views and the power counting the fill, and the kit's density rules turned on in the
  sign-off configuration (release 1.1, runs/17_fill.rst, runs/19_release.rst);
- the kit's extra DRC rules on release 1.1's filled GDS, 292 rule checks with no marker
  (runs/19_release.rst), and on release 1.1.1's, 292 rule checks with no marker (runs/21_release.rst);
- LVS and DRC of the filled layout in the sign-off command, and whole release runs that end in a
  verdict: release 1.1.1, SIGNOFF OPEN twice from clean clones with only TopMetal2's chip-wide
  minimum open (runs/20_lvs_memory.rst, runs/21_release.rst);
- the memories in the GDS, held to the kit's own layouts by `make memory-gds-check`.

Open and known weaknesses:
- `MUL_COUNT` 2 cannot meet its 13,000-cycle allowance (DR-13), and the design at 3 has 37,576
  cells against the estimate of about 32,000;
- three mutants survive within the bars: lost resets of `u_llr_store.wait_timeout` and
  `u_rotator.rotated_valid`, and the slope term of `u_interpolator.pair_valid` stuck at 1. No
  port sequence that the specification allows tells them from the design, as doc/checks.rst
  argues and shows in simulation. A bounded proof of the third did not finish, so the argument
  rests on reasoning and port traces, not on a proof;
- closed in 1.1: setup slack was +0.265 ns in 1.0, through small drivers on long wires that the
  router's own extraction read about a nanosecond better than sign-off; the routed repair on
  sign-off parasitics takes it to +0.657 ns (+0.626 with the fill);
- the tree's sizing rule works on global-route wires; with the fill counted, 5 ps of the 0.15 ns
  transition limit remain at the slowest pin (7 ps in 1.0), and on placement estimates the same
  rule missed the limit on a few pins;
- global routing ends 1,854 tracks over the adjusted capacity at the channel mouths (188 before
  the change), all within the free tracks; the detailed route is clean;
- the wire corners of the sign-off timing, the clock check and the views scale one nominal
  extraction's capacitance by 1.12 and 0.88, since the PDK has no reference extraction rules per
  corner;
- releases 1.0 and 1.0.1 draw no fill and were below the kit's minimum density on most layers;
  1.1 and 1.1.1 draw it (in 1.1.1 every layer the macro draws is within the kit's limits, by the
  sign-off command's density deck and by `make density` alike; TopMetal2 is the chip's);
- TopMetal2 stays empty for the chip, so the kit's deck fails the block on TopMetal2's global
  minimum (TM2.c), a rule of the whole chip: the one row of signoff/pending (`tool:`), with `make
  topmetal2-check` standing in, and the reason release 1.1.1's runs end in SIGNOFF OPEN, not PASS;
- the fill is drawn into the GDS alone; sign-off's timing, power and IR drop extract the routed
  database without it. `make fill-timing` shows the timing with the fill (grounded, so on the
  safe side) and `make fill-power` the power it adds, 0.270 mW (0.9%), with the sign-off
  workload's activity; the nets that the memories drive get no activity there, and the IR drop
  with the fill is scaled from the power, not run (doc/integration.rst);
- Metal2 density is 35.9% over the outline, 0.9 points over the kit's minimum and under the
  design target of 38%: the routing's pin access and jogs in the logic column leave gaps too
  narrow for the 1.0 um least filler width. Metal1 meets its target at 38.4% in 1.1.1 (37.9% in
  1.1, when its fill kept 4.0 um from the memories);
- the kit's extra DRC rules run outside sign-off; sign-off's release bars leave them out above
  10,000 cells, so a later layout is checked by them only if that run is repeated (about an hour on two threads).
  On release 1.1's and 1.1.1's GDS they find no marker; on the first filled layout they found
  1,997 pSD markers beside decoupling cells, which `make psd-probe` counts in a minute;
- release 1.1 has no whole-run verdict: its GDS held the memories' arrays many times over, and the
  sign-off command's LVS step outgrew the machine on it (runs/19_release.rst, corrected by
  runs/20_lvs_memory.rst); release 1.1.1 replaces it;
- the sign-off command runs under a 40 GB address-space limit in `make signoff`; a step that needs
  more fails its check as an error instead of stopping the run. That was seen on probes under
  20 GB, not on a whole run, and no step of the 1.1.1 runs came near it;
- the rtl check rests on random simulation for 246 of its 15,959 compare points (multiplier and
  reciprocal products, the detector's errors, the rotator and seven interpolator terms; release
  1.0.1's run; 247 of 15,998 in its recorded repeat). Its whole-run model varies from run to run,
  and its verdict did not repeat once: a clean rerun of release 1.0 built a
  model of 15,743 points and found differences in the multiplier lanes' operand registers, which
  the check alone never did in seven draws, nor the whole run of release 1.0.1 (runs/15_rtl_check.rst). Which registers that
  model left out was not seen, since that run's folder was not kept. The operand registers take
  power-up state in the first kernel pass of each forward pass, by design; `make
  equivalence-final` proves every output and memory pin equal to the RTL from reset;
- the bench script `tests/run_bench.sh` with `DESIGN_FILES` set to a netlist still fails: its
  simulator never releases the kit's flops from reset (tools/README.rst); `make netlist-bench`
  runs the same bench on the netlist with the team's simulator and passes; no timing simulation
  with delays from the layout is delivered;
- a whole sign-off run of 1.0.1's layout took about two hours and up to 31 GB, and 1.1's DRC step
  prepared the layout for about 90 minutes, stalling the other groups (gatesim timed out beside it
  once); the memory copies in those GDS files account for the DRC and LVS steps' part of that,
  and a 1.1.1 run takes about 11 minutes of sign-off. Which part of 1.0.1's two hours they caused
  was not measured.

## Using the repository

The sign-off command `signoff` must be installed (the runs from run 15 on name its version,
`signoff 1.6d`); the other tools, their versions and which step
each runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make test` | the landing checks (CI runs this): model sweep, vectors and schedule up to date, unit tests, bench with coverage and mutants, the flow through placement, equivalence, early sign-off |
| `make bench` | the top-level testbench on the RTL, every run |
| `make netlist-bench` | every bench run on the final netlist with the kit's cell models, about 30 s; the sign-off's own gate-level simulation (gatesim) builds its cells from Liberty instead |
| `make signoff` | every stage to GDS, the whole sign-off run (under a 40 GB address-space limit, `SIGNOFF_MEMORY_GB`) and the own checks; fails on any verdict but PASS or OPEN, and on an own check that signoff/pending does not list; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars. About half an hour from a clean clone on eight cores (runs/21_release.rst) |
| `make views`, `make views-check` | the hand-off views under build/views, and their port arcs against the layout's own timing |
| `make lef-check`, `make scan-description` | the delivered LEF's antenna figures and mirrored feed pins; the scan chain description |
| `make clock-check` | insertion delay, skew and the slew at every clock tree pin, each corner and mode |
| `make equivalence-final` | proves the final netlist equal to the RTL from reset at every output and memory pin; `equivalence-final-fault` must find a broken copy different |
| `make operand-trace` | a bench run on the RTL in four states that names the never-written state the multiplier lanes' operand registers take (`TRACE_TEST=` picks the run) |
| `make density`, `make fill-pictures` | density of each layer over the outline and in every 800 um window, from the filled GDS; pictures of the fill |
| `make fill-timing` | worst setup and hold at every corner and mode, with and without the fill, on one extraction |
| `make fill-power` | the typical power with and without the fill, with the activity of a sign-off run's workload (after `make signoff`, or `FILL_ACTIVITY=` its activity file) |
| `make fill-isolation` | every filler shape of the filled GDS floats: no contact with drawing or cuts |
| `make memory-gds-check`, `make memory-shapes` | each memory's cell in the macro's GDS holds the shapes of the kit's own layout, layer by layer; the memories' shape counts |
| `make psd-probe` | pSD space and area beside the decoupling cells, a one-minute probe; the kit's extra rules judge |
| `make place`, `make groute`, `make cts`, `make final` | layout stages, each saving a database under build/flow; `make final` runs the routed repair, the fill and the GDS |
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
| scripts/ | checks, table generators and the scan, LEF and density scripts |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs, run records, pictures |
| tools/ | tool-specific scripts and make include |
