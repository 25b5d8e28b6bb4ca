# Arenaria-LTL

Arenaria-LTL is the lead-tip locator and pitch fitter of a pick-and-place vision ASIC, in IHP SG13G2 at 117.5 MHz. It takes a
camera frame at two pixels a clock, forms Sobel gradients, projects them onto up to four lead-row profiles held in SRAM, finds
the lead tips with an edge tracker and fits offset, rotation and pitch of the lead comb in up to four outlier-rejecting
least-squares passes. The result packet leaves exactly 2,800 cycles after the frame's last pixel. The block is one flat level,
`ltl`, with nine SRAM macros and about 54,000 synthesized cells.

Two revisions are delivered. The base revision is the frozen RTL, and its layout carries 98 clusters of spare cells. The
J-lead revision adds an edge filter for J-lead packages, behind ring word 2 bit 24, as a change of the base layout's metal
layers alone: 196 spares are wired into the filter, and every cell, fill included, keeps its place, so the J-lead chip can be
made from base wafers held before metal.

![Routed layout of the base revision, release 1.3](doc/layout.png)

The routed base layout of release 1.3: line banks west and profile memories east in the two macro rows, the record memory in
the middle band, the logic following the data from west to east. The spare clusters stand on a 200 um grid and in a bank of
24 beside the tracker's check stage. The J-lead layout has the same cells and differs only in its metal and vias.

## Release 1.3

Release 1.3 dissipates 15.2% less power on the workload than release 1.2 in both revisions, 34.9 mW in the base revision and
35.0 mW in the J-lead revision, with the ports, the ring map, the packet and every cycle unchanged, on release 1.2's outline
and floorplan and within its area. Register groups that are clocked in every cycle but load rarely (the launch queue, the
status snapshot and the port registers of the result output, the accumulators' stages and sums, the records memory's read
data and most of the intake) are put behind clock gates. The specification's power section gives the plan, each saving and
why every cycle stays the same, `runs/p01-power-budget.rst` where release 1.2's power went, and
`runs/p02-power-layout.rst` the layout runs. The RTL is frozen at commit 35ba3ff. Release 1.3 is the design and flow of
commit ecbd194, and later commits change only documents, records and a script that compares two runs' power, CI and the area of the bank picture. Its figures come
from sign-off runs from clean clones of ecbd194 with the lock compared: s20 for the base revision and s21 for the J-lead
revision. Both ended with SIGNOFF PASS in both modes at the slow, typical and fast corners, and every own check of the
project passed on the same layouts. Power is judged on the workload run of the locked bench at the typical corner, with the
sign-off command's `[power]` settings (workload, window, corner and mode) as in release 1.2.

Each release builds from its commit and was signed off against the limits of its own commit:

| Release | Commit | Build | Sign-off |
|---|---|---|---|
| 1.0 | 94a930d | `git checkout 94a930d`, then `make final REVISION=jlead` or `make signoff` (rebuilt in b02 to its sums) | s09, s11 |
| 1.1 | 1f2b4ce | `git checkout 1f2b4ce`, then the same (rebuilt in b03 and b04 to its sums) | s12, s14 |
| 1.2 | e641513 | `git checkout e641513`, then the same (rebuilt in s16 and s17 to its sums) | s17, s16 |
| 1.3 | ecbd194 | this checkout | s20, s21 |

## Targets and results

Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with extracted parasitics and 5% OCV. Release 1.2's
figures come from s17 and s16.

| Target | Specification | Base 1.3, s20 | J-lead 1.3, s21 | Base 1.2, s17 | J-lead 1.2, s16 |
|---|---|---|---|---|---|
| Power | at most 37.0 mW on the workload, typical corner | 34.91 mW | 34.98 mW | 41.18 mW | 41.25 mW |
| Standard-cell area | at most 1,304,000 um2 | 1,295,844 um2 | 1,295,844 um2 | 1,299,593 um2 | 1,299,593 um2 |
| Outline | 4,205,000 to 4,249,000 um2 of die, aspect 1.7, 52% start utilization | 2,686.56 x 1,581.30 um (4,248,257 um2), 51.82% | same outline (frozen) | same outline, 51.96% | same |
| Core clock, setup | 117.5 MHz (8.51 ns) | +0.611 ns worst slack, func | +0.081 ns | +0.596 ns | +0.596 ns |
| Hold | 50 ps uncertainty | +0.043 ns (func and shift) | +0.044 ns | +0.058 ns | +0.059 ns |
| Scan shift | 25 MHz | setup +3.907 ns, hold +0.043 ns | setup +3.907 ns, hold +0.044 ns | setup +4.283 ns | setup +4.283 ns |
| Tracker loop reserve | 1.5 ns | 1.585 ns | 1.585 ns | 1.337 ns, missed | 1.030 ns, missed |
| Accumulator loop | one cycle | 1.752 ns | 1.752 ns | 1.175 ns | 1.175 ns |
| Record check loop | one cycle | 2.882 ns | 0.830 ns | 2.341 ns | 1.635 ns |
| Result latency | 2,800 cycles | 2,800 on every workload frame | 2,800, also with the filter on | 2,800 | 2,800 |
| Fit finish, worst case | at most 2,800 cycles | 2,510 | 2,510 | 2,510 | 2,510 |
| Throughput | 2 pixels a clock | 2.000 | 2.000 | 2.000 | 2.000 |
| Static IR drop | 3% per rail | 0.062% (worst rail) | 0.062% (worst rail) | 0.055% | 0.055% |
| Routing, DRC, LVS | Metal1 to Metal5, clean | clean | clean | clean | clean |
| DRC extra rules | not in the release bar above 10,000 cells | started (x10), not ended, see below | started (x11), not ended, see below | every part clean, latch-up included (x06, x08) | parts 0 and 4 without a verdict (x07, x09), see below |
| Cells | about 33,000 as placed (requirements), 66,000 limit | 54,220 synthesized, 67,555 placed (2,254 spares) | 54,510 synthesized, the same 67,555 placed | 55,157 and 68,678 | 55,518 and 68,678 |
| Change size | at most 16 cells added or removed by name, none moved or resized | | base layers kept, 16 added and 16 removed (the renamed flops), 0 moved, 0 resized; 196 spares wired | | 16, 16, 0, 0; 166 spares |
| Coverage | 90% of lines and branches | 99.4% and 98.8% | 99.4% and 98.8% | 99.5% and 98.9% | 99.5% and 98.9% |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 14 of 20 | 28 of 30, 14 of 20 | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 |
| Scan shift, own check | every chain | 8 chains, 11,848 flops | 8 chains, 11,864 flops | 11,822 flops | 11,838 flops |
| Hand-off views against sign-off | within 5 ps | 1.0 ps at most | 1.0 ps at most | 0.9 ps at most | 0.7 ps at most |

Placed cells count the standard cells of the final layout without fill (the kit needs no tap cells), the clock tree, scan and
repair buffers and the spare cells included. The loop figures are in `doc/closure.rst`, and the sign-off runs in
`runs/s18-signoff.rst` and `runs/s17-signoff.rst`.

## Status

Closed, for both revisions: the specification and its reviews (the plan's, the J-lead change's, the spare plan's, the area
recovery's and the power recovery's), the reference model, the RTL (frozen at commit 35ba3ff for release 1.3, the J-lead
change held as a patch in `eco/`), the locked testbench (twelve runs a revision, all matching the model cycle for cycle,
three fit cases among them that catch the changes of the fit engine that the earlier cases let pass), coverage and mutants,
the flow to a routed and filled GDS with scan and clock trees, clock gates and spare cells, the J-lead change as a scripted
change of the metal layers on the base database, the hand-off views with their checks, the projection unit's own proof
(`make projection-proof`), the gated units' proof against release 1.2 (`make gating-proof`, bounded from reset and by
induction), the power goal (34.91 and 34.98 mW against 37.0), the tracker loop's reserve (1.585 ns against 1.5), CI (13 of 13 steps
on a clean clone of commit 5dcd763 in 877 s) and `make signoff` of each revision from a clean clone. The base layout rebuilds to the sums recorded in
`runs/base-layout.sha256` (in the working build and in the clean clones of s18 to s21).

Open:

- Size: the requirements estimate about 33,000 cells as placed. The specification's limit is 66,000 synthesized, and the
  base revision of release 1.3 synthesizes to 54,220 cells and is placed with 67,555, spares included, since the fit engine
  alone is about 31,000 synthesized. The row `size-requirement` in `signoff/pending` says so.
- The DRC deck's extra rules stay out of both sign-off configurations, as the command's release bar leaves them out above
  10,000 cells, and run on their own (`runs/x01-extra-rules.rst`). Release 1.2's base layout is now clean under every
  extra rule, latch-up included (x08). On its J-lead layout (x09) every part's log reports no error, but the sign-off
  command that judges them was killed for memory beside the sign-off runs, so part 0 and the latch-up part stay unchecked
  there. On release 1.3 both layouts' runs (x10, x11) were started once the sign-off runs had left
  memory for them, about an hour and a half before the release, and had not ended when it was made, so the extra rules are
  unchecked on release 1.3.
- Density rules are not checked, since the block has no metal fill; the integration notes leave fill and density to the chip.
- Mutant survivors, each argued in `doc/verification.rst`: the six kinds of release 1.1, the accumulators' shared event tag
  without reset (now simulated in both forms, and no run detects it), and one new one of release 1.3, the close line's
  enable term inverted, which keeps the line clocked in every cycle and so changes power alone; the control bar of 14 of 20
  is met exactly.
- The J-lead revision closes setup with +0.081 ns: its worst path runs from the lead index through the patch and the base
  layout's repair buffer on the check stage's valid to the walk's dropped-run count, since the valid register stands 750 um
  from the lead index in this placement (`doc/closure.rst`).
- The J-lead filter compares positions floored to 1/64 lead, so an edge up to 1/64 lead closer than a quarter pitch can be kept
  (review finding J-1, tested in `jlead`).
- Spare clocking: the clock leaves are built with six sinks, but only those near the tracker are checked to keep two places
  for later flops after repair; a later change far from the tracker may find a group without a leaf below the fanout limit
  (review finding S-2). Each leaf of the scan enable and reset trees keeps one place.

## Using it

The sign-off command `signoff` must be installed, with the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD and its flow scripts
(`$FLOW_HOME`), OpenSTA, Verilator, KLayout, SBY with Yices and Z3, ImageMagick and Python 3 with numpy and pytest. The synthesis, layout, simulation
and equivalence tools that the flow calls, their versions and the step each runs are listed in `tools/README.rst`.

- `bash .ci/run` is the test command. It runs the model tests, checks the generated cases against their generators, runs the
  bench and the mutants under the sign-off command and again in Verilator, builds the flow through placement with its
  constraint, supply and macro checks, checks the floorplan and scan targets, proves the placed netlist equal to the RTL and the gated units equal to release 1.2, runs
  the early sign-off and plays the J-lead revision's bench. It ends with a line `N passed, M failed`.
- `make final` builds the base revision's routed database and GDS in `build/ltl/`, and `make final REVISION=jlead` the J-lead
  revision's in `build/jlead/`, by a change of the base database's metal layers. `make handoff` (with `REVISION=jlead` for the J-lead revision) writes
  the hand-off views into the build folder's `handoff/`.
- `make signoff` and `make signoff REVISION=jlead` rebuild everything from a clean build and run the sign-off command and the
  project's own checks: the base layout's sums, scan shift through every chain, four-state reset check, floorplan and
  clock-leaf checks, hand-off timing against sign-off and the pin order against the integration notes. The summary at the
  end lists each step with PASS or FAIL, and the sign-off step with the command's verdict, so that a run that ends with
  SIGNOFF OPEN reads OPEN there.
- `make doc/layout.png doc/jlead_bank.png` draws the pictures of the README and the specification from the routed layouts.
- `make area-report` (with `REVISION=jlead` for the J-lead revision) divides the final layout's standard-cell area by unit
  and by kind, against the synthesized netlist.
- `make power-report` (with `REPORT_SIGNOFF=` a sign-off run's build folder) divides the run's power by kind, unit, register
  group and clock gate, with each gate's open share on the workload, and `make clock-report` gives the clock trees'
  insertion delay and skew at each corner; `flow/power_compare.py` puts two runs side by side.
- `make projection-proof` proves the projection unit's synthesized netlist equal to its RTL, register by register, and
  `make projection-proof-fails` shows it failing on a netlist with one gate changed.
- `make gating-proof` proves each unit that release 1.3 gates equal at its ports to release 1.2's, and `make
  gating-proof-fails` shows each check failing on a copy with one enable term taken out.
- `bash tests/run_bench.sh` runs the testbench in Verilator on the runs of both revisions' design files (one with
  `DESIGN_JSON=`), and `python3 tests/gen_cases.py` and `python3 tests/gen_extra_cases.py` write the cases from the model,
  at 7.40 ns as `<case>_740` and with `--period 8.51` under the plain names of the 8.51 ns cases.

`build/` may be a link to a folder elsewhere. Documents are in `doc/`: the specification with its floorplan, clocking and
revisions (`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`), the integration notes
(`integration.rst`), the loop closure notes (`closure.rst`) and the verification notes (`verification.rst`). Runs are
recorded in `runs/`, and the figures of the recorded sign-off runs in `runs/signoff.csv`.
