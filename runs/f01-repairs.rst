f01: repairs of release 1.4
===========================

Release 1.4's RTL (frozen at commit c24d50d) showed five faults at its ports. Each is mended at its cause, and each has a
case of its own, written by the generators from the reference model: ``slot_release``, ``fit_flush``, ``reset_transfer``,
``launch_rules`` and ``jlead_quarter``, with their twins at 7.40 ns. f01 ran the bench of the repaired tree twice with
``tests/run_bench.sh``: on the repaired RTL, and on the RTL of c24d50d with the repaired tree's cases and design files
(a worktree of 6687f0e, whose RTL and J-lead patch equal c24d50d's, with ``tests/cases``, both design files and the bench
script copied in). Error counts below are the bench's, per case.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - c24d50d, both revisions, 8.51 and 7.40 ns
     - Repaired RTL
   * - ``slot_release``
     - a tag's tracked flag set again in the cycle of its release, so the next frame of the tag lost cause 5 and freed its
       slot while its walk ran
     - 42 errors: frame 9's causes 2 and 6, frames 10 to 12 header-only, the legal frames after part (b) with cause 3
     - pass
   * - ``fit_flush``
     - a row-change flush that met a running flush restarted the sequencer, so the first row lost its remaining terms
     - 4 errors: fit finish and fit beats 1, 2 and 4 of frame 0
     - pass
   * - ``reset_transfer``
     - a ring update taken during a core reset, and a request left open over one, copied after the reset from a ring
       that was shifting
     - 13 (8.51 ns) and 14 (7.40 ns) errors: neither packet comes, the capture reads 0
     - pass
   * - ``launch_rules``
     - snapshot taken at an unsent launch; a seventh frame end before the first launch queued; no cause 6 for a fit that
       starts in its own launch cycle; frame ends of the last two cycles missing from the frames count; bit 8 of a frame
       end dropped after the launching frame's end
     - 10 errors: captures 1 to 5 and frame 4's header
     - pass
   * - ``jlead_quarter`` (J-lead revision)
     - positions floored to 1/64 lead before the quarter pitch compare
     - 14 (8.51 ns) and 17 (7.40 ns) errors: 9 records, 7 dropped runs, 3 passes where 8, 0 and 1 are due
     - pass

The same run on c24d50d also fails ``reset_core_740`` and ``jlead_740`` (1 and 3 errors), whose twins the model now writes
with the repaired rules, and passes the locked copies of ``reset_core`` and ``jlead``, which state the old rules. On the
repaired RTL both revisions pass 11 of 12 runs, and the twelfth, the locked copies' run, fails as listed::

    MISS +test=reset_core +period_ns=8.51   listed locked case reset_core: BENCH FAIL: cycle 15558 beat 18: expected
         0004818000000000 ... (records=6), got 0404000000000000 ... (causes=80 records=0)
    MISS +test=jlead+reset_core +period_ns=8.51   listed locked case jlead reset_core: BENCH FAIL: cycle 47286 beat 360:
         expected ... passes=3 records=125, got ... passes=2 records=124
    22 passed, 0 failed, 2 listed misses, 71.9 s of simulation

On c24d50d the script counts the two locked runs as failures, since a listed case that passes must leave the list::

    13 passed, 11 failed, 0 listed misses, 80.1 s of simulation

Causes and mends
----------------

Slot release. ``end_request`` takes the tracking end in its own cycle, so a frame whose packet end came first was released
in that cycle, while the tracked flag of its tag took the tracking end again. The flag now clears with the release. The cause
flags by tag had the converse fault: a cause that came in the cycle of a new start of the same tag went to the new frame, and
now goes to the waiting frame's frozen copy. The packet end and missing packet flags cannot be set and released for one
frame in one cycle and are unchanged. The launch of a frame without a slot also touched the per-tag state of a later frame of
its tag (fit cut, stop record, dropped-run count), and now leaves it alone.

Fit flush. A request that meets a running flush now waits in a one-entry register with its row and starts in the cycle after
the running flush's last step. Requests of pass 1 come at least 8 cycles apart and any three at least 528, so the wait is at
most 7 cycles and never meets another waiting request; the final flush at the tracking end never waits and still ends by
timer 15, before the solve reads the sums. No cycle of the fit moves. Three assertions in ``ltl_fit`` hold this; the first
fails on c24d50d at every gap of 8 to 14 cycles, and the other two were seen to fail on deliberately broken copies.

Ring transfer over a core reset. The ring now keeps its own copy of the core reset (``u_core_reset_ring``), cleared by
``rst_n`` and released two ring edges after it. While it is low the ring refuses updates and drops an open request. Two
partial mends were tried on scratch copies: refusing updates without cancelling an open request still failed part (b);
cancelling the request but still taking the update passed. The locked case ``reset_core`` expects its update inside an
80-cycle core reset to be served, which the requirements no longer allow.

Launch rules. The queue counts an entry as waiting until its header cycle, so a seventh frame end in the two cycles before
the first launch is dropped. The snapshot is taken only at a sent launch, the frames count and bit 8 again two cycles later
to take the frame ends of the last two cycles, and bit 8 comes from one flag since core reset. The invalid count grows at
every launch. A fit that would start in its own frame's launch cycle is cut at its start and gets cause 6.

The reference model showed bit 8 of a frame end dropped after frame F's end only from the snapshot of the next frame that
ended, and counted only the walks of F and earlier frames in F's snapshot, where the specification counts every event up
to the launch. The model now takes both from every event up to the launch cycle; no committed case changed with it, and
``launch_rules`` gained three captures that tell the rules apart.

J-lead quarter pitch. The check stage compares the run's lead sum with the last record's exactly below the 1/64 lead
position, from bits 14 to 8 of the sums and the low six bits of ``centre2 x pitch_inverse`` (the specification's J-lead edge
filter gives the proof). The change takes 42 flops and 359 patch cells, and the bank beside the check stage grows to 9 x 7
clusters (runs r23, r24, e10 and e11 in ``runs/e10-jlead-exact.rst``).

Left open
---------

- A busy drop for an older frame that comes after a new frame of the same tag has started still lands on the new frame. It
  needs frames of one beat.
- A status crossing that is waiting and starts between a sent launch and the second copy two cycles later carries a frames
  count and bit 8 without the frame ends of those two cycles. The next crossing carries the complete snapshot.
- In Verilator with every register starting at 0, the core reset's synchronizer starts low and never falls, so the ring's
  clock-gated registers (staged, slot, ring) never take their reset values, and a frame with no transfer before it fails.
  Silicon clears them on the reset level, and every case transfers a template first. The ring's gates do not open in reset
  as the gates of the power recovery do.
