# Arenaria-LTL

Arenaria-LTL is the lead-tip locator and pitch fitter of a pick-and-place vision ASIC, in IHP SG13G2 at 135 MHz. It takes a
camera frame at two pixels a clock, forms Sobel gradients, projects them onto up to four lead-row profiles held in SRAM, finds
the lead tips with an edge tracker and fits offset, rotation and pitch of the lead comb in up to four outlier-rejecting
least-squares passes. The result packet leaves exactly 2,800 cycles after the frame's last pixel. The block is one flat level,
`ltl`, with nine SRAM macros and about 56,000 synthesized cells.

Two revisions are delivered. The base revision is the frozen RTL, and its layout carries 98 clusters of spare cells. The
J-lead revision adds an edge filter for J-lead packages, behind ring word 2 bit 24, as a change of the base layout's metal
layers alone: spares are wired into the filter, and every cell, fill included, keeps its place, so the J-lead chip can be
made from base wafers held before metal.

![Routed layout of the base revision, release 1.4](doc/layout.png)

The routed base layout of release 1.4: line banks west and profile memories east in the two macro rows, the record memory in
the middle band, the logic following the data from west to east. The spare clusters stand on a 200 um grid and in a bank of
24 beside the tracker's lead index, where the check stage's registers are gathered. The J-lead layout has the same cells
and differs only in its metal and vias.

## Release 1.4

Release 1.4 is the 135 MHz grade: the core clock runs at 7.40 ns in both revisions, 1.11 ns less than release 1.3, with the
ports, the ring map, the packet and every cycle unchanged, on release 1.3's outline, floorplan and pin sides. Release 1.3
stays the 117.5 MHz grade. Timed at 7.40 ns, release 1.3's layouts missed setup on 190 endpoints by up to 0.499 ns, and the
J-lead change by 1.03 ns (`runs/t01-timing-budget.rst`). The specification's timing budget gives the plan and each size and
margin at 7.40 ns, and the design review's rows T-1 to T-10 its review. Synthesis and repair at 7.40 ns, the intake's first
stage restructured so that the pixel stream's inputs only select among prepared next states (proved equal at its ports to
release 1.3 by `make timing-proof`), and the check stage's registers gathered beside the lead index before the spare bank
is placed close the base revision with +0.280 ns, and the J-lead change keeps its record check loop inside the reserve that
the base layout holds for it (`runs/q01-135mhz-layout.rst`). The RTL is frozen at commit c24d50d. Release 1.4 is the design
and flow of commit fc5a08c, and later commits change only documents, records, the area of the bank picture and the
intake proof's target, which moves to the equivalence checker. Its figures
come from sign-off runs from clean clones with the lock compared: s24 for the base revision (commit 23ad192, documents
ahead of fc5a08c) and s23 for the J-lead revision (commit fc5a08c). Power is judged as in release 1.3 at the typical corner, on
the workload's run at 7.40 ns: the sign-off command's `[power]` settings keep their window, corner and mode, and name the
run `test=workload_740`, the workload's twin, since the 8.51 ns workload case no longer runs at the core period.

Every case of the bench runs at both grades: the cases of release 1.3 at 8.51 ns, where their expected output holds, and
their twins written by the model at 7.40 ns (`doc/verification.rst`).

Each release builds from its commit and was signed off against the limits of its own commit:

| Release | Commit | Build | Sign-off |
|---|---|---|---|
| 1.0 | 94a930d | `git checkout 94a930d`, then `make final REVISION=jlead` or `make signoff` (rebuilt in b02 to its sums) | s09, s11 |
| 1.1 | 1f2b4ce | `git checkout 1f2b4ce`, then the same (rebuilt in b03 and b04 to its sums) | s12, s14 |
| 1.2 | e641513 | `git checkout e641513`, then the same (rebuilt in s16 and s17 to its sums) | s17, s16 |
| 1.3 | ecbd194 | `git checkout ecbd194`, then the same (rebuilt in s18 to s21 to its sums), 117.5 MHz | s20, s21 |
| 1.4 | fc5a08c | this checkout, 135 MHz | s24, s23 |

## Targets and results

Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with extracted parasitics and 5% OCV. Release 1.4
is timed at 7.40 ns and release 1.3 at 8.51 ns, each against the limits of its own commit. Release 1.4's base figures are
those of s22 and s24, which rebuilt the same layout.

| Target | Specification (1.4) | Base 1.4, s24 | J-lead 1.4, s23 | Base 1.3, s20 | J-lead 1.3, s21 |
|---|---|---|---|---|---|
| Core clock, setup | 135 MHz (7.40 ns); 1.3: 117.5 MHz (8.51 ns) | +0.280 ns worst slack, func | +0.150 ns | +0.611 ns | +0.081 ns |
| Hold | 50 ps uncertainty | +0.055 ns (func and shift) | +0.055 ns | +0.043 ns | +0.044 ns |
| Scan shift | 25 MHz | setup +4.348 ns, hold +0.055 ns | setup +4.339 ns | setup +3.907 ns | setup +3.907 ns |
| Power | at most 42.5 mW on the workload, typical corner (1.3: 37.0 mW) | 40.40 mW | 40.49 mW | 34.91 mW | 34.98 mW |
| Standard-cell area | at most 1,330,000 um2 (1.3: 1,304,000 um2) | 1,309,474 um2 | 1,309,474 um2 | 1,295,844 um2 | 1,295,844 um2 |
| Outline | release 1.3's, 4,205,000 to 4,249,000 um2 of die, 52% start utilization within half a point | 2,686.56 x 1,581.30 um (4,248,257 um2), 52.07% | same outline (frozen) | same outline, 51.82% | same |
| Tracker loop | 0.3 ns margin at 7.40 ns (1.3: 1.5 ns reserve) | +1.057 ns | +0.850 ns | +1.585 ns | +1.585 ns |
| Accumulator loop | 0.3 ns margin, at the memories' port B too | +0.888 ns | +0.888 ns | +1.752 ns | +1.752 ns |
| Record check loop | base: 1.8 ns reserve from the lead index; J-lead: 0.15 ns | +3.034 ns | +1.005 ns | +2.882 ns | +0.830 ns |
| Result latency | 2,800 cycles | 2,800 on every workload frame, at both periods | 2,800, also with the filter on | 2,800 | 2,800 |
| Fit finish, worst case | at most 2,800 cycles | 2,510 | 2,510 | 2,510 | 2,510 |
| Throughput | 2 pixels a clock | 2.000 | 2.000 | 2.000 | 2.000 |
| Static IR drop | 3% per rail | 0.073% (worst rail) | 0.073% (worst rail) | 0.062% | 0.062% |
| Routing, DRC, LVS | Metal1 to Metal5, clean | clean | clean | clean | clean |
| DRC extra rules | not in the release bar above 10,000 cells | started after the sign-off runs (x14), not ended, see below | started after the sign-off runs (x15), not ended, see below | every part clean, latch-up included (x12) | every part clean, latch-up included (x13) |
| Cells | about 33,000 as placed (requirements), 66,000 limit | 55,777 synthesized, 69,706 placed (2,254 spares) | 56,053 synthesized, the same 69,706 placed | 54,220 and 67,555 | 54,510 and 67,555 |
| Change size | at most 16 cells added or removed by name, none moved or resized | | base layers and clock tree kept, 16 added and 16 removed (the renamed flops), 0 moved, 0 resized; 180 spares wired | | 16, 16, 0, 0; 196 spares |
| Coverage | 90% of lines and branches | 99.4% and 98.8% | 99.4% and 98.8% | 99.4% and 98.8% | 99.4% and 98.8% |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 14 of 20 | 28 of 30, 14 of 20 | 28 of 30, 14 of 20 | 28 of 30, 14 of 20 |
| Scan shift, own check | every chain | 8 chains, 11,848 flops | 8 chains, 11,864 flops | 11,848 flops | 11,864 flops |
| Hand-off views against sign-off | within 5 ps | 1.5 ps at most | 2.4 ps at most | 1.0 ps at most | 1.0 ps at most |

Placed cells count the standard cells of the final layout without fill (the kit needs no tap cells), the clock tree, scan and
repair buffers and the spare cells included. The loop figures are in `doc/closure.rst` and come from `make loops-check`, and
the sign-off runs are in `runs/s22-signoff.rst` and `runs/s18-signoff.rst`.

## Status

Closed, for both revisions of release 1.4: the specification with its timing budget and its reviews (the plan's, the J-lead
change's, the spare plan's, the area recovery's, the power recovery's and the 135 MHz plan's), the reference model at both
periods, the RTL (frozen at commit c24d50d, the J-lead change held as a patch in `eco/`), the locked testbench (twelve
runs a revision: every case at 8.51 ns and its twin at 7.40 ns, all matching the model cycle for cycle, a case of the core
reset at its new minimum inside a status crossing among them), coverage and mutants, the flow to a routed and filled GDS
with scan and clock trees, clock gates and spare cells, the J-lead change as a scripted change of the metal layers on the
base database, the hand-off views at 7.40 ns with their checks, the projection unit's own proof (`make projection-proof`),
the gated units' proof against release 1.2 (`make gating-proof`), the intake's proof against release 1.3 (`make
timing-proof`), the loops' margins and the record check's reserve (`make loops-check`), the power goal (40.40 and
40.49 mW against 42.5), the area goal, CI (15 of 15 steps on a clean clone of commit 4502809 in 1,615 s; later commits
are documents and records), and `make signoff` of each revision from a clean clone (s24 and s23, every step PASS). The base layout rebuilds
to the sums recorded in `runs/base-layout.sha256` (in the working build and in the clean clones of s22, s23 and s24).

Open:

- Size: the requirements estimate about 33,000 cells as placed. The specification's limit is 66,000 synthesized, and the
  base revision of release 1.4 synthesizes to 55,777 cells and is placed with 69,706, spares included, since the fit engine
  alone is about 31,000 synthesized. The row `size-requirement` in `signoff/pending` says so.
- The DRC deck's extra rules stay out of both sign-off configurations, as the command's release bar leaves them out above
  10,000 cells, and run on their own (`runs/x01-extra-rules.rst`). Release 1.3's layouts are clean under every part, latch-up
  included, in both revisions (x12, x13). On release 1.4's layouts
  (x14, x15) the runs could start only after the sign-off runs, since an extra-rule run takes up to 15.7 GB and a sign-off
  run 15.6 GB, and their latch-up part takes five hours, so the extra rules are unchecked on release 1.4. Release 1.2's
  J-lead layout stays unchecked in part 0 and the latch-up part (x09).
- Density rules are not checked, since the block has no metal fill; the integration notes leave fill and density to the chip.
- Mutant survivors, each argued in `doc/verification.rst`: the six kinds of release 1.1, the accumulators' shared event tag
  without reset, and the close line's enable term inverted of release 1.3, which changes power alone; the control bar of
  14 of 20 is met exactly.
- The bench's runs take 47 to 53 s of simulation on a loaded machine, over the sign-off command's guide of 40 s, since
  every case now runs at both periods; gate-level simulation and mutants take longer with it, and no check fails on it.
- The fit engine's and the projection's rewrites for 7.40 ns were not taken (the specification's Timing budget says why),
  and the fit divider's two-step loop keeps its depth (+0.329 ns).
- Spare clocking: the clock leaves are built with six sinks, but only those near the tracker are checked to keep two places
  for later flops after repair; a later change far from the tracker may find a group without a leaf below the fanout limit
  (review finding S-2). Each leaf of the scan enable and reset trees keeps one place.

## Using it

The sign-off command `signoff` must be installed, with the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD and its flow scripts
(`$FLOW_HOME`), OpenSTA, Verilator, KLayout, SBY with Yices and Z3, ImageMagick and Python 3 with numpy and pytest. The synthesis, layout, simulation
and equivalence tools that the flow calls, their versions and the step each runs are listed in `tools/README.rst`.

- `bash .ci/run` is the test command. It runs the model tests, checks the generated cases against their generators, runs the
  bench and the mutants under the sign-off command and again in Verilator, builds the flow through placement with its
  constraint, supply and macro checks, checks the floorplan and scan targets, proves the placed netlist equal to the RTL, the
  gated units equal to release 1.2 and the intake equal to release 1.3, runs the early sign-off and plays the J-lead
  revision's bench. It ends with a line `N passed, M failed`.
- `make final` builds the base revision's routed database and GDS in `build/ltl/`, and `make final REVISION=jlead` the J-lead
  revision's in `build/jlead/`, by a change of the base database's metal layers. `make handoff` (with `REVISION=jlead` for the J-lead revision) writes
  the hand-off views into the build folder's `handoff/`.
- `make signoff` and `make signoff REVISION=jlead` rebuild everything from a clean build and run the sign-off command and the
  project's own checks: the base layout's sums, scan shift through every chain, four-state reset check, floorplan and
  clock-leaf checks, the loops' margins, hand-off timing against sign-off and the pin order against the integration notes. The summary at the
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
  gating-proof-fails` shows each check failing on a copy with one enable term taken out. `make timing-proof` proves the
  intake of release 1.4 equal at its ports to release 1.3's.
- `make loops-check` (with `REPORT_SIGNOFF=` a sign-off run's build folder) times the one-cycle loops on its layout and
  fails one under its margin, or a base layout whose record check keeps less than the J-lead change's reserve.
- `flow/timing_budget.py` counts a sign-off run's setup endpoints by unit and path kind, and `flow/report_paths.tcl` with
  `flow/path_summary.py` gives each register group's worst path by levels, wire, fanout and clock arrivals.
- `bash tests/run_bench.sh` runs the testbench in Verilator on the runs of both revisions' design files (one with
  `DESIGN_JSON=`), and `python3 tests/gen_cases.py` and `python3 tests/gen_extra_cases.py` write the cases from the model,
  at 7.40 ns as `<case>_740` and with `--period 8.51` under the plain names of the 8.51 ns cases.

`build/` may be a link to a folder elsewhere. Documents are in `doc/`: the specification with its floorplan, clocking and
revisions (`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`), the integration notes
(`integration.rst`), the loop closure notes (`closure.rst`) and the verification notes (`verification.rst`). Runs are
recorded in `runs/`, and the figures of the recorded sign-off runs in `runs/signoff.csv`.
