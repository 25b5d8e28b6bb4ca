f02: repairs of release 1.5
===========================

Release 1.5 (commit d6c93d3) showed three faults at its ports, in both revisions. Two come from one cause: the back end
named a frame by its three-bit tag, which repeats every eight frame starts, in events that can come later than that or
while two frames of one tag hold both slots. The third is the status crossing, which could copy half of one snapshot.
Each fault has a case written by the generators from the reference model, with its twin at 7.40 ns.

Causes and mends
----------------

``tag_slot_release``: frames 1 and 9 both have tag 1 and hold both slots. The ring freed every busy slot whose tag matched
the packet end's, so frame 1's release at its tracking end freed frame 9's slot too. Frame 10 took it and loaded its
back-end configuration (a second template) before frame 9's walk, which then found 1 record and 1 dropped run where its own
template gives 3 records and none. Freeing only the older slot of the tag in a trial gave the due output.

``tag_frame_close``: 65,536 one-beat frames, one cycle apart. The tracker marked every tracked frame of the close's tag
closed, so the close of frame 8691, which had no slot, ended the tracking of frame 8707 (same tag) 17 cycles early and
released its slot. From then on frames took slots that were held, and frame 11201, the first wrong header, carries causes
1, 2 and 7 (a fit ran) where 1, 2 and 3 are due. A trial that ignored a close within the close delay of an entry's start
passed, but matched no close to its own frame.

Both are mended at the cause. A frame that holds a slot keeps it from its start to its release, and every event of the
frame comes before the release (a fit stop of a frame with no launch is cleared by the next holder's start), so the slot
names the frame exactly. Every back-end event now carries the slot: the intake's close events (a frame without a slot
sends none), the start marker down the pixel pipeline to the accumulators, the tracker's entries and rows, the fit
engine's launch cut, the result output's flags and the ring's release. The same change ends a busy drop of an older frame
landing on a newer frame of its tag, which release 1.5 listed as found and not mended.

``status_crossing``: two bursts of eight one-beat frames, so that six header-only packets leave in consecutive cycles, and
exact captures 30 cycles after each burst's first header. The result output loads the causes, invalid count, finish and
passes at a sent launch and the frames count and bit 8 two cycles later, and the ring started a crossing whenever one was
pending, so a crossing that started in those two cycles copied one launch's causes with an earlier frames count. A crossing
now starts only when no launch was sent in the two previous cycles. A burst holds a start back by at most 10 cycles (the
queue holds six launches), so the lag stays within the interface's figures. The model emulates the handshake exactly for
captures that a case marks as exact, since every other capture inside the crossing's lag is refused.

Runs
----

f02 ran each new case alone on the bench built from the RTL and J-lead patch of d6c93d3, with this tree's cases and design
files (a worktree with ``rtl/`` and ``eco/jlead.patch`` checked out from d6c93d3), and ``tests/run_bench.sh`` on the
repaired RTL. Error counts are the bench's.

.. list-table::
   :header-rows: 1

   * - Case
     - d6c93d3, both revisions, 8.51 and 7.40 ns
     - Repaired RTL
   * - ``tag_slot_release``
     - 4 errors: frame 9's header (records 1, dropped 1 against 3 and 0), then its missing records
     - pass
   * - ``tag_frame_close``
     - 44 errors, the first at frame 11201 (causes 1, 2, 7 against 1, 2, 3)
     - pass
   * - ``status_crossing``
     - 2 errors: capture 1 reads frames 12, invalid 3 against the whole snapshot of frames 15, invalid 6; capture 2 reads
       frames 15, invalid 9, causes 1, 2, 7 with finish 157 against frames 15, invalid 10, causes 1, 2, 3
     - pass

::

    FAIL +test=fit+...+tag_slot_release+tag_frame_close+status_crossing +period_ns=8.51   BENCH FAIL: cycle 13274 beat 7:
         expected 0c0400c000009000 (header tag=1 causes=80 records=3 dropped=0 frame=9), got 0c04004010009000 (records=1
         dropped=1 frame=9)
    20 passed, 4 failed        (d6c93d3)
    24 passed, 0 failed        (repaired RTL, commit 52fa00d)

Every other run passes on both, the locked cases ``jlead`` and ``reset_core`` at 8.51 ns included, which the lock now
holds with the repaired rules of release 1.4.

The issue that reported ``tag_frame_close`` named frame 11500. With starts one cycle apart launches leave in groups of
six 2,800 frames apart, so frame 11500 gets no header. The first header that differs is frame 11201's.

Not checked here: the cases on the netlists, which the sign-off runs of release 1.6 simulate, and the narrow-frame
disagreement between model and RTL that the review of the change found (``doc/design_review.rst``, F-4), which is older.
