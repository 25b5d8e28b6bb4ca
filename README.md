# Arenaria-LTL

Arenaria-LTL is the lead-tip locator and pitch fitter of a pick-and-place vision ASIC, in IHP SG13G2 at 117.5 MHz. It takes a
camera frame at two pixels a clock, forms Sobel gradients, projects them onto up to four lead-row profiles held in SRAM, finds
the lead tips with an edge tracker and fits offset, rotation and pitch of the lead comb in up to four outlier-rejecting
least-squares passes. The result packet leaves exactly 2,800 cycles after the frame's last pixel. The block is one flat level,
`ltl`, with nine SRAM macros and about 55,000 synthesized cells.

Two revisions are delivered. The base revision is the frozen RTL, and its layout carries 98 clusters of spare cells. The
J-lead revision adds an edge filter for J-lead packages, behind ring word 2 bit 24, as a change of the base layout's metal
layers alone: 166 spares are wired into the filter, and every cell, fill included, keeps its place, so the J-lead chip can be
made from base wafers held before metal.

![Routed layout of the base revision, release 1.2](doc/layout.png)

The routed base layout of release 1.2: line banks west and profile memories east in the two macro rows, the record memory in
the middle band, the logic following the data from west to east. The spare clusters stand on a 200 um grid and in a bank of
24 beside the tracker's check stage. The J-lead layout has the same cells and differs only in its metal and vias.

## Release 1.2

Release 1.2 places 10.3% less standard-cell area than release 1.1, with the ports, the ring map, the packet and every cycle
unchanged, and a smaller outline (2,686.56 x 1,581.30 um). The specification's size section gives the plan and each
saving, `runs/a01-area-budget.rst` where release 1.1's area went, and `runs/r19-area-layout.rst` the layout runs. The RTL is
frozen at commit bd668c0. Release 1.2 is the design and flow of commit e641513, and the commits after it change only
documents and records. Its figures come from sign-off runs
from clean clones with the lock compared: s17 for the base revision (commit 95d87e1, whose design and flow are the same)
and s16 for the J-lead revision (commit e641513). Both ended with SIGNOFF PASS in both modes at the slow, typical and fast
corners, and every own check of the project passed on the same layouts.

Earlier releases build from their commits, each signed off against the limits of its own commit:

| Release | Commit | Build | Sign-off |
|---|---|---|---|
| 1.0 | 94a930d | `git checkout 94a930d`, then `make final REVISION=jlead` or `make signoff` (rebuilt in b02 to its sums) | s09, s11 |
| 1.1 | 1f2b4ce | `git checkout 1f2b4ce`, then the same (rebuilt in b03 and b04 to its sums) | s12, s14 |
| 1.2 | e641513 | this checkout | s17, s16 |

## Targets and results

Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with extracted parasitics and 5% OCV. Release 1.1's
figures come from s12 and s14.

| Target | Specification | Base 1.2, s17 | J-lead 1.2, s16 | Base 1.1, s12 | J-lead 1.1, s14 |
|---|---|---|---|---|---|
| Standard-cell area | at most 1,304,000 um2 | 1,299,593 um2 | 1,299,593 um2 | 1,449,440 um2 | 1,449,440 um2 |
| Core clock, setup | 117.5 MHz (8.51 ns) | +0.596 ns worst slack, func | +0.596 ns worst slack, func | +1.000 ns | +0.729 ns |
| Hold | 50 ps uncertainty | +0.058 ns (func and shift) | +0.059 ns (func and shift) | +0.073 ns | +0.073 ns |
| Scan shift | 25 MHz | setup +4.283 ns, hold +0.058 ns | setup +4.283 ns, hold +0.059 ns | setup +2.372 ns | setup +2.372 ns |
| Tracker loop reserve | 1.5 ns | 1.337 ns, reserve missed by 0.163 ns | 1.030 ns, reserve missed by 0.470 ns | 1.656 ns | 1.606 ns |
| Accumulator loop | one cycle | 1.175 ns | 1.175 ns | 1.586 ns | 1.586 ns |
| Record check loop | one cycle | 2.341 ns | 1.635 ns | 2.508 ns | 1.957 ns |
| Result latency | 2,800 cycles | 2,800 on every workload frame | 2,800, also with the filter on | 2,800 | 2,800 |
| Fit finish, worst case | at most 2,800 cycles | 2,510 | 2,510 | 2,510 | 2,510 |
| Throughput | 2 pixels a clock | 2.000 | 2.000 | 2.000 | 2.000 |
| Outline | aspect 1.7, 52% start utilization, no larger than 1.1 | 2,686.56 x 1,581.30 um (1.699), 51.96% | same outline (frozen) | 2,738.88 x 1,611.54 um | same |
| Static IR drop | 3% per rail | 0.055% (worst rail) | 0.055% (worst rail) | 0.046% / 0.061% | 0.046% / 0.061% |
| Routing, DRC, LVS | Metal1 to Metal5, clean | clean | clean | clean | clean |
| DRC extra rules | not in the release bar above 10,000 cells | main rules and parts 1, 2, 3, 5 clean; parts 0 and 4 (latch-up) not ended (x06) | main rules and parts 1, 2, 3, 5 clean; parts 0 and 4 (latch-up) not ended (x07) | every part clean, latch-up included (x03, x05) | every part clean, latch-up included (x04, x05) |
| Power | | 41.2 mW on the workload, typical corner | 41.3 mW | 44.7 mW | 44.8 mW |
| Cells | about 33,000 as placed (requirements), 66,000 limit | 55,157 synthesized, 68,678 placed (2,254 spares) | 55,518 synthesized, the same 68,678 placed | 59,352 and 76,890 | 59,536 and 76,890 |
| Change size | at most 300 instances added or moved | | base layers kept, 0 cells added, moved, removed or resized; 166 spares wired, 16 renamed | | 166 spares wired, 16 renamed |
| Coverage | 90% of lines and branches | 99.5% and 98.9% | 99.5% and 98.9% | 99.5% and 98.9% | 99.5% and 98.9% |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 |
| Scan shift, own check | every chain | 8 chains, 11,822 flops | 8 chains, 11,838 flops | 8 chains, 12,801 flops | 12,817 flops |
| Hand-off views against sign-off | within 5 ps | 0.9 ps at most | 0.7 ps at most | 1.6 ps | 0.8 ps |

Placed cells count the standard cells of the final layout without fill (the kit needs no tap cells), the clock tree, scan and
repair buffers and the spare cells included. The loop figures are in `doc/closure.rst`, and the sign-off runs in
`runs/s17-signoff.rst` and `runs/s12-signoff.rst`.

## Status

Closed, for both revisions: the specification and its reviews (the plan's, the J-lead change's, the spare plan's and the
area recovery's), the reference model, the RTL (frozen at commit bd668c0 for release 1.2, the J-lead change held as a patch
in `eco/`), the locked testbench (twelve runs a revision, all matching the model cycle for cycle), coverage and mutants, the
flow to a routed and filled GDS with scan and clock trees and spare cells, the J-lead change as a scripted change of the
metal layers on the base database, the hand-off views with their checks, the projection unit's own proof
(`make projection-proof`, which closes the product-sum points that the rtl check leaves to random cycles), CI (11 of 11 steps on clean clones of commit e641513 in 686 s and of d231561 in 672 s),
and `make signoff` of each revision from a clean clone. The base layout rebuilds to the sums recorded in
`runs/base-layout.sha256`.

Open:

- Tracker loop reserve: the specification keeps 1.5 ns in the tracker's bin loop, which the J-lead change was first planned
  to use. In release 1.2 the loop closes in one cycle with 1.337 ns in the base revision (1.030 ns in the J-lead
  revision), because the walk's row select reaches the read word's select through five repeaters. The J-lead filter sits
  in the check stage and does not use the reserve (`doc/closure.rst`).
- Size: the requirements estimate about 33,000 cells as placed. The specification's limit is 66,000 synthesized, and the
  base revision of release 1.2 synthesizes to 55,157 cells and is placed with 68,678, spares included, since the fit engine
  alone is about 31,000 synthesized. The row `size-requirement` in `signoff/pending` says so.
- The DRC deck's extra rules stay out of both sign-off configurations, as the command's release bar leaves them out above
  10,000 cells, and ran on their own (`runs/x01-extra-rules.rst`). Release 1.1 now passes every extra rule on both
  layouts, since the latch-up part (LU.c, LU.c1) and the J-lead layout's part 0 were run again in x05 and ended clean. On
  release 1.2 the main rules and parts 1, 2, 3 and 5 are clean on both layouts (x06, x07), but part 0 and the latch-up
  part, over three and five hours on one core, could not end before the release and were stopped, so they are unchecked
  on release 1.2.
- Density rules are not checked, since the block has no metal fill; the integration notes leave fill and density to the chip.
- Mutant survivors, each argued in `doc/verification.rst`: the six kinds of release 1.1 and one new one, a shared event tag
  of the accumulators without reset, which is read only with a valid flag that the reset clears. The new one was traced in
  the RTL and not simulated with the mutant switched on.
- The J-lead filter compares positions floored to 1/64 lead, so an edge up to 1/64 lead closer than a quarter pitch can be kept
  (review finding J-1, tested in `jlead`).
- Spare clocking: the clock leaves are built with six sinks, but only those near the tracker are checked to keep two places
  for later flops after repair; a later change far from the tracker may find a group without a leaf below the fanout limit
  (review finding S-2). Each leaf of the scan enable and reset trees keeps one place.
- The lock's die goal keeps only its upper bound, release 1.1's outline. Release 1.2's outline, 2,686.56 x 1,581.30 um
  (4,248,257 um2 of die), is given here to join the limits at the freeze.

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
- `make area-report` (with `REVISION=jlead` for the J-lead revision) divides the final layout's standard-cell area by unit
  and by kind, against the synthesized netlist.
- `make projection-proof` proves the projection unit's synthesized netlist equal to its RTL, register by register, and
  `make projection-proof-fails` shows it failing on a netlist with one gate changed.
- `bash tests/run_bench.sh` runs the testbench in Verilator, and `python3 tests/gen_cases.py` writes the cases from the model.

`build/` may be a link to a folder elsewhere. Documents are in `doc/`: the specification with its floorplan, clocking and
revisions (`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`), the integration notes
(`integration.rst`), the loop closure notes (`closure.rst`) and the verification notes (`verification.rst`). Runs are
recorded in `runs/`, and the figures of the recorded sign-off runs in `runs/signoff.csv`.
