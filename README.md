# Arenaria-LTL

Arenaria-LTL is the lead-tip locator and pitch fitter of a pick-and-place vision ASIC, in IHP SG13G2 at 135 MHz. It takes a
camera frame at two pixels a clock, forms Sobel gradients, projects them onto up to four lead-row profiles held in SRAM, finds
the lead tips with an edge tracker and fits offset, rotation and pitch of the lead comb in up to four outlier-rejecting
least-squares passes. The result packet leaves exactly 2,800 cycles after the frame's last pixel. The block is one flat level,
`ltl`, with nine SRAM macros and about 55,000 synthesized cells.

Two revisions are delivered. The base revision is the frozen RTL, and its layout carries 137 clusters of spare cells. The
J-lead revision adds an edge filter for J-lead packages, behind ring word 2 bit 24, as a change of the base layout's metal
layers alone: spares are wired into the filter, and every cell, fill included, keeps its place, so the J-lead chip can be
made from base wafers held before metal.

![Routed layout of the base revision, release 1.6](doc/layout.png)

The routed base layout of release 1.6 (sign-off run s33): line banks west and profile memories east in the two macro rows, the record memory in
the middle band, the logic following the data from west to east. The spare clusters stand on a 200 um grid and in a bank of
63 beside the tracker's lead index, where the check stage's registers are gathered. The J-lead layout has the same cells
and differs only in its metal and vias.

## Release 1.6

Release 1.6 repairs three faults that release 1.5 showed at its ports, in both revisions, and is laid out again from its
repaired RTL, with the J-lead change made again on the new base layout. Each fault is mended at its cause and has a case of
its own, which fails on release 1.5's RTL and passes on release 1.6's (`runs/f02-repairs.rst`):

| Case | Fault of release 1.5 | Mend |
|---|---|---|
| `tag_slot_release` | with two frames of one tag in both slots, one packet end freed both, and the next frame overwrote the newer frame's back-end template | every back-end event names its frame by the slot that the frame holds, and the ring frees only the named slot |
| `tag_frame_close` | the close of an earlier frame of the same tag, with or without a slot, ended a newer frame's tracking early | close events carry their frame's slot, and a frame without a slot sends none; a busy drop of an older frame now reaches it too |
| `status_crossing` | a status crossing that started within two cycles of a sent launch copied half a snapshot | a crossing starts only on a whole snapshot, within the interface's lag |

The locked cases `jlead` and `reset_core` now state the repaired rules of release 1.4 and pass at 8.51 ns, in the bench and
on both netlists of both revisions. Their listed misses, their pending rows and the design files without their runs are
gone, and the sign-off command judges coverage and mutants on the whole design file in `make signoff` and in CI.

Both revisions of release 1.6 are signed off: SIGNOFF PASS at every level, and every own step of `make signoff` PASS.
Release 1.6 is the design and flow of commit 891193c (RTL frozen at 52fa00d). Its figures come from sign-off runs s33 (base
revision, clean clone of 2a196ab, which differs from 891193c only in the J-lead sign-off configuration) and s35 (J-lead
revision, clean clone of 891193c), with the lock compared (`runs/s33-signoff.rst`). A first J-lead run from 2a196ab (s34)
failed only the frozen check, whose exception list still named release 1.5's spare flops, and commit 891193c lists those of
the new layout. s34 and s35 built the same layouts with the same figures. Later commits change documents and records alone.

Release 1.5 (commit d6c93d3) repaired five faults of release 1.4 (`runs/f01-repairs.rst`), and its J-lead change stage of
release 1.4, with the floored filter, stands in `eco/release_1.4/` outside the build and runs at commit fc5a08c.

Release 1.4 is the 135 MHz grade of release 1.3 (commit fc5a08c, RTL frozen at c24d50d): the core clock at 7.40 ns in both
revisions, with synthesis and repair at 7.40 ns, the intake's first stage restructured (proved equal to release 1.3 by
`make timing-proof`) and the check stage's registers gathered beside the lead index (`runs/t01-timing-budget.rst`,
`runs/q01-135mhz-layout.rst`). Every case of the bench runs at both grades: the cases of release 1.3 at 8.51 ns and their
twins written by the model at 7.40 ns (`doc/verification.rst`).

Each release builds from its commit and was signed off against the limits of its own commit:

| Release | Commit | Build | Sign-off |
|---|---|---|---|
| 1.0 | 94a930d | `git checkout 94a930d`, then `make final REVISION=jlead` or `make signoff` (rebuilt in b02 to its sums) | s09, s11 |
| 1.1 | 1f2b4ce | `git checkout 1f2b4ce`, then the same (rebuilt in b03 and b04 to its sums) | s12, s14 |
| 1.2 | e641513 | `git checkout e641513`, then the same (rebuilt in s16 and s17 to its sums) | s17, s16 |
| 1.3 | ecbd194 | `git checkout ecbd194`, then the same (rebuilt in s18 to s21 to its sums), 117.5 MHz | s20, s21 |
| 1.4 | fc5a08c | `git checkout fc5a08c`, then the same (rebuilt in s22 to s24 to its sums), 135 MHz | s24, s23 |
| 1.5 | d6c93d3 | `git checkout d6c93d3`, then the same (rebuilt in s29 and s30 to its sums), repairs of 1.4 | s29, s30 (OPEN) |
| 1.6 | 891193c | this checkout, 135 MHz, repairs of 1.5 | s33, s35 (PASS) |

## Targets and results

Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with extracted parasitics and 5% OCV, at 7.40 ns,
each release against the limits of its own commit.

| Target | Specification (1.6) | Base 1.6, s33 | J-lead 1.6, s35 | Base 1.5, s29 | J-lead 1.5, s30 |
|---|---|---|---|---|---|
| Core clock, setup | 135 MHz (7.40 ns) | +0.194 ns worst slack, func | +0.194 ns | +0.026 ns | +0.026 ns |
| Hold | 50 ps uncertainty | +0.046 ns (shift; func +0.061 ns) | +0.046 ns (shift; func +0.062 ns) | +0.033 ns (shift; func +0.069 ns) | +0.032 ns (shift) |
| Scan shift | 25 MHz | setup +4.182 ns, recovery +3.007 ns, hold +0.046 ns | setup +4.171 ns, recovery +3.007 ns | setup +4.854 ns, recovery +2.968 ns | setup +4.840 ns, recovery +2.955 ns |
| Power | at most 42.5 mW on the workload, typical corner | 39.26 mW | 39.56 mW | 40.01 mW | 40.31 mW |
| Standard-cell area | at most 1,330,000 um2 | 1,309,458 um2 | 1,309,458 um2 | 1,325,916 um2 | 1,325,916 um2 |
| Outline | release 1.3's, 4,205,000 to 4,249,000 um2 of die, 52% start utilization within half a point | 2,686.56 x 1,581.30 um (4,248,257 um2), 51.95% | same outline (frozen) | same outline, 52.09% | same |
| Tracker loop | 0.3 ns margin | +0.995 ns | +0.926 ns | +0.943 ns | +0.858 ns |
| Accumulator loop | 0.3 ns margin, at the memories' port B too | +0.926 ns | +0.926 ns | +0.857 ns | +0.857 ns |
| Record check loop | base: 1.8 ns reserve from the lead index; J-lead: 0.15 ns | +3.343 ns | +0.958 ns | +3.198 ns | +0.613 ns |
| Result latency | 2,800 cycles | 2,800 on every workload frame, at both periods | 2,800, also with the filter on | 2,800 | 2,800 |
| Fit finish, worst case | at most 2,800 cycles | 2,510 | 2,510 | 2,510 | 2,510 |
| Throughput | 2 pixels a clock | 2.000 | 2.000 | 2.000 | 2.000 |
| Static IR drop | 3% per rail | 0.072% (worst rail) | 0.072% (worst rail) | 0.071% | 0.071% |
| Routing, DRC, LVS | Metal1 to Metal5, clean | clean | clean | clean | clean |
| DRC extra rules | not in the release bar above 10,000 cells | every part but latch-up ended with empty reports (x19) | every part but part 0 and latch-up ended with empty reports (x20) | every part but latch-up ended with empty reports (x17) | every part but part 0 and latch-up (x18) |
| Cells | about 33,000 as placed (requirements), 66,000 limit | 55,142 synthesized, 69,741 placed (3,151 spares) | 55,708 synthesized, the same 69,741 placed | 55,746 and 71,413 | 56,166 and 71,413 |
| Change size | at most 300 instances added or moved (requirements); goals 42 added and 42 removed by name, none moved or resized | | base layers and clock tree kept, 42 added and 42 removed (the renamed flops), 0 moved, 0 resized; 467 spares wired | | 42, 42, 0, 0; 466 spares |
| Bench | every run passes | 12 of 12 runs, RTL and both netlists | 12 of 12, RTL and both netlists | 11 of 12 (locked case listed) | 11 of 12 (locked cases listed) |
| Coverage | 90% of lines and branches | 99.4% and 98.8% | 99.4% and 98.8% | 99.4% and 98.8% without the locked run | the same |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 | 28 of 30, 14 of 20 without the locked run | the same |
| Scan shift, own check | every chain | 8 chains, 11,830 flops | 8 chains, 11,872 flops | 11,863 flops | 11,905 flops |
| Hand-off views against sign-off | within 5 ps | 0.3 ps at most | 0.4 ps at most | 0.5 ps at most | 0.3 ps at most |

Placed cells count the standard cells of the final layout without fill (the kit needs no tap cells), the clock tree, scan and
repair buffers and the spare cells included. The loop figures are in `doc/closure.rst` and come from `make loops-check`, and
the sign-off runs are in `runs/s33-signoff.rst`, `runs/s29-signoff.rst` and `runs/s25-signoff.rst`.

## Status

Closed, for both revisions of release 1.6: the repairs of release 1.5's three faults, each with its case
(`runs/f02-repairs.rst`), and of release 1.4's five (`runs/f01-repairs.rst`), the specification with its timing budget and
its reviews, the reference model at both periods, the RTL (the J-lead change held as a patch in `eco/`), the locked
testbench (twelve runs a revision: the cases at 8.51 ns and their twins at 7.40 ns, every run matching the model cycle for
cycle, on the RTL and on both netlists), coverage and mutants on the whole design files, the flow to a routed and filled
GDS with scan and clock trees, clock gates and spare cells, the J-lead change as a scripted change of the metal layers on
the base database, the hand-off views at 7.40 ns with their checks, the projection unit's own proof (`make
projection-proof`), the gated units' proof against release 1.2 with the repairs written into its reference (`make
gating-proof`), the intake's proof against release 1.3 with the same repairs (`make timing-proof`), the loops' margins and
the record check's reserve (`make loops-check`), the power goal (39.26 and 39.56 mW against 42.5), the area goal
(1,309,458 um2 against 1,330,000), CI with coverage and mutants (15 of 15 steps on a clean clone of commit 72db45b in
1,069 s and on commit 5add098 in 1,120 s, each beside sign-off runs, and on commit 7d0963a alone in 1,017 s), and `make signoff` of each revision from a clean
clone, SIGNOFF PASS (s33 and s35). The base layout rebuilds to the sums recorded in `runs/base-layout.sha256` (in the clean
clones of s31 to s35).

Open:

- Size: the requirements estimate about 33,000 cells as placed. The specification's limit is 66,000 synthesized, and the
  base revision of release 1.6 synthesizes to 55,142 cells and is placed with 69,741, spares included, since the fit engine
  alone is about 31,000 synthesized. The row `size-requirement` in `tb/pending` says so.
- The DRC deck's extra rules stay out of both sign-off configurations, as the command's release bar leaves them out above
  10,000 cells, and run on their own (`runs/x01-extra-rules.rst`). Their latch-up part takes about five hours, so x19 (base)
  and x20 (J-lead) on release 1.6's layouts were stopped for this landing without a verdict (`runs/s33-signoff.rst`). Every
  part that ended left an empty report. The latch-up rules on both layouts, and part 0 on the J-lead layout, stay
  unchecked. Release 1.4's base layout is clean under every part, latch-up included
  (x16), and release 1.3's layouts under every part in both revisions.
- Density rules are not checked, since the block has no metal fill; the integration notes leave fill and density to the chip.
- Mutant survivors, each argued in `doc/verification.rst`: six of release 1.5's eight.
- The bench's runs took 47 to 54 s of simulation in sign-off runs s33 to s35, over the sign-off command's guide of 40 s; no
  check fails on it.
- The fit engine's and the projection's rewrites for 7.40 ns were not taken, and the fit divider's two-step loop keeps its
  depth. Setup keeps +0.194 ns at the slow corner, on the projection's product sum path, which the specification's timing
  budget names.
- The exact J-lead filter costs more in the record check loop than the base revision's reserve of 1.8 ns from the lead
  index and the J-lead margin of 0.15 ns together. The base layout keeps 3.343 ns there and the J-lead layout 0.958 ns,
  and `make loops-check` holds both layouts.
- Spare clocking: the clock leaves are built with six sinks, but only those near the tracker are checked to keep two places
  for later flops after repair; a later change far from the tracker may find a group without a leaf below the fanout limit
  (review finding S-2). Each leaf of the scan enable and reset trees keeps one place.
- No case places a capture inside a hold window, or after a ring reset and before the next launch, since the reference
  model refuses both. The interface's rules for them (the count from before the capture's own edge, the status copy sent
  again after a ring reset) were read from the RTL and are not simulated. Captures inside a status crossing's lag are
  simulated only where a case marks them exact (`status_crossing`).
- Found and not mended: frames 2 or 4 pixels wide, back to back, where the next frame's updates reach a row that the
  previous frame still fills. The RTL drops them as the specification's profile rule says, and the reference model keeps
  some of them (review finding F-4, older than release 1.6, with the same output on release 1.5). In Verilator with every
  register starting at 0 the ring's clock-gated registers never take their reset values, so a frame with no ring transfer
  before it can fail in simulation (silicon clears them on the reset level). Every case transfers a template first except
  `status_crossing` and `tag_frame_close`, whose frames pass with those registers at 0.

## Using it

The sign-off command `signoff` must be installed, with the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD and its flow scripts
(`$FLOW_HOME`), OpenSTA, Verilator, KLayout, SBY with Yices and Z3, ImageMagick and Python 3 with numpy and pytest. The synthesis, layout, simulation
and equivalence tools that the flow calls, their versions and the step each runs are listed in `tools/README.rst`.

- `bash .ci/run` is the test command. It runs the model tests, checks the generated cases against their generators, runs the
  lock, design, bench, coverage and mutants checks of the sign-off command on the base revision and the design, bench and
  coverage checks on the J-lead revision, plays the bench again in Verilator, builds the flow
  through placement with its constraint, supply and macro checks, checks the floorplan and scan targets, proves the placed
  netlist equal to the RTL, the gated units equal to release 1.2 and the intake equal to release 1.3, and runs the early
  sign-off. It ends with a line `N passed, M failed`.
- `make final` builds the base revision's routed database and GDS in `build/ltl/`, and `make final REVISION=jlead` the J-lead
  revision's in `build/jlead/`, by a change of the base database's metal layers. `make handoff` (with `REVISION=jlead` for the J-lead revision) writes
  the hand-off views into the build folder's `handoff/`.
- `make signoff` and `make signoff REVISION=jlead` rebuild everything from a clean build and run the sign-off command and the
  project's own checks: the base layout's sums, scan shift through every chain, four-state reset check, floorplan and
  clock-leaf checks, the loops' margins,
  hand-off timing against sign-off and the pin order against the integration notes. The summary at the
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
