Loop closure
============

Two loops of the block can't take another cycle, and the J-lead change adds a third one to watch. Each is closed in one cycle
at the slow corner (1.08 V, 125 C) with the sign-off parasitics, OCV, uncertainty and clocks propagated through the routed
tree. ``flow/report_loops.tcl`` reports them on the output folder of a sign-off run (``SIGNOFF_OUT=build/signoff/ltl openroad
-exit flow/report_loops.tcl``), and ``make loops-check`` holds each against its margin at 7.40 ns (0.3 ns for the tracker and
accumulator loops, the latter at the memories' port B pins too) and the base revision's record check against its reserve for
the J-lead change (1.8 ns from the lead index). Release 1.6's figures, at 7.40 ns, come from the sign-off runs s33 (base)
and s34 (J-lead), which lay out the repaired RTL from clean clones, and are reported on each run's own output folder. The
J-lead sign-off run s35 rebuilt s34's layouts to the same sums, with the same sign-off figures.
Release 1.5's come from the repaired layouts r27 (base) and e14 (J-lead), timed on the extraction of the sign-off command's
slack check in the working build, and the sign-off runs s27 to s30 rebuild the same layouts from clean clones. The base
layout r27 is placed and routed again from global placement, with the core reset's port buffer kept through repair.
Release 1.4 gave, at 7.40 ns, 1.120 and 1.119 ns into the sum registers, 1.057 and 0.850 ns into the tracker's run state
and 3.034 and 1.005 ns into the registers of the taken decision (s22 and s23). Release 1.3 gave, at 8.51 ns, 1.752 ns into
the sum registers, 1.585 ns into the tracker's run state in both revisions and 2.882 and 0.830 ns into the last record's
registers (s20 and s21), release 1.2 1.175, 1.337 and 1.030, and 2.341 and 1.635 ns (s17 and s16), and release 1.1 1.586,
1.656 and 1.606, and 2.508 and 1.957 ns (s12 and s13). The runs are named with their commits in the README.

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
     - Base 1.6, s33 (ns)
     - J-lead 1.6, s34 (ns)
     - Base 1.5, r27 (ns)
     - J-lead 1.5, e14 (ns)
   * - Worst path into the sum registers (from the registered forwarding select)
     - 1.118
     - 1.118
     - 1.048
     - 1.052
   * - Worst path into the memories' port B (from the forwarding select)
     - 0.926
     - 0.926
     - 0.857
     - 0.857
   * - Sum register to sum register
     - 1.711
     - 1.711
     - 1.723
     - 1.723

At 7.40 ns the loop's worst path ends at the port B data pins of a profile memory, which are clocked ahead of the registers
around them: those of ``u_profile2`` in release 1.4 and of ``u_profile3`` in releases 1.5 and 1.6, from accumulator 3's
forwarding select (``g_accum[3].u_accum.stage2_forward_sum`` to ``u_profile3.u_macro/B_DIN[26]`` in s33 and s34). Release
1.3's layout, timed at 7.40 ns, kept only +0.127 ns there (run t01). The repairs of release 1.5 left the accumulators' RTL as
it was, so their figures moved only with the new placement, by 0.03 to 0.14 ns, each to less slack. Release 1.6 names the
filling frame by its slot in the accumulators' ownership logic and leaves the add and its forwarding as they were. On its
placement the paths into the sum registers and port B gain about 0.07 ns, and the path from sum register to sum register
loses 0.012 ns.

Edge tracker
------------

The tracker decides two bins a clock, each from the run state (``in_run``, ``run_first``, ``run_peak``) that the previous bin left.
The lead index, the range and duplicate checks and the record write run in a pipeline after the loop, so the loop holds two
compare-and-select steps and the 4:1 row select of the read word. The plan kept at least 1.5 ns in the base revision for the
J-lead change. The change put its filter in the check stage instead, so the bin loop keeps its logic. In release 1.1 the
worst path into the run state started at the walk's row select, whose register also drove the patch's row select in the
J-lead revision, wired to a spare cell in the bank beside the check stage, and that load cost the path 0.05 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Base 1.6, s33 (ns)
     - J-lead 1.6, s34 (ns)
     - Base 1.5, r27 (ns)
     - J-lead 1.5, e14 (ns)
   * - Worst path into the run state (from the walk's slot)
     - 0.995
     - 0.926
     - 0.943
     - 0.858
   * - Run state to run state
     - 2.205
     - 2.205
     - 2.469
     - 2.469

At 7.40 ns the loop needs no reserve for the J-lead change, which lands in the record check loop, and keeps its margin of
0.3 ns. Releases 1.5 and 1.6 keep release 1.4's bin loop, and since release 1.4 the worst path starts at the walk's slot
register, which selects the slot's thresholds (``u_tracker.walk_slot`` to ``u_tracker.run_peak[1]`` in s33 and s34, to
``run_peak[8]`` in r27 and e14). In the J-lead revision the patch loads that register through a spare buffer, which cost the
path 0.21 ns in release 1.4 and 0.085 ns in release 1.5, and costs it 0.069 ns in release 1.6, where the buffer is a spare of
the grid about 90 um from the register.

The reserve of 1.5 ns held in release 1.1, was missed in release 1.2 and holds again in release 1.3, with 1.585 ns in both
revisions. In release 1.2 the walk's row select reached the 4:1 select of the read word through five repeaters that repair
put on its fanout, 1.16 ns from the register, and in the J-lead revision the patch's row select in the bank loaded the same
register. Release 1.3 selects the read word by four one-hot copies of the row, one for each byte, loaded at the walk's
start (``word_select``), so the decode and the repeaters leave the loop and the patch's load stays on the row register. A
first layout with two-bit copies (run p05) still kept only 1.363 ns, since the copies were decoded before the select, and
1.466 ns from the profile memories' read data, which were then gated and clocked 0.29 ns after the tracker. The read
data stay on the free tree in release 1.3, and its worst path started at the profile read data, whose flops stand at the
macro pins, up to a millimetre from the tracker.

Record check
~~~~~~~~~~~~

The check stage decides whether a run is written as a record from the last record's lead (and, in the J-lead revision, its
position fields), and a record written loads them again, so this is a loop of one cycle too. Runs can reach it in every
cycle. The J-lead filter adds the 13-bit difference and its compare, and beside them the compare of the sums' lower bits,
to the loop, ahead of the range and duplicate checks. In the J-lead revision these are spare gates of the bank, mapped for
a 3 ns period. With that mapping release 1.1 kept 1.957 ns in the loop, where a mapping for area on spares spread over the
tracker's region missed it by 2.8 ns (``runs/r16-spares.rst``).

.. list-table::
   :header-rows: 1

   * - Path
     - Base 1.6, s33 (ns)
     - J-lead 1.6, s34 (ns)
     - Base 1.5, r27 (ns)
     - J-lead 1.5, e14 (ns)
   * - Worst path into the last record's registers (base: from the tracker queue's valid, J-lead: from the walk's slot in
       1.6 and its row in 1.5)
     - 1.641
     - 1.507
     - 1.387
     - 1.253
   * - Worst path into every register of the taken decision (base: from the lead index, against the 1.8 ns reserve)
     - 3.343
     - 0.958
     - 3.198
     - 0.613
   * - Last record register to last record register
     - 4.346
     - 1.981
     - 4.526
     - 2.086

Since release 1.4 the registers that the taken decision loads (the last record and its valid, the dropped-run count, the
record write enable) and the logic in front of them are gathered beside the lead index before the spare bank is placed
there, so that the patch and every load of the decision lie close together. In release 1.4 they lay within about 100 um.
The J-lead revision's worst path into them, +1.005 ns, started at the walk's slot register, whose slot selects the filter's
enable. Its worst path overall, +0.150 ns, ran from the same register into the lead product, which the patch loads through
a spare buffer beside the register, and the J-lead change made without that buffer left -0.127 ns in the flow's own timing.

Release 1.5 made the filter exact. It compares the run's lead sum with the last record's below the 1/64 lead position, which
takes 42 flops and 359 patch cells where the floored filter took 16 and 146, so the bank grew from 6 x 4 to 9 x 7 clusters
(63) at a 30 um pitch. Release 1.6 leaves the check stage and the patch as they were. The spare stage centres the bank on the
mean place of the check stage's registers after global placement, 1,109 x 449 um in s33 (1,417 x 1,045 um in r27), and every
patch cell of s34 stands in it, as in e14. In the base revision the worst path into the registers of the taken decision runs
from the lead index through the 13-bit difference into the walk's dropped-run count (``u_tracker.lead_index[4]`` to
``walk_dropped[9]`` in s33, ``lead_index[3]`` in r27) and keeps 1.54 ns more than the reserve (1.40 ns in r27). The worst
path into the last record's registers starts at the tracker queue's valid flags (``u_tracker.queue_valid[1]`` to
``last_lead[1]`` in s33, ``queue_valid[0]`` to ``last_lead[3]`` in r27).

In the J-lead revision of release 1.6 both worst paths start at the walk's slot register (``u_tracker.walk_slot`` to
``walk_dropped[9]`` and to ``last_fraction[2]``), which stands outside the bank, about 270 um east of its centre. The path
into ``last_fraction[2]`` runs through the base revision's logic and then three spare buffers of the bank into the patch's
multiplexer. The loop keeps 0.81 ns more than its margin of 0.15 ns, and 2.385 ns less than the base revision's path from the
lead index. In e14 both paths started at the walk's row register (``u_tracker.walk_row[1]``), about 420 um north-east of the
bank's centre, and the loop kept 0.46 ns more than its margin and 2.59 ns less than the base revision, where release 1.4's
floored filter left 2.03 ns between the two. The exact filter's cost and the margin therefore exceed the 1.8 ns reserve, and
fit inside what the base revision keeps. The J-lead revision's worst path overall is the base revision's, +0.194 ns on the
projection's product sum (``u_projection.start_y[11]`` to ``product_sum[56]``), against +0.026 ns into ``product_sum[51]`` in
release 1.5, so no path of the change limits the layout.

In release 1.3 the check stage's valid register stood 750 um east of the lead index, next to its loads, so the J-lead
patch met the filtered valid's loads over long wires, which the change stage drove through spare buffers (runs e08 and
e09 in ``runs/p02-power-layout.rst``). The loop kept 0.830 ns, and the J-lead revision's worst path, +0.081 ns into the
walk's dropped-run count, ran the same way through the base layout's repair buffer on the valid's net. Release 1.3's
layouts, timed at 7.40 ns, kept 2.230 ns from the lead index to the registers of the taken decision and -1.029 ns in the
J-lead revision (run t01).

Release 1.0 gave 1.654 and 1.572 ns for the tracker loop and 2.509 and 1.255 ns for the record check loop (runs s09 and
s11), when the change was 125 new cells beside the tracker. Earlier figures of these loops in the run records were taken with
ideal clocks and read up to 0.09 ns more.
