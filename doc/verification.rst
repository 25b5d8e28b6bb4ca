Verification
============

The reference model (``model/ltl_model.py``) computes every result beat, its cycle and every status word from the input
stream, the ring transfers, the resets, the ``scan_mode`` windows and the captures. ``tests/gen_cases.py`` builds the stimulus
of each bench test from the model and writes the expected beats and status words next to it. The top-level testbench
(``tb/ltl_tb.sv``) drives one case folder and fails on any beat that differs in cycle or data, any missing beat and any status
word that differs. The same runs are used on the RTL, on the synthesized and routed netlists (gate-level simulation) and for
the mutants.

A run can hold two tests, written ``+test=NAME1+NAME2``. The second test starts from both resets, as if it ran alone, at the
first time after the first test at which ``clk`` and ``ring_clk`` are back at the phase they had at time 0 (every 1.48 us at
7.40 ns, every 34.04 us at 8.51 ns), so that the cycle numbers and ring edges of its case hold. The run passes only if both tests pass, and its figures
cover both.

Bench runs
----------

Every case runs at both clock grades. The seventeen cases of release 1.3 were written by the model at 8.51 ns, and their
expected output holds only there: a ring transfer runs on ring edges, so at 7.40 ns it lands on other core cycles (4,255
cycles after its start instead of 3,700), the bench's view of each frame's size follows the transfer that the frame took,
and a frame that took its template at 8.51 ns takes the previous configuration at 7.40 ns or starts inside the transfer's
guard. Each of them therefore runs at 8.51 ns, with ``+period_ns=8.51`` in its run ahead of the period that the sign-off
command appends, and a twin written by the model at 7.40 ns (``NAME_740``, by ``tests/gen_cases.py --period 7.40`` and
``tests/gen_extra_cases.py --period 7.40``) runs at the new period. A twin keeps its case's frames, results, status words and
ring images and moves only cycles, except where the longer transfer needed more: the J-lead shoulder frames are 544 pixels
wide instead of 480 so that a frame holds a transfer, ``template_740`` takes its capture after the last transfer,
``reset_core_740`` starts its 80-cycle reset 4,105 cycles after the transfer so that it still covers the update edge,
``reset_random_740`` starts the transfer after both resets 115 cycles after them, and ``late_740`` transfers its two
back-to-back templates 4,256 cycles apart. Each twin's ``info.txt`` says what moved. The cases check in CI writes both sets
again and compares them with the committed folders.

The sign-off command allows twelve runs a design file. Six run at 7.40 ns, the workload alone first since its activity
gives the power, and six at 8.51 ns. The locked cases ``reset_core`` and ``jlead`` keep a run of their own at 8.51 ns,
and the lock holds them as the model writes them, with the repaired rules of release 1.4.

.. list-table::
   :header-rows: 1

   * - Run at 7.40 ns
     - Run at 8.51 ns
   * - ``workload_740``
     - ``workload``
   * - ``sequencing_740+template_740+late_740+leads_740``
     - ``sequencing+template+late+leads``
   * - ``protocol_740+scan_mode_740`` (J-lead: ``+jlead_740+jlead_quarter_740``)
     - ``protocol+scan_mode+reset_ring+reset_transfer`` (J-lead: ``+jlead_quarter``)
   * - ``reset_core_740+reset_ring_740+reset_status_740+reset_transfer_740``
     - ``reset_core`` (J-lead: ``jlead+reset_core``)
   * - ``reset_random_740``, from a random start
     - ``reset_random``, from a random start
   * - ``fit_740+fit_threshold_740+fit_offsets_740+fit_dividend_740+queue_740+drop_timing_740+slot_release_740+fit_flush_740+launch_rules_740+tag_slot_release_740+tag_frame_close_740+status_crossing_740``
     - ``fit+fit_threshold+fit_offsets+fit_dividend+queue+drop_timing+slot_release+fit_flush+launch_rules+tag_slot_release+tag_frame_close+status_crossing``

Without the runs of ``slot_release``, ``fit_flush``, ``launch_rules`` and ``jlead_quarter``, both sets together take 27 to
36 s of simulation in the base revision and 32 to 40 s in the J-lead revision, depending on the machine's load, against
the sign-off command's guide of 40 s. Those four cases add 1.61 ms of simulated time to the base revision and 1.76 ms to
the J-lead revision, so either revision can exceed the guide. With them, runs of both sets have taken 32.5 to 62 s in
the base revision and 30.8 to 62 s in the J-lead revision, depending on the machine's load (62 s in sign-off runs s29 and
s30, which shared the machine with two runs of the extra rules). ``tag_slot_release`` and ``tag_frame_close`` add 1.33
ms of simulated time and 3 to 4 s to each revision, most of it in the 69,257 cycles of ``tag_frame_close`` at each
period. With them, one run of each set took 36.9 s in the base revision and 37.1 s in the J-lead revision on a lightly
loaded machine. The cases below are described by their 8.51 ns name.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - gapless frames back to back with three templates, the worst case of three rows of 64 leads closing at the frame end,
       throughput and latency figures, the activity for power
   * - ``reset_core``
     - core resets mid-frame, mid-transfer and mid-packet, a frame in the first accepted cycle after each reset, and a status
       capture between the reset in a packet and the next frame start
   * - ``reset_ring``
     - ring resets of minimum length at each edge of a transfer
   * - ``reset_transfer``
     - a ring update inside a long core reset and one taken just before a core reset, each followed by the next image
       shifted in without an update until after the reset, and a frame in the first accepted cycle after each reset
   * - ``reset_random``
     - both resets from a random state, alone and together at minimum length in mid-traffic
   * - ``protocol+scan_mode``
     - beats outside frames, cut frames, long and short lines, then ``scan_mode`` raised while two packets read the records
       and while the block is idle
   * - ``sequencing``
     - frames at and just below the minimum spacing, rows closing early and late
   * - ``template``
     - a template transferred during the frame before its use, shifts and captures inside the hold window
   * - ``leads``
     - lead index rules, dropped runs and the saturating dropped-run count
   * - ``late``
     - four rows closing at the frame end, the launch stopping the fit, frames without a slot, an overflowing launch queue
   * - ``fit``
     - fit arithmetic at its largest operands, outlier passes, the pass limit, and a nearly singular solve whose back
       substitution saturates the multiplier
   * - ``queue``
     - back-end slots, updates dropped on a held profile and the status counters
   * - ``drop_timing``
     - a launch that falls inside a walk with dropped runs, for the header and the status, and a frame start that reuses
       the tag of a frame waiting for its launch
   * - ``slot_release``
     - back-end slots of frames whose packet end, or missing packet, comes before their tracking end, a second frame of
       the same tag, and the frames that keep the sequencing rules after them, on a template and, after a core reset,
       behind a full launch queue
   * - ``tag_slot_release``
     - a frame that takes a back-end slot while an older frame of the same tag holds the other, so that the older
       frame's release must free its own slot alone, and a frame on another template that takes the slot it freed
       before the newer frame's walk
   * - ``tag_frame_close``
     - 65,536 frames of one beat from an idle core, one a cycle, each cut by the next, so that the closes of two older
       frames of a tag without a slot come while a newer frame of that tag is tracked, and the queue of launches stays
       mostly full
   * - ``fit_flush``
     - pass 1 sums of a row whose row change meets the running flush of the row before, 11 cycles after it, and a last
       row whose only record is written at the end of its walk, just before the tracking end
   * - ``launch_rules``
     - a launch that is not sent and takes no snapshot, a frame without walks whose tracking ends in the cycle before its
       launch, a frame end in the cycle before a launch in that launch's count, a seventh frame end two cycles, and
       after a core reset one cycle, before the first of six waiting launches, with bit 8 in the snapshot of a launch
       before the next frame ends, and the runs of a later frame's walks in the snapshot of a frame without a slot whose
       launch comes after them
   * - ``status_crossing``
     - two bursts of header-only launches in consecutive cycles from one-beat frames, with frames ending in the cycles of
       the first burst, and captures taken while the crossing after each burst is the only one, whose status words come
       from the model's emulation of the crossing
   * - ``fit_threshold+fit_offsets+fit_dividend``
     - a pass 1 residual exactly at the outlier threshold (an inlier of pass 2 only because the bound counts), walk offsets
       of about 2^37.4 from a nearly singular fit whose records all stay inliers, and a first pivot of exactly 2^16, so that
       bit 0 of the dividend reaches unknown 0
   * - ``jlead``
     - J-lead revision only: shoulders below, at and above a quarter pitch in every row, a filtered run followed by one
       measured from the record before it, close runs before a walk's first record, shoulders that cross into the next
       lead or beyond the lead count, the enable changed between gapless frames, the worst case with the filter on, a
       run filtered although its floored position lies a quarter pitch after the record, a run ending in every clock
       of a walk, and runs just past the last lead and 128 or more leads beyond it
   * - ``jlead_quarter``
     - J-lead revision only: pairs of runs 15.625/64 lead apart whose floored positions differ by exactly a quarter
       pitch, the second of each filtered because the lead sums differ by less than 2^19

``tests/gen_extra_cases.py`` writes the three fit cases, ``slot_release``, ``tag_slot_release``, ``tag_frame_close``,
``fit_flush``, ``launch_rules``, ``jlead_quarter``, ``reset_transfer`` and ``status_crossing`` from the model. Each of the three fit cases was made for a
change of the fit engine that the other cases let pass (run a02): ``<`` for ``<=`` in the walk's residual test, walk
offsets cut to 37 bits, and dividend bit 0 dropped. Each case fails on its own change and passes on the other two, and
every earlier run passes on all three changes. ``fit_offsets`` and ``fit_dividend`` use templates that are legal but
chosen to reach the arithmetic (one lead a row, a pitch field of 4,095 with its pitch inverse of 512, and nearly
degenerate rows). A well-conditioned fit keeps the offsets under about 2^33, so only a nearly singular one reaches the
top of the offsets' range.

The model takes the core fields of a capture from the last snapshot that launched at least 136 cycles before it (118 at
8.51 ns), and refuses a capture less than 230 cycles (200) after a launch or a core reset, because in the block the
crossing time depends on the phase of the ring clock. A capture whose control word has argument 1 is exact instead: the
model steps the status handshake's flops and synchronizers over the testbench's clock edges, with the start rule of the
specification's register ring, and reads the copy that the capture's edge loads. Only ``status_crossing`` uses it, in its
first two captures. With every capture made exact, each committed case gives its own status words again (a model test). On
the RTL, the emulation was compared with 262 single captures of ``status_crossing`` and its twin, from 6 cycles before
each burst to 80 after it, and 210 around the resets of ``reset_status_740``, ``reset_ring``, ``reset_ring_740`` and
``reset_core``, and every capture agreed. Those copies are not committed.

.. list-table::
   :header-rows: 1

   * - RTL
     - Twelve earlier runs
     - ``fit_threshold``
     - ``fit_offsets``
     - ``fit_dividend``
   * - as written
     - pass
     - pass
     - pass
     - pass
   * - residual test with ``<``
     - pass
     - fails (59 inliers expected, 58 sent)
     - pass
     - pass
   * - offsets of 37 bits
     - pass
     - pass
     - fails (finish 301 expected, 421 sent)
     - pass
   * - dividend bit 0 dropped
     - pass
     - pass
     - pass
     - fails (unknown 0 is 3,483,297, 3,483,296 sent)

The runs ``jlead`` and ``jlead_quarter`` belong to the J-lead revision, whose design file ``eco/jlead.json`` builds the
bench on the patched sources in ``build/jlead/src/``. It plays ``reset_core`` and ``reset_ring`` in one run, each from its own reset, beside the
base revision's combined ``protocol`` and ``scan_mode`` run. Every other case keeps the enable
low, so it expects the same beats on both revisions, and the base revision's ``design.json`` runs neither of the two,
which fail there by design.

The case has six gapless frames: three 480 x 16 shoulder frames with the enable low, high and low again, the worst case
with the enable high, in which rows 0 to 2 hold 64 leads each, close at the frame end and need four fit passes, and two
frames with the enable high on templates of their own, which hold edge cases of the filter's arithmetic and timing. Each
template is transferred during the frame before its use, so the enable changes while the earlier frame's rows are still
to be walked, and those walks must keep the value of their own frame. The shoulder template's pitch is 12 bins, so a
quarter pitch is 6 half bins of the run centre, and each shoulder is a narrow bar one or two empty bins after its lead.
The shoulder frames hold 115 filtered runs, 40 kept exactly a quarter pitch after the last record and 78 kept 17/64 to
31/64 lead after it, which the duplicate rule then drops. The run measures the latency of 2,800 cycles and a fit finish
of 2,510 cycles on the worst-case frame. On the base revision its headers, fit beats, three records and the first of its
two status words differ, since the shoulders are dropped there as duplicates and counted, and frame 4 sends one record
more.

Frame 4 is 2048 x 16 with a pitch of 17 bins (pitch inverse 7,710). In rows 0 and 3 a one-bin bar stands on every second
bin, so one run ends in every clock of the walk, and filtered and kept runs follow each other in consecutive clocks. In
row 0 the last read clock ends a filtered run at bin 1021, and the run at bin 1023, which the walk's end closes, is counted
as a duplicate. Row 1 holds two runs 4 bins apart, closer than the quarter pitch of 4.25 bins, whose floored positions 63
and 79 differ by exactly 16, while their lead sums differ by 493,440, less than 2^19, so the second is filtered. Row 2
writes lead 63 and then has two runs at *k* = 64, one 13/64 after the record, which is filtered and not counted, and one
37/64 after it, which the range rule drops. Frame 5 is 1072 x 8 with a pitch of 4 bins, so that a run can lie 128 leads beyond a record. After the records of
leads 0 to 3, runs at *k* = 67 and 131 with the last record's fraction must be dropped by the range rule and counted,
although a 12-bit difference, or a 13-bit difference without the bound on *k*, would put them within a quarter pitch.
Since the status count saturates in frame 4, the headers of frames 4 and 5 carry their counts (658 and 2).

These cases were checked against faults built into a copy of the J-lead tracker of release 1.4, which compared floored
positions. Each fault was run on the case as it stood before frames 4 and 5 were added, on the case as it then stood, in
which row 1 of frame 4 expected its second run as a record, and on cases that hold one of the new rows alone, to find the
row that detects it. The faults have not been run again on the exact comparison.

.. list-table:: Faults of the J-lead tracker
   :header-rows: 1

   * - Fault
     - Frames 0 to 3
     - Frames 4 and 5
   * - bound ``k[10:7] == 0`` removed
     - not detected
     - detected by frame 5
   * - difference taken in 12 bits, ``{k[5:0], fraction}``
     - not detected
     - detected by frame 5
   * - bound narrowed to ``k[10:6] == 0``
     - not detected
     - detected by frame 4, row 2
   * - positions compared with all 21 fraction bits of the sum
     - not detected
     - detected by frame 4, row 1
   * - ``P - P_last <= 16`` filtered
     - detected
     - detected by frame 4, row 1
   * - close decision registered one stage early, against the last record before its update
     - detected
     - detected by frame 4, rows 0 and 3, and row 2
   * - dropped-run count incremented one clock late
     - not detected
     - detected by frame 4, row 0
   * - last fraction loaded by every run
     - detected
     - detected by frame 4, rows 0 and 3

``reset_transfer`` is written by ``tests/gen_extra_cases.py`` and transfers a 64 x 16 template with six leads twice. In
the first part the update comes 2.0 us into a core reset of 22.8 us, and in the second ``rst_n`` falls about 1 ns after
the ring edge that took the update (1.045 ns at 8.51 ns and 1.100 ns at 7.40 ns), before the request has passed the
core's synchronizer. After each update the bench shifts 768 zero bits from the first ring edge after the hold window
without an update, so the ring is shifting when the reset ends, with 514 and 188 of those bits in. Both transfers must
be lost, so each frame after a reset keeps the default configuration, and two status captures show both ring counts at
0. A ring without the refusal and the cancel, as in release 1.4, copies the shifting ring after each reset, which stages
a frame size of 0 x 0, and neither packet comes in either revision (the first missing beat is the header at cycle 10,854
at 7.40 ns and 9,938 at 8.51 ns). A copy of the ring that refuses updates during a core reset but does not cancel an
open request fails the second part only. One that cancels but does not refuse passes, because the cancel on the next
ring edge comes while the core is still in reset. It has a run of its own at each period, so that its result does not
depend on the other reset cases, and adds 0.29 ms of simulated time to each revision (142 us at 7.40 ns and 146 us at
8.51 ns), 0.3 to 0.5 s of simulation a run.

Coverage and mutants
--------------------

The sign-off command measures coverage and draws mutants on the whole design file of each revision, in ``make signoff``
and in CI (bench, coverage and mutants of the base revision, bench and coverage of the J-lead revision, whose mutants only
``make signoff`` draws).

In sign-off runs s33 and s34 (and s35, the same) it measured 99.4% of lines and 98.8% of branches in each revision, and 29 of 30 mutants over
the whole design and 15 of 20 in the control logic, against bars of 26 and 14. The J-lead revision's draw holds the same
survivors as the base revision's, none of them in the J-lead change. Of release 1.5's eight survivors, six remain. The
mutant of the shared close-tag register is gone with the register, which is now the one-bit ``held_slot``, and the
inverted enable term of the intake's close line is not among the survivors of this draw. The flush sequencer's default
step (``flush_op = '0``) is excluded from coverage with its reason in the configuration, since the sequence never leaves
steps 0 to 14.

Each survivor below was traced in the RTL. The mutants of ``u_profile1.read_data``, ``u_sobel.gradient_valid``,
``u_line_buffer.bank_enable``, ``u_fit.walk_step_q`` and ``u_fit.g_factor[0].from_writeback`` were simulated with the
mutant switched on in the mutated design that the sign-off command writes, built with the bench in a scratch folder, and
every run passed (run m01).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run detects it
   * - ``u_profile1.read_data`` not reset
     - The register loads the macro output on every edge, so it differs only in the first cycle after a core reset, when it
       holds the last read data instead of 0. In that cycle the accumulator has no update in its last stage, the profile is
       being erased with zero data, and the tracker is idle, so nothing reads it.
   * - ``u_sobel.gradient_valid`` not reset
     - The register then loads ``sum_stage_valid`` on every edge, which the same reset holds at 0. A core reset lasts at
       least two ``clk`` edges (the synchronizer, or the minimum length while ``scan_mode`` is high), so the register is 0
       from the first edge in reset, as in the design. Its only readers are registers and clock gate enables of the
       projection, which are in reset until then. The status capture after a core reset added to ``reset_core`` does not
       detect it, as this predicts.
   * - two mutants of ``u_line_buffer.bank_enable``
     - They add a read of the fourth bank, (*y*-3) mod 4, in every beat of line 2 and later. The read changes only that
       macro's output and read register, which the line buffer does not select for the beat, and the next beat that uses
       the bank reads it again. The rule that a beat reads only banks (*y*-1) and (*y*-2) can be checked only at the macro
       pins. A checker bound to the line macro was refused by the sign-off command's design check (``bench/inside``), so the
       bench does not check it.
   * - ``u_fit.walk_step_q`` loaded with 4 at a frame start or cut
     - The walk is idle then, every use of the step is gated by the walk's active flag or its delayed copies, the lane
       offsets are loaded again in the walk's first cycle, and the walk's start loads 0.
   * - ``u_fit.g_factor[0].from_writeback`` inverted
     - Factor 0 then also takes every writeback to another register. It is read only at the commit, and the solve's fixed
       schedule writes it from the divider after the last writeback of the solve and before the commit.

Equivalence
-----------

The sign-off command's rtl check compares the synthesized netlist with the RTL. Where its proof does not close, it
compares the remaining points over 20,000 random cycles and says so in a note. On release 1.1 that note left about 204
compare points to the random cycles, most of them the projection's partial products (``u_projection.partial_high[*]`` and
``partial_low[*]``, each a sum of two products of a 12-bit operand and one byte of the row's direction). On the RTL of
release 1.2 it leaves 163 of 37,623 compare points, the projection's product sums (``u_projection.product_sum[*]``, each
the sum of two products of a 12-bit operand and a 16-bit direction), in run s15::

    note: not a full proof: 163 of 37623 compare points rest on 20000 random cycles (u_projection.product_sum[100],
    u_projection.product_sum[101], u_projection.product_sum[102] and 160 more)

The sign-off command simulates those points and does not prove them.

``make projection-proof`` proves every register of the projection unit on the netlist of the revision built
(``build/ltl/synth.v``, or ``build/jlead/synth.v`` with ``REVISION=jlead``). The unit's flip-flops and clock gates, with
their input cones up to the registers and ports around them, are cut out of the synthesized netlist and out of a
word-level reference of the RTL, and the equivalence checker compares the two cuts register by register from any state,
with ``scan_en`` held at 0. The registers at the cut become inputs named after them. Where the netlist holds a register
that resets to 1 in a flip-flop that resets to 0, and so holds its complement, the reference reads that input through an
inverter. The target fails unless the checker's report pairs every register of the cut one to one and leaves no compare
point open, undecided or on one side only. A missing report, a time-out or a refused job fails it too. Glitches on the
gated clocks and the reset are left to the crossing check, as in the equivalence of the placed netlist.

The final netlist is not cut, because its scan chains join the unit's flip-flops to those around it. The sign-off
command's equiv check proves it equal to the synthesized netlist, so the two proofs together cover the final netlist.

``make projection-proof-fails`` copies the netlist, swaps the gate nearest to the data input of
``u_projection.product_sum[10]`` that has a twin with the same pins (a NAND2 for a NOR2, or an AND2 for an OR2), and runs
the same proof on the copy. It passes only if the proof fails at the register that it changed.

.. list-table:: Projection proof
   :header-rows: 1

   * - Figure
     - Release 1.1 (synthesis of e66ffe6)
     - Release 1.2 RTL (synthesis of run r21)
   * - Registers paired and proved (flip-flops and clock gates)
     - 1,274 (1,267 and 7)
     - 742 (736 and 6)
   * - Compare points of the netlist (outputs, register inputs)
     - 3,922 (100, 3,822)
     - 2,326 (100, 2,226)
   * - Compare points open, undecided or on one side
     - 0
     - 0
   * - Time of the checker, of the target at eight threads
     - 1.6 s, 19.4 s
     - 1.8 s, 20.3 s
   * - Gate swapped by the failing copy
     - ``_084174_``, NAND2 to NOR2, two gates before ``partial_high[10]``: 11 points differ
     - ``_088690_``, NAND2 to NOR2, two gates before ``product_sum[10]``: 16 points differ, ``product_sum[10]`` to
       ``[25]``

The J-lead revision's netlist of release 1.1 gave the same figures as its base, with ``_084849_`` swapped.

Clock gates of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gating-proof`` proves every unit that release 1.3 changed equal at its ports to the same unit of release 1.2 (commit
bd668c0), with SBY and the smtbmc engine. A miter feeds both versions the same inputs and asserts every output equal
in every cycle, together with a few relations between the new control flops and the registers of both versions, which the
unit's file in ``tests/gating_proof/`` states. The clock gates run on the bench's gate model. Each unit is checked twice:
bounded from reset, with the package constants that set the intake's start-up count, the close delay and the launch
cycle shortened in both versions so that these events come within reach, and by induction from any state in which the
relations hold, with the package as it is, which covers every depth. The memory wrappers' macros are one shared model that
returns any value on a read and holds its output otherwise, as the kit's models do. Later repairs change what the result
output, the intake, the accumulators and the tracker do, so the reference of each is release 1.2's text with the same
repairs made without gates (the unit's patch in ``tests/gating_proof/``, such as ``ltl_result_out.patch``), and the proof
still judges only the gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Bounded from reset
     - Induction
     - Copy with one enable term out
   * - ``ltl_result_out``
     - 8 cycles, pass (149 s)
     - pass
     - fails in cycle 1 (``frame_start_valid`` out of the flags' enable)
   * - ``ltl_intake``
     - 24 cycles, pass
     - pass
     - fails in cycle 6 at the relation's count of stages left (close count one short)
   * - ``ltl_profile_accum``
     - 24 cycles, pass
     - pass
     - fails in cycle 4 at ``old_sum_word`` (older sum's gate shut)
   * - ``ltl_tracker``
     - 24 cycles, pass
     - signal by signal under the copies' relation, pass
     - fails in cycle 1 (one byte's row select held at row 0)
   * - ``ltl_sram_records``
     - 24 cycles, pass
     - pass
     - fails at the first edge after the reset (read flag reset to 0)
   * - ``ltl_sram_line``, ``ltl_sram_profile``
     - 24 cycles, pass
     - pass
     - fail in cycle 1 (read flop loaded only with a read)

``make gating-proof-fails`` runs the copies. The result output's bounded check passed 8 cycles in about three minutes and had
reached 10 of 24 when it was stopped after 30 minutes, so it stops at 8, where the shortened launch is already reached.
``scan_en`` is held at 0 for the result output, the intake and the accumulators: with it free every gate opens in scan
shift, as it must, and the gated registers load where release 1.2's held, which only scan shift sees. The result output
also sees ``frame_start_slot_ok`` only with ``frame_start_valid``, as the intake gives it, because the flags by slot that
it clears are clocked through a gate that opens on the frame start. ``scan_mode`` and the reset are free inputs. The
tracker's induction closed with neither solver in several minutes, so its copies' relation is proved on release 1.3 alone
and the two versions are then matched signal by signal. The top level only wires ``scan_en`` to the units and was not
checked as a whole. The equivalence checker was tried first and found no relation between the registers
(``tools/README.rst``).

The intake of release 1.4
-------------------------

Release 1.4 restructures the intake's first stage for the 7.40 ns period and changes no other unit. ``make timing-proof``
proves the synthesized intake equal to release 1.3's text (commit 7da1185, with the later slot repair of
``tests/gating_proof/ltl_intake_release13.patch``) with the equivalence checker, from a reset with ``scan_en`` held at 0,
and ``make timing-proof-fails`` shows it rejecting a copy with one term of the close line's enable changed; both run in
CI. ``tests/gating_proof/run_proof.py --unit ltl_intake --old 7da1185`` also proves the two texts
equal at the intake's ports, from reset over 24 and 64 cycles and by induction over six steps from any state in which the
two versions' registers, which keep their names, agree; with its built-in broken copy and with three copies with one
fault each in the new compares (the inner width without the frame start's configuration, the start compare on the
registered width, a one-beat first line) it fails at a port or register that the fault reaches. Against release 1.2 the
intake keeps its relation of the gating proof, and ``make gating-proof`` passes on it unchanged.

The fit engine's rewrites that were tried for 7.40 ns, and not taken, could be proved only for the divider alone. The
fit engine as a whole did not finish its bounded check past the first cycles in 20 minutes (see the specification's
Timing budget).

Resets at 7.40 ns
-----------------

The 7.40 ns cases apply the core reset at its minimum of four cycles wherever a case asks for the minimum
(``reset_core_740``, ``reset_random_740``); the 8.51 ns cases keep three. The model refuses a shorter core reset at either
period. ``reset_status_740`` (7.40 ns only, in the run of ``reset_core_740`` and ``reset_ring_740``) launches a 64 x 16
frame's packet at cycle 7,800, lets the ring take the status snapshot at ring edge 1,447 (57,843.0 ns), starts a four-cycle
core reset 0.1 ns after that edge, and captures the status at cycle 8,052, 230 cycles after the reset, where the core
fields must read 0. One ring edge sees the status request low. The core's first request after the reset meets the
acknowledge from before it and is dropped, and the second, which the core makes until the ring reports the cleared copy,
crosses. A copy of the case with a three-cycle reset also passes, and 68 runs over every start cycle of the crossing with
both lengths pass. A copy of the RTL without the second request fails both (the capture shows 0x0001000000216200, the
fields of the packet before the reset), and no other run detects it.
