# Arenaria-LTL

Arenaria-LTL is the lead-tip locator and pitch fitter of a pick-and-place vision ASIC, in IHP SG13G2 at 117.5 MHz. It takes a
camera frame at two pixels a clock, forms Sobel gradients, projects them onto up to four lead-row profiles held in SRAM, finds
the lead tips with an edge tracker and fits offset, rotation and pitch of the lead comb in up to four outlier-rejecting
least-squares passes. The result packet leaves exactly 2,800 cycles after the frame's last pixel. The block is one flat level,
`ltl`, with nine SRAM macros and about 59,000 synthesized cells.

Two revisions are delivered. The base revision is the frozen RTL. The J-lead revision adds an edge filter for J-lead packages,
behind ring word 2 bit 24, as a functional change of the base revision's routed database: 125 cells added, none moved, with
floorplan, pins, macros and clock tree unchanged.

![Routed layout of the base revision, run r15](doc/layout.png)

The routed base layout (r15): line banks west and profile memories east in the two macro rows, the record memory in the middle
band, the logic following the data from west to east. The J-lead layout (e03) differs from it only by its 125 cells near the
tracker.

## Release 1.0

Release 1.0 is the design and flow of commit 94a930d, the last commit that changes an input of either layout or of a check.
Its figures come from two release sign-off runs from clean clones, s09 for the base revision (commit dc8bec5, whose design and
flow are the same) and s11 for the J-lead revision (commit 94a930d), each with the lock compared. Both ended with
SIGNOFF PASS in both modes at the slow, typical and fast corners, and every own check of the project passed on the same
layouts. The commits after those runs change documents and records only.

## Targets and results

Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with extracted parasitics and 5% OCV.

| Target | Specification | Base `ltl`, s09 (commit dc8bec5) | J-lead, s11 (commit 94a930d) |
|---|---|---|---|
| Core clock, setup | 117.5 MHz (8.51 ns) | +0.766 ns worst slack, func | +0.766 ns worst slack, func |
| Hold | 50 ps uncertainty | +0.066 ns (func and shift) | +0.066 ns (func and shift) |
| Scan shift | 25 MHz | setup +2.634 ns, hold +0.066 ns | setup +2.634 ns, hold +0.066 ns |
| Tracker loop reserve | 1.5 ns | 1.654 ns | 1.572 ns |
| Record check loop | one cycle | 2.509 ns | 1.255 ns |
| Result latency | 2,800 cycles | 2,800 on every workload frame | 2,800, also with the filter on |
| Fit finish, worst case | at most 2,800 cycles | 2,510 | 2,510 |
| Throughput | 2 pixels a clock | 2.000 | 2.000 |
| Outline | aspect 1.7, 52% start utilization, die area goal | 2,738.88 x 1,611.54 um (1.700), 52.05%, goal met | same outline (frozen) |
| Static IR drop | 3% per rail | 0.051% (VDD), 0.050% (VSS) | 0.051% (VDD), 0.050% (VSS) |
| Routing, DRC, LVS | Metal1 to Metal5, clean | clean | clean |
| DRC extra rules | not in the release bar above 10,000 cells | clean, every part (x01) | every part clean but latch-up, which had not ended at the landing (x02) |
| Power | | 44.7 mW on the workload, typical corner | 44.7 mW on the workload, typical corner |
| Cells | about 33,000 as placed (requirements), 66,000 limit | 59,352 synthesized, 73,976 placed | 59,536 synthesized, 74,101 placed |
| Change size | at most 300 instances added or moved | | 125 added, 0 moved |
| Coverage | 90% of lines and branches | 99.5% and 98.9% | 99.5% and 98.9% |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 |
| Scan shift, own check | every chain | 8 chains, 12,801 flops | 8 chains, 12,817 flops |
| Hand-off views against sign-off | within 5 ps | 1.6 ps at most | 1.6 ps at most |

Placed cells count the standard cells of the final layout without fill (the kit needs no tap cells), the clock tree, scan and
repair buffers included. The loop figures are in `doc/closure.rst`.

## Status

Closed, for both revisions: the specification and its reviews (the plan's and the J-lead change's), the reference model, the
RTL (frozen at commit f1d078e, with two later fixes, each for a failing bench run, and the J-lead change held as a patch in
`eco/`), the testbench (twelve runs a revision, all matching the model cycle for cycle), coverage and mutants, the flow to a
routed and filled GDS with scan and clock trees, the J-lead change as a scripted stage on the base database, the hand-off views
with their checks, CI (11 of 11 steps on a clean clone of commit 6a0ff8d in 636 s), and `make signoff` of each revision from a
clean clone. The base layout rebuilds to the sums recorded in `runs/base-layout.sha256` (`runs/b01-base-layout.rst`).

Open:

- Size: the requirements estimate about 33,000 cells as placed. The specification plans about 59,000 synthesized at two fit
  lanes, the fewest that the requirements accept, since the fit engine alone is about 31,000, and the base revision is placed
  with 73,976. The row `size-requirement` in `signoff/pending` says so; the specification's limit of 66,000 is met.
- The DRC deck's extra rules stay out of both sign-off configurations, as the command's release bar leaves them out above
  10,000 cells. Run on their own, they are clean on the base layout (x01). On the J-lead layout (x02) every part that ended
  was clean, but the latch-up part had not ended when this release landed (`runs/x01-extra-rules.rst`), so the latch-up rules
  are unchecked there.
- Density rules are not checked, since the block has no metal fill; the integration notes leave fill and density to the chip.
- Mutant survivors, each argued in `doc/verification.rst`: the same six in both revisions, none of which can change a port in
  functional operation (two of them extra reads of an unused line bank, which the bench may not watch at the macro's pins).
- The J-lead filter compares positions floored to 1/64 lead, so an edge up to 1/64 lead closer than a quarter pitch can be kept
  (review finding J-1, tested in `jlead`).

## Using it

The sign-off command `signoff` must be installed, with the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD and its flow scripts
(`$FLOW_HOME`), OpenSTA, Verilator, KLayout, ImageMagick and Python 3 with numpy and pytest. The synthesis, layout, simulation
and equivalence tools that the flow calls, their versions and the step each runs are listed in `tools/README.rst`.

- `bash .ci/run` is the test command. It runs the model tests, checks the generated cases against their generator, runs the
  bench and the mutants under the sign-off command and again in Verilator, builds the flow through placement with its
  constraint, supply and macro checks, checks the floorplan and scan targets, proves the placed netlist equal to the RTL, runs
  the early sign-off and plays the J-lead revision's bench. It ends with a line `N passed, M failed`.
- `make final` builds the base revision's routed database and GDS in `build/ltl/`, and `make final REVISION=jlead` the J-lead
  revision's in `build/jlead/`, from the base database. `make handoff` (with `REVISION=jlead` for the J-lead revision) writes
  the hand-off views into the build folder's `handoff/`.
- `make signoff` and `make signoff REVISION=jlead` rebuild everything from a clean build and run the sign-off command and the
  project's own checks: the base layout's sums, scan shift through every chain, four-state reset check, floorplan and
  clock-leaf checks, hand-off timing against sign-off and the pin order against the integration notes.
- `bash tests/run_bench.sh` runs the testbench in Verilator, and `python3 tests/gen_cases.py` writes the cases from the model.

`build/` may be a link to a folder elsewhere. Documents are in `doc/`: the specification with its floorplan, clocking and
revisions (`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`), the integration notes
(`integration.rst`), the loop closure notes (`closure.rst`) and the verification notes (`verification.rst`). Runs are
recorded in `runs/`, and the figures of the recorded sign-off runs in `runs/signoff.csv`.
