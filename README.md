# Arenaria-LTL

Arenaria-LTL is the lead-tip locator and pitch fitter of a pick-and-place vision ASIC, in IHP SG13G2 at 117.5 MHz. It takes a
camera frame at two pixels a clock, forms Sobel gradients, projects them onto up to four lead-row profiles held in SRAM, finds
the lead tips with an edge tracker and fits offset, rotation and pitch of the lead comb in up to four outlier-rejecting
least-squares passes. The result packet leaves exactly 2,800 cycles after the frame's last pixel. The block is one flat level,
`ltl`, with nine SRAM macros and about 59,000 cells.

![Routed layout, run r10](doc/layout.png)

The routed block of run r10: line banks west and profile memories east in the two macro rows, the record memory in the middle
band, the logic following the data from west to east.

## Targets and results

Figures come from sign-off runs s02 and s03 on the layout of run r10 (commits a64ec17 and a393c89), with extracted parasitics
and 5% OCV. A clean-clone `make signoff` (run r11) rebuilt the same layout to the picosecond.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 117.5 MHz (8.51 ns), slow corner | +0.788 ns worst slack, func | s02 |
| Hold | slow and fast corners, 50 ps uncertainty | +0.063 ns worst slack, fast corner | s02 |
| Scan shift | 25 MHz | setup +3.096 ns, hold +0.061 ns | s02 |
| Tracker loop reserve | 1.5 ns | 1.818 ns | s02 (`doc/closure.rst`) |
| Result latency | 2,800 cycles | 2,800 on every workload frame | bench, s02 |
| Fit finish, worst case | at most 2,800 cycles | 2,510 (three rows at the end, 64 leads, four passes) | bench, s02 |
| Throughput | 2 pixels a clock | 2.000 | bench, s02 |
| Outline | aspect 1.7, 52% start utilization | 2,737.92 x 1,611.54 um (1.699), 51.96% | r04 |
| Static IR drop | 3% per rail | 0.05% (VDD), 0.05% (VSS), from the TopMetal2 crossings | s02 |
| Routing | Metal1 to Metal5, DRC and LVS clean | no router violation, LVS clean; DRC clean in 7 of 9 deck parts, 2 unfinished | s03 |
| Cells | about 33,000 (requirements), 66,000 (specification's limits) | 58,882 synthesized | r01 |
| Coverage | 90% of lines and branches | 99.4% and 98.6% | s03 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 14 of 20 | s03 |
| Scan shift, own check | every chain | 8 chains, 12,791 flops, pass | r11 |

## Status

The RTL is frozen at commit f1d078e; a later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and its review, the reference model, the RTL, the testbench (eleven runs, all matching the model
cycle for cycle), coverage and mutants, the flow to a routed and filled GDS with scan, clock trees, an ECO stage and the
hand-off views, CI (9 of 9 steps on a clean clone in about 8 minutes), and in sign-off run s03 every check that finished, in both
modes at the slow, typical and fast corners: timing, electrical, clocks, crossings, power, IR drop, routing, antennas,
placement, macros, LVS, equivalence with the synthesized netlist and with the RTL, gate-level simulation, structure, coverage and
mutants. The project's own checks (scan shift, four-state reset, floorplan and scan targets, tracker clock leaves) pass on the
routed netlist of run r11.

Open:

- The design is not signed off. Two parts of the DRC deck's extra rules had not finished after an hour in s03 when the work
  landed, so the drc check, the verdict and `runs/signoff.csv` are missing. The other seven deck parts found no violation.
- The block is 58,882 cells against the requirements' 33,000 (`signoff/pending`), because the fit engine alone is about 31,000.
  The specification's limits give 66,000.
- The J-lead change (ECO) is not started. The base revision keeps its reserves: 1.818 ns on the tracker loop, free sites near
  the tracker and clock leaves of at most six sinks.
- The header's dropped-run count of a frame whose tracking is still running at its launch (cause 5, header-only) counts drops as
  they happen, while the specification counts them at each row's walk end. No case covers it.
- Six control mutants survive (the bar of 14 of 20 is met exactly); none changes a port in a way the bench can show. They are
  listed in the mutants report of the sign-off run.

## Using it

The sign-off command `signoff` must be installed, with the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD and its flow scripts
(`$FLOW_HOME`), Verilator, KLayout, ImageMagick and Python 3 with numpy and pytest. The synthesis, layout, simulation and
equivalence tools that the flow calls, their versions and the step each runs are listed in `tools/README.rst`.

- `bash .ci/run` is the test command. It runs the model tests, checks the generated cases against their generator, runs the
  bench and the mutants under the sign-off command and again in Verilator, builds the flow through placement with its
  constraint, supply and macro checks, checks the floorplan and scan targets, proves the placed netlist equal to the RTL and runs
  the early sign-off. It ends with a line `N passed, M failed`.
- `make final` builds the routed database and GDS in `build/ltl/`, `make handoff` the hand-off views in
  `build/ltl/handoff/`, and `make signoff` rebuilds everything from a clean build and runs the sign-off command and the
  project's own checks (scan shift through every chain, four-state reset check, floorplan and clock-leaf checks).
- `bash tests/run_bench.sh` runs the testbench in Verilator, and `python3 tests/gen_cases.py` writes the cases from the model.

`build/` may be a link to a folder elsewhere. Documents are in `doc/`: the specification with its floorplan and clocking
(`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`), the integration notes
(`integration.rst`) and the loop closure notes (`closure.rst`). Runs are recorded in `runs/`.
