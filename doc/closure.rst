Loop closure
============

Two loops of the block can't take another cycle, and the J-lead change adds a third one to watch. Each is closed in one cycle
at the slow corner (1.08 V, 125 C) with the sign-off parasitics, OCV, uncertainty and clocks propagated through the routed
tree. ``flow/report_loops.tcl`` reports them on the output folder of a sign-off run (``SIGNOFF_OUT=build/signoff/ltl openroad
-exit flow/report_loops.tcl``), and ``make loops-check`` holds each against its margin at 7.40 ns (0.3 ns for the tracker and
accumulator loops, the latter at the memories' port B pins too) and the base revision's record check against its reserve for
the J-lead change (1.8 ns from the lead index). Release 1.4's figures, at 7.40 ns, come from sign-off runs s22 and s24
(base, the same layout) and s23 (J-lead), release 1.3's, at 8.51 ns, from s20 (base) and s21 (J-lead). Release 1.2 gave
1.175 ns into the sum registers, 1.337 and 1.030 ns into the tracker's run state and 2.341 and 1.635 ns into the last
record's registers (s17 and s16), and release 1.1 1.586, 1.656 and 1.606, and 2.508 and 1.957 ns (s12 and s13). The runs
are named with their commits in the README.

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
     - Base 1.4, s22 (ns)
     - J-lead 1.4, s23 (ns)
     - Base 1.3, s20 (ns)
     - J-lead 1.3, s21 (ns)
   * - Worst path into the sum registers (from the registered forwarding select)
     - 1.120
     - 1.119
     - 1.752
     - 1.752
   * - Worst path into the memories' port B (from the forwarding select)
     - 0.888
     - 0.888
     - not measured
     - not measured
   * - Sum register to sum register
     - 1.862
     - 1.862
     - 2.664
     - 2.664

At 7.40 ns the loop's worst path ends at the port B data pins of ``u_profile2``, which are clocked ahead of the registers
around them: release 1.3's layout, timed at 7.40 ns, kept only +0.127 ns there (run t01).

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
     - Base 1.4, s22 (ns)
     - J-lead 1.4, s23 (ns)
     - Base 1.3, s20 (ns)
     - J-lead 1.3, s21 (ns)
   * - Worst path into the run state (1.4: from the walk's slot; 1.3: from the profile read data)
     - 1.057
     - 0.850
     - 1.585
     - 1.585
   * - Run state to run state
     - 2.560
     - 2.560
     - 3.409
     - 3.409

At 7.40 ns the loop needs no reserve for the J-lead change, which lands in the record check loop, and keeps its margin of
0.3 ns. Its worst path starts at the walk's slot register, which selects the slot's thresholds, and in the J-lead revision
the patch's load on that register (through a spare buffer beside it) costs the path 0.21 ns.

The reserve of 1.5 ns held in release 1.1, was missed in release 1.2 and holds again in release 1.3, with 1.585 ns in both
revisions. In release 1.2 the walk's row select reached the 4:1 select of the read word through five repeaters that repair
put on its fanout, 1.16 ns from the register, and in the J-lead revision the patch's row select in the bank loaded the same
register. Release 1.3 selects the read word by four one-hot copies of the row, one for each byte, loaded at the walk's
start (``word_select``), so the decode and the repeaters leave the loop and the patch's load stays on the row register. A
first layout with two-bit copies (run p05) still kept only 1.363 ns, since the copies were decoded before the select, and
1.466 ns from the profile memories' read data, which were then gated and clocked 0.29 ns after the tracker. The read
data stay on the free tree in release 1.3. The worst path now starts at the profile read data, whose flops stand at the
macro pins, up to a millimetre from the tracker.

Record check
~~~~~~~~~~~~

The check stage decides whether a run is written as a record from the last record's lead (and, in the J-lead revision, its
position fields), and a record written loads them again, so this is a loop of one cycle too. Runs can reach it in every
cycle. The J-lead filter adds the 13-bit difference and its compare, and beside them the compare of the sums' lower bits,
to the loop, ahead of the range and duplicate checks. In the J-lead
revision these are spare gates of the bank, mapped for a 3 ns period, so that the loop keeps 1.957 ns where a mapping for
area on spares spread over the tracker's region missed it by 2.8 ns (``runs/r16-spares.rst``).

.. list-table::
   :header-rows: 1

   * - Path
     - Base 1.4, s22 (ns)
     - J-lead 1.4, s23 (ns)
     - Base 1.3, s20 (ns)
     - J-lead 1.3, s21 (ns)
   * - Worst path into the last record's registers (1.4 from the walk's row; J-lead 1.3 from the lead index)
     - 1.504
     - 1.492
     - 2.882
     - 0.830
   * - Worst path into every register of the taken decision (base 1.4: from the lead index, against the 1.8 ns reserve)
     - 3.034
     - 1.005
     - 2.230 at 7.40 ns (t01)
     - -1.029 at 7.40 ns (t01)
   * - Last record register to last record register
     - 4.403
     - 2.173
     - 5.272
     - 1.436

In release 1.4 the registers that the taken decision loads (the last record and its valid, the dropped-run count, the
record write enable) and the logic in front of them are gathered beside the lead index before the spare bank is placed
there, so the patch and every load of the decision lie within about 100 um. The J-lead revision's worst path into them,
+1.005 ns, starts at the walk's slot register, whose slot selects the filter's enable. Its worst path overall, +0.150 ns,
runs from the same register into the lead product, which the patch loads through a spare buffer beside the register; the
J-lead change made without that buffer left -0.127 ns in the flow's own timing.

In release 1.3 the check stage's valid register stands 750 um east of the lead index, next to its loads, so the J-lead
patch meets the filtered valid's loads over long wires, which the change stage drives through spare buffers (runs e08 and
e09 in ``runs/p02-power-layout.rst``). The loop keeps 0.830 ns, and the J-lead revision's worst path, +0.081 ns into the
walk's dropped-run count, runs the same way through the base layout's repair buffer on the valid's net.

Release 1.0 gave 1.654 and 1.572 ns for the tracker loop and 2.509 and 1.255 ns for the record check loop (runs s09 and
s11), when the change was 125 new cells beside the tracker. Earlier figures of these loops in the run records were taken with
ideal clocks and read up to 0.09 ns more.
