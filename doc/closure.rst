Loop closure
============

Two loops of the block can't take another cycle. Each is closed in one cycle at the slow corner (1.08 V, 125 C) with the
sign-off parasitics, OCV and uncertainty. ``flow/report_loops.tcl`` reports both on the output folder of a sign-off run
(``SIGNOFF_OUT=build/signoff/ltl openroad -exit flow/report_loops.tcl``). The figures below come from sign-off run s08 on the
layout of run r15 (commit d808521).

Profile accumulator
-------------------

Each accumulator reads its word on port A, registers the SRAM output at the pins, and in the next cycle selects the registered
word or one of the two forwarded sums, adds the pair's value to the selected 16-bit half with saturation, and writes the word on
port B and into the sum register. The forwarding select is decided at issue and registered, so the loop holds only the select
mux, the saturating adder and the wires to the macro's pin edge. The accumulators stand at their profile's pin edge in the middle
band, and the profile clock pins lead their registers by about 0.5 ns, which the SRAM input path does not need.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - Worst path into the sum registers (from the registered forwarding select)
     - 1.686
   * - Sum register to sum register
     - 2.692

Edge tracker
------------

The tracker decides two bins a clock, each from the run state (``in_run``, ``run_first``, ``run_peak``) that the previous bin left.
The lead index, the range and duplicate checks and the record write run in a pipeline after the loop, so the loop holds two
compare-and-select steps and the 4:1 row select of the read word. The plan keeps at least 1.5 ns in the base revision for the
J-lead change, which adds about 80 gates to this loop, and the cells near the tracker keep free sites for it.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - Worst path into the run state (from the walk's row select through the read word)
     - 1.743
   * - Run state to run state
     - 3.659

The worst path into the run state starts at the row select, not in the loop. The reserve of 1.5 ns holds on both.
