# Arenaria-LTL

Arenaria-LTL is the lead-tip locator and pitch fitter of a pick-and-place vision ASIC, in IHP SG13G2 at 117.5 MHz. It takes a
camera frame at two pixels a clock, forms Sobel gradients, projects them onto up to four lead-row profiles held in SRAM, finds
the lead tips with an edge tracker and fits offset, rotation and pitch of the lead comb in up to four outlier-rejecting
least-squares passes. The result packet leaves exactly 2,800 cycles after the frame's last pixel. The block is one flat level,
`ltl`, with nine SRAM macros.

![Placed layout, run r04](doc/layout.png)

The picture shows the placed block of run r04: line banks west and profile memories east in the two macro rows, the record
memory in the middle band.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 117.5 MHz (8.51 ns), slow corner | placed setup WNS +0.700 ns, ideal clocks | r04 |
| Result latency | 2,800 cycles | 2,800 (bench, every workload frame) | bench at e7e1326 |
| Fit finish | at most 2,800 cycles | 2,510 (worst case, four passes) | bench at e7e1326 |
| Throughput | 2 pixels a clock | 2.000 | bench at e7e1326 |
| Outline | aspect 1.7, 52% start utilization | 2,737.92 x 1,611.54 um (1.699), 51.96% | r04 |
| Cells | about 33,000 (requirements), 66,000 (specification's limits) | 58,882 synthesized | r01 |
| Static IR drop | 3% per rail | not yet measured | |
| Hold | met at the fast corner | not yet repaired | |

## Status

Closed: the specification, the reference model, the RTL, the testbench (nine runs, all matching the model cycle for cycle) and
the flow through detailed placement with scan chains. Open: clock tree, routing, GDS and the whole sign-off run, coverage and
mutants, and the J-lead change. The design is not signed off. Figures above come from the runs named, recorded in `runs/`.

## Using it

The sign-off command `signoff` must be installed, with the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD and its flow scripts
(`$FLOW_HOME`), Verilator, KLayout and Python 3 with numpy and pytest. The synthesis, layout, simulation and equivalence tools
that the flow calls, and their versions, are listed in `tools/README.rst`.

- `bash .ci/run` is the test command: model tests, the generated cases against their generator, the bench and mutants under
  the sign-off command, the flow through global placement, the floorplan and scan check, equivalence of the placed netlist with
  the RTL, and the early sign-off run. It ends with a line `N passed, M failed`.
- `make place` builds the netlist and the placed database in `build/ltl/`.
- `bash tests/run_bench.sh` runs the testbench in Verilator.
- `python3 tests/gen_cases.py` writes the test cases in `tests/cases/` from the reference model in `model/`.

`build/` may be a link to a folder elsewhere. Documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), the design review (`design_review.rst`) and the integration notes (`integration.rst`).
