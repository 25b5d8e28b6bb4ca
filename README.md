# Arenaria-LTL

Arenaria-LTL is the lead-tip locator and pitch fitter of a pick-and-place vision ASIC, in IHP SG13G2 at 117.5 MHz. It takes a
camera frame at two pixels a clock, forms Sobel gradients, projects them onto up to four lead-row profiles held in SRAM, finds
the lead tips with an edge tracker and fits offset, rotation and pitch of the lead comb in up to four outlier-rejecting
least-squares passes. The result packet leaves exactly 2,800 cycles after the frame's last pixel. The block is one flat level,
`ltl`, with nine SRAM macros and about 59,000 synthesized cells.

Two revisions are delivered. The base revision is the frozen RTL, and its layout carries 153 clusters of spare cells. The
J-lead revision adds an edge filter for J-lead packages, behind ring word 2 bit 24, as a change of the base layout's metal
layers alone: 166 spares are wired into the filter, and every cell, fill included, keeps its place, so the J-lead chip can be
made from base wafers held before metal.

![Routed layout of the base revision, run r18](doc/layout.png)

The routed base layout (r18): line banks west and profile memories east in the two macro rows, the record memory in the middle
band, the logic following the data from west to east. The spare clusters stand on a 150 um grid and in a bank of 24 beside the
tracker's check stage. The J-lead layout (e06) has the same cells and differs only in its metal and vias.

## Release 1.1

Release 1.1 is the design and flow of commit 1f2b4ce. Its figures come from sign-off runs from clean clones with the lock
compared: s12 for the base revision (commit 0acc4aa, whose design and flow are the same) and s14 for the J-lead revision
(commit 1f2b4ce). Both ended with SIGNOFF PASS in both modes at the slow, typical and fast corners, and every own check of
the project passed on the same layouts. The commits after 1f2b4ce change documents, records and the step that draws the
bank picture of the specification; a clean build of commit 6dc5ec4 (b03) gave the same sums for both layouts.

Release 1.0 (commit 94a930d) delivered the J-lead revision as 125 new cells on a base layout without spares. It still builds
from its commit (`git checkout 94a930d`, then `make final REVISION=jlead` or `make signoff`): run b02 rebuilt both of its
layouts in a clean clone to the sums it recorded (`runs/r16-spares.rst`).

## Targets and results

Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with extracted parasitics and 5% OCV.

| Target | Specification | Base `ltl`, s12 (commit 0acc4aa) | J-lead, s14 (commit 1f2b4ce) |
|---|---|---|---|
| Core clock, setup | 117.5 MHz (8.51 ns) | +1.000 ns worst slack, func | +0.729 ns worst slack, func |
| Hold | 50 ps uncertainty | +0.073 ns (func and shift) | +0.073 ns (func and shift) |
| Scan shift | 25 MHz | setup +2.372 ns, hold +0.073 ns | setup +2.372 ns, hold +0.073 ns |
| Tracker loop reserve | 1.5 ns | 1.656 ns | 1.606 ns |
| Record check loop | one cycle | 2.508 ns | 1.957 ns |
| Result latency | 2,800 cycles | 2,800 on every workload frame | 2,800, also with the filter on |
| Fit finish, worst case | at most 2,800 cycles | 2,510 | 2,510 |
| Throughput | 2 pixels a clock | 2.000 | 2.000 |
| Outline | aspect 1.7, 52% start utilization, die area goal | 2,738.88 x 1,611.54 um (1.700), 52.05%, goal met | same outline (frozen) |
| Static IR drop | 3% per rail | 0.046% (VDD), 0.061% (VSS) | 0.046% (VDD), 0.061% (VSS) |
| Routing, DRC, LVS | Metal1 to Metal5, clean | clean | clean |
| DRC extra rules | not in the release bar above 10,000 cells | every part clean but latch-up, which had not ended at the landing (x03) | main rules and parts 1, 2, 3, 5 clean, part 0 killed for memory, latch-up part not ended at the landing (x04) |
| Power | | 44.7 mW on the workload, typical corner | 44.8 mW on the workload, typical corner |
| Cells | about 33,000 as placed (requirements), 66,000 limit | 59,352 synthesized, 76,890 placed (3,519 spares) | 59,536 synthesized, the same 76,890 placed |
| Change size | at most 300 instances added or moved | | base layers kept: 0 cells added, moved or removed; 166 spares wired, 16 of them renamed |
| Coverage | 90% of lines and branches | 99.5% and 98.9% | 99.5% and 98.9% |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 |
| Scan shift, own check | every chain | 8 chains, 12,801 flops | 8 chains, 12,817 flops |
| Hand-off views against sign-off | within 5 ps | 1.6 ps at most | 0.8 ps at most |

Placed cells count the standard cells of the final layout without fill (the kit needs no tap cells), the clock tree, scan and
repair buffers and the spare cells included. The loop figures are in `doc/closure.rst`, and the sign-off runs in
`runs/s12-signoff.rst`.

## Status

Closed, for both revisions: the specification and its reviews (the plan's, the J-lead change's and the spare plan's), the
reference model, the RTL (frozen at commit f1d078e, with two later fixes, each for a failing bench run, and the J-lead change
held as a patch in `eco/`), the testbench (twelve runs a revision, all matching the model cycle for cycle), coverage and
mutants, the flow to a routed and filled GDS with scan and clock trees and spare cells, the J-lead change as a scripted
change of the metal layers on the base database, the hand-off views with their checks, CI (11 of 11 steps on a clean
clone of commit 4e2eb31 in 569 s, and of 1f2b4ce in 654 s), and `make signoff` of each revision from a clean clone. The base
layout rebuilds to the sums recorded in `runs/base-layout.sha256`.

Open:

- Size: the requirements estimate about 33,000 cells as placed. The specification plans about 59,000 synthesized at two fit
  lanes, the fewest that the requirements accept, since the fit engine alone is about 31,000, and the base revision is placed
  with 76,890, spares included. The row `size-requirement` in `signoff/pending` says so; the specification's limit of 66,000
  is met.
- The DRC deck's extra rules stay out of both sign-off configurations, as the command's release bar leaves them out above
  10,000 cells. Run on their own on the release 1.1 layouts (x03, x04), every part that ended was clean, but the latch-up
  part (LU.c and LU.c1, about five and a half hours on one core) had not ended on either layout at the landing, and part 0
  was killed for memory on the J-lead layout (clean on the base layout), so those rules are unchecked on release 1.1 (`runs/x01-extra-rules.rst`). Release
  1.0's base layout passed them all.
- Density rules are not checked, since the block has no metal fill; the integration notes leave fill and density to the chip.
- Mutant survivors, each argued in `doc/verification.rst`: the same six in both revisions, none of which can change a port in
  functional operation (two of them extra reads of an unused line bank, which the bench may not watch at the macro's pins).
- The J-lead filter compares positions floored to 1/64 lead, so an edge up to 1/64 lead closer than a quarter pitch can be kept
  (review finding J-1, tested in `jlead`).
- Spare clocking: only the clock leaves near the tracker keep places for later flops; a later change elsewhere may find a
  spare flop's group without a leaf below the fanout limit (review finding S-2).

## Using it

The sign-off command `signoff` must be installed, with the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD and its flow scripts
(`$FLOW_HOME`), OpenSTA, Verilator, KLayout, ImageMagick and Python 3 with numpy and pytest. The synthesis, layout, simulation
and equivalence tools that the flow calls, their versions and the step each runs are listed in `tools/README.rst`.

- `bash .ci/run` is the test command. It runs the model tests, checks the generated cases against their generator, runs the
  bench and the mutants under the sign-off command and again in Verilator, builds the flow through placement with its
  constraint, supply and macro checks, checks the floorplan and scan targets, proves the placed netlist equal to the RTL, runs
  the early sign-off and plays the J-lead revision's bench. It ends with a line `N passed, M failed`.
- `make final` builds the base revision's routed database and GDS in `build/ltl/`, and `make final REVISION=jlead` the J-lead
  revision's in `build/jlead/`, by a change of the base database's metal layers. `make handoff` (with `REVISION=jlead` for the J-lead revision) writes
  the hand-off views into the build folder's `handoff/`.
- `make signoff` and `make signoff REVISION=jlead` rebuild everything from a clean build and run the sign-off command and the
  project's own checks: the base layout's sums, scan shift through every chain, four-state reset check, floorplan and
  clock-leaf checks, hand-off timing against sign-off and the pin order against the integration notes.
- `make doc/layout.png doc/jlead_bank.png` draws the pictures of the README and the specification from the routed layouts.
- `bash tests/run_bench.sh` runs the testbench in Verilator, and `python3 tests/gen_cases.py` writes the cases from the model.

`build/` may be a link to a folder elsewhere. Documents are in `doc/`: the specification with its floorplan, clocking and
revisions (`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`), the integration notes
(`integration.rst`), the loop closure notes (`closure.rst`) and the verification notes (`verification.rst`). Runs are
recorded in `runs/`, and the figures of the recorded sign-off runs in `runs/signoff.csv`.
