s04 to s06: whole sign-off runs, and the deck's extra rules
==========================================================

s04 is the sign-off step of ``make signoff`` in a fresh clone of commit 99e995d (the frozen RTL, layout r12). Every check but
drc had passed after 18 minutes, as in s03. The DRC deck runs in parts, and the parts of its extra rules run on one core each.
Front end, back end, wells and five of the six extra parts found no violation. The longest clean part took 2 h 47 min::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 10037.41 seconds

The sixth part holds the latch-up rules LU.c and LU.c1. It was still running after 3 h 37 min of CPU when the layout of the
dropped-run fix was ready, and it was left running beside the later runs. It finished clean after 4 h 27 min, and s04 ended
with ``SIGNOFF PASS ltl: 28 passed`` with every extra rule run (the lock was not compared in that clone)::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 16027.33 seconds

s05 is ``make signoff`` in a fresh clone of commit d71a793, which has the dropped-run fix and the kept outline. The flow rebuilt
layout r14 to the same figures (setup +0.994 ns, hold +0.017 ns, 1,414,428 um2 of cells). The project's own checks passed on it:
hand-off views, floorplan and scan targets (and the check's failure on its bad case), tracker leaves (213, the fullest with six
sinks), the scan shift through all eight chains (12,801 flops, 3,530 shift cycles) and the four-state check. Its sign-off step
passed every check but drc, which had reached the extra rules, and was stopped after 1 h 50 min in them, because the latch-up
part could not end within the session.

The release bar of the sign-off command leaves the extra rules out for a design of over 10,000 cells. The configuration now
does the same (``[decks] extra_rules = false``, printed by every run), and s06 ran the whole sign-off again on the layout of
s05, from commit 5a91b48::

    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ltl: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone outside the project's workspace. In the working copy, ``signoff run
signoff/ltl.toml --only lock`` passed (2 of 2 items) on the same commit. s06 recorded ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - s03 (r10)
     - s06 (r14)
   * - Setup WNS, slow corner
     - +0.788 ns
     - +0.714 ns
   * - Hold WNS, fast corner
     - +0.063 ns
     - +0.065 ns (shift), +0.077 ns (func)
   * - IR drop, VDD and VSS
     - 0.05% and 0.05%
     - 0.056% and 0.063%
   * - Power, workload, typical corner
     - 
     - 46.2 mW
   * - Coverage, lines and branches
     - 99.4% and 98.6%
     - 99.4% and 98.6%
   * - Mutants, all and control
     - 28 of 30, 14 of 20
     - 28 of 30, 14 of 20

Not checked: the kit's extra rules on layout r14, and the density rules, since the block carries no metal fill (the chip's fill
covers it). The extra rules on the nearly equal layout r12 are as given above.

s07 ran ``make signoff`` from a fresh clone of commit 961bb42, beside the project's workspace so that the lock was compared.
Every step passed: the flow rebuilt layout r14 to the same figures, the hand-off views, the floorplan check and its failure on
the bad case, the tracker leaves, the scan shift, the four-state check, and the sign-off with ``SIGNOFF PASS ltl: 29 passed``
(lock included). Its figures equal those of s06, and the ``runs/signoff.csv`` that it wrote equals the committed one.

s08 ran ``make signoff`` the same way from commit d808521, with the reused-tag fix (layout r15). Every step passed, and the
sign-off ended with ``SIGNOFF PASS ltl: 29 passed`` (lock included): setup +0.766 ns (func, slow corner), hold +0.066 ns (fast
corner, both modes), IR drop 0.051% and 0.050%, 44.7 mW on the workload, coverage 99.4% and 98.6%, mutants 28 of 30 and 14 of
20, 212 tracker leaves of at most six sinks, and the scan shift through 12,801 flops. It recorded ``runs/signoff.csv``.
