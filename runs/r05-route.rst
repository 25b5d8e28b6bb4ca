r05 to r09: clock tree, routing and the ECO stage
=================================================

r05 was the first routed run. Timing held (setup +1.278 ns, hold +0.059 ns), but the router reported 5,693 violations, all
minimum-cut faults on single-cut vias to the 1.6 um Metal5 straps, which need two cuts from 1.4 um of width. r06 narrowed the
straps to 1.2 um and routed with no violation.

r07 set the clock leaves to six sinks everywhere, so that the tracker's leaves keep room for the J-lead flops. One leaf near the
tracker came out of timing repair with seven sinks, and the stage's own leaf check stopped the run, as it should. r08 splits such
a leaf where its parent has room under the fanout limit of 8. In r06 the same splitting had pushed parent buffers to a fanout of
14; the ECO stage found the 48 fanout violations, repaired them and rerouted with no violation, which exercised its repair path.

r09 lets repair keep the netlist's logic and pin order (no pin swaps or gate cloning), which keeps the equivalence proof simple,
and keeps the scan_en tree as built, since both modes hold scan_en still and repair had been shrinking it unseen. Run twice, r09
gave the same figures both times.

.. list-table:: r09 at the ECO stage (ns)
   :header-rows: 1

   * - Scene
     - Setup WNS
     - Hold WNS
   * - func, slow
     - +1.237
     - +0.177
   * - func, fast
     - +3.033
     - +0.018
   * - shift, slow
     - +4.360
     - +0.218
   * - shift, fast
     - +6.758
     - +0.070

The memory clock pins lead their neighbouring registers by 0.46 to 0.64 ns at the slow corner, and clock skew on ``clk`` is
134 ps with the gated branches. The worst path inside the tracker after routing has 1.16 ns of slack (the lead-index multiply,
which sits after the loop); the loop's own slack is not yet reported apart from it.
