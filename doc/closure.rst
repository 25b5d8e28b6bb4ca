Loop closure
============

Two loops of the block can't take another cycle, and the J-lead change adds a third one to watch. Each is closed in one cycle
at the slow corner (1.08 V, 125 C) with the sign-off parasitics, OCV, uncertainty and clocks propagated through the routed
tree. ``flow/report_loops.tcl`` reports them on the output folder of a sign-off run (``SIGNOFF_OUT=build/signoff/ltl openroad
-exit flow/report_loops.tcl``). Release 1.2's figures come from sign-off runs s17 (base) and s16 (J-lead), release 1.1's from
s12 (base, layout r18) and s13 (J-lead, layout e06, the same layout as s14). The runs are named with their commits in the
README.

Profile accumulator
-------------------

Each accumulator reads its word on port A, registers the SRAM output at the pins, and in the next cycle selects the registered
word or one of the two forwarded sums, adds the pair's value to the selected 16-bit half with saturation, and writes the word on
port B and into the sum register. The forwarding select is decided at issue and registered, so the loop holds only the select
mux, the saturating adder and the wires to the macro's pin edge. The accumulators stand at their profile's pin edge in the middle
band, and the profile clock pins lead their registers by about 0.5 ns, which the SRAM input path does not need. The J-lead
change does not touch this loop.

.. list-table::
   :header-rows: 1

   * - Path
     - Base 1.2, s17 (ns)
     - J-lead 1.2, s16 (ns)
     - Base 1.1, s12 (ns)
     - J-lead 1.1, s13 (ns)
   * - Worst path into the sum registers (from the registered forwarding select)
     - 1.175
     - 1.175
     - 1.586
     - 1.586
   * - Sum register to sum register
     - 2.547
     - 2.547
     - 2.478
     - 2.478

Edge tracker
------------

The tracker decides two bins a clock, each from the run state (``in_run``, ``run_first``, ``run_peak``) that the previous bin left.
The lead index, the range and duplicate checks and the record write run in a pipeline after the loop, so the loop holds two
compare-and-select steps and the 4:1 row select of the read word. The plan kept at least 1.5 ns in the base revision for the
J-lead change. The change put its filter in the check stage instead, so the bin loop keeps its logic. Its worst path into the
run state starts at the walk's row select, whose register also drives the patch's row select in the J-lead revision, wired
to a spare cell in the bank beside the check stage, and that load costs the path 0.05 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Base 1.2, s17 (ns)
     - J-lead 1.2, s16 (ns)
     - Base 1.1, s12 (ns)
     - J-lead 1.1, s13 (ns)
   * - Worst path into the run state (from the walk's row select through the read word)
     - 1.337
     - 1.030
     - 1.656
     - 1.606
   * - Run state to run state
     - 3.620
     - 3.620
     - 3.650
     - 3.650

The reserve of 1.5 ns held in release 1.1 and is missed in release 1.2, by 0.163 ns in the base revision and by 0.470 ns
in the J-lead revision, where the patch's row select in the bank loads the walk's row register too, which costs the path
0.31 ns against 0.05 ns in release 1.1. The loop itself is
as before, but the walk's row select reaches the 4:1 select of the read word through five repeaters that repair put on its
fanout, 1.16 ns from the register. The J-lead change does not use the reserve,
since its filter sits in the check stage, so the loop closes in one cycle in both revisions, and the missed reserve stays
open.

Record check
~~~~~~~~~~~~

The check stage decides whether a run is written as a record from the last record's lead (and, in the J-lead revision, its
fraction), and a record written loads them again, so this is a loop of one cycle too. Runs can reach it in every cycle. The
J-lead filter adds the 13-bit difference and its compare to the loop, ahead of the range and duplicate checks. In the J-lead
revision these are spare gates of the bank, mapped for a 3 ns period, so that the loop keeps 1.957 ns where a mapping for
area on spares spread over the tracker's region missed it by 2.8 ns (``runs/r16-spares.rst``).

.. list-table::
   :header-rows: 1

   * - Path
     - Base 1.2, s17 (ns)
     - J-lead 1.2, s16 (ns)
     - Base 1.1, s12 (ns)
     - J-lead 1.1, s13 (ns)
   * - Worst path into the last record's registers (from the lead index)
     - 2.341
     - 1.635
     - 2.508
     - 1.957
   * - Last record register to last record register
     - 5.266
     - 1.739
     - 5.040
     - 2.371

Release 1.0 gave 1.654 and 1.572 ns for the tracker loop and 2.509 and 1.255 ns for the record check loop (runs s09 and
s11), when the change was 125 new cells beside the tracker. Earlier figures of these loops in the run records were taken with
ideal clocks and read up to 0.09 ns more.
