# Arenaria-LTL

Arenaria-LTL is the lead-tip locator and pitch fitter of a pick-and-place vision ASIC, in IHP SG13G2 at 117.5 MHz. It takes a
camera frame at two pixels a clock, forms Sobel gradients, projects them onto up to four lead-row profiles held in SRAM, finds
the lead tips with an edge tracker and fits offset, rotation and pitch of the lead comb in up to four outlier-rejecting
least-squares passes. The result packet leaves exactly 2,800 cycles after the frame's last pixel. The block is one flat level,
`ltl`, with nine SRAM macros and about 59,000 cells.

![Routed layout, run r15](doc/layout.png)

The routed block of run r15: line banks west and profile memories east in the two macro rows, the record memory in the middle
band, the logic following the data from west to east.

## Targets and results

Figures come from sign-off run s08, a `make signoff` from a clean clone of commit d808521, with extracted parasitics and 5%
OCV, unless the last column names another run. It rebuilt layout r15, passed the project's own checks and ended with SIGNOFF
PASS, with the lock compared.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 117.5 MHz (8.51 ns), slow corner | +0.766 ns worst slack, func | s08 |
| Hold | slow and fast corners, 50 ps uncertainty | +0.066 ns worst slack (func and shift, fast corner) | s08 |
| Scan shift | 25 MHz | setup +2.634 ns, hold +0.066 ns | s08 |
| Tracker loop reserve | 1.5 ns | 1.743 ns | s08 (`doc/closure.rst`) |
| Result latency | 2,800 cycles | 2,800 on every workload frame | bench, s08 |
| Fit finish, worst case | at most 2,800 cycles | 2,510 (three rows at the end, 64 leads, four passes) | bench, s08 |
| Throughput | 2 pixels a clock | 2.000 | bench, s08 |
| Outline | aspect 1.7, 52% start utilization | 2,738.88 x 1,611.54 um (1.700), 52.05% | s08 (own check) |
| Static IR drop | 3% per rail | 0.051% (VDD), 0.050% (VSS), from the TopMetal2 crossings | s08 |
| Routing | Metal1 to Metal5, DRC and LVS clean | no router violation; DRC main rules and LVS clean | s08 |
| DRC extra rules | not required at release above 10,000 cells | all six parts clean on layout r12 (frozen RTL), not run on r15 | s04 |
| Power | | 44.7 mW on the workload, typical corner | s08 |
| Cells | about 33,000 (requirements), 66,000 (specification's limits) | 59,361 synthesized | r15 |
| Coverage | 90% of lines and branches | 99.5% and 98.9% | m01 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | m01 |
| Scan shift, own check | every chain | 8 chains, 12,801 flops, pass | s08 |

## Status

The RTL was frozen at commit f1d078e. Two changes followed, each for a failing bench run: dropped runs counted at each walk's
end (commit d954591), and a reused frame tag that keeps a waiting frame's counts (commit 269236a). A later RTL change needs a
reason from a report, a review or a failing test.

Closed: the specification and its review, the reference model, the RTL, the testbench (twelve runs, all matching the model
cycle for cycle), coverage and mutants, the flow to a routed and filled GDS with scan, clock trees, an ECO stage and the
hand-off views, CI (9 of 9 steps on a clean clone in about 10 minutes), and `make signoff` from a clean clone (s08): SIGNOFF
PASS in both modes at the slow, typical and fast corners, with the lock compared, and the project's own checks (scan shift,
four-state reset, floorplan and scan targets, tracker clock leaves) passed on the routed netlist.

Open:

- The sign-off configuration leaves the DRC deck's extra rules out, as the command's release bar does for a design of over
  10,000 cells, because their latch-up part takes 4 h 27 min on one core. They were run in full on the layout of the frozen RTL
  (run s04, SIGNOFF PASS with every extra part clean), not on layout r15, which differs from it by the two RTL fixes. The
  density rules are not checked, since the block has no metal fill.
- The block is 59,361 cells against the requirements' 33,000 (`signoff/pending`), because the fit engine alone is about 31,000.
  The specification's limits give 66,000.
- The J-lead change (ECO) is not started. The base revision keeps its reserves: 1.743 ns on the tracker loop, free sites near
  the tracker and clock leaves of at most six sinks.
- Five control mutants survive (the bar is 14 of 20), and one other. None can change a port under legal inputs, and two of
  them show only at the line macros' pins, which the bench may not reach (`doc/verification.rst`, run m01).

## Using it

The sign-off command `signoff` must be installed, with the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD and its flow scripts
(`$FLOW_HOME`), Verilator, KLayout, ImageMagick and Python 3 with numpy and pytest. The synthesis, layout, simulation and
equivalence tools that the flow calls, their versions and the step each runs are listed in `tools/README.rst`.

- `bash .ci/run` is the test command. It runs the model tests, checks the generated cases against their generator, runs the
  bench and the mutants under the sign-off command and again in Verilator, builds the flow through placement with its
  constraint, supply and macro checks, checks the floorplan and scan targets, proves the placed netlist equal to the RTL and runs
  the early sign-off. It ends with a line `N passed, M failed`.
- `make final` builds the routed database and GDS in `build/ltl/`, `make handoff` the hand-off views in
  `build/ltl/handoff/` (`make handoff REVISION=jlead` those of the J-lead revision in `build/jlead/handoff/`), and `make
  signoff` rebuilds everything from a clean build and runs the sign-off command and the project's own checks (scan shift
  through every chain, four-state reset check, floorplan and clock-leaf checks, hand-off timing against sign-off and the pin
  order against the integration notes).
- `bash tests/run_bench.sh` runs the testbench in Verilator, and `python3 tests/gen_cases.py` writes the cases from the model.

`build/` may be a link to a folder elsewhere. Documents are in `doc/`: the specification with its floorplan and clocking
(`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`), the integration notes
(`integration.rst`), the loop closure notes (`closure.rst`) and the verification notes (`verification.rst`). Runs are
recorded in `runs/`, and the figures of the last recorded sign-off run in `runs/signoff.csv`.
