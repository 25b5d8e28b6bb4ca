s31 to s35: release 1.6 laid out and signed off
================================================

Release 1.6 changes the RTL (``runs/f02-repairs.rst``), so both revisions were laid out again. A trial layout of the
repaired RTL before the status repair (r28, commit bd07eb5, ``make final`` and ``make final REVISION=jlead`` in a clean
clone) closed at +0.239 ns of setup with 0 router violations, and the J-lead change on it (e15) at +0.248 ns with 469
spares and no cell added or moved, so the flow, the spare bank and the change stage needed no change for the new RTL.

s31 and s32 were ``make signoff`` and ``make signoff REVISION=jlead`` from clean clones of 52fa00d. Both built the same base
layout (``final.def`` 3062d232db13), whose sums differ from release 1.5's, so the base sum check had to fail. They were
stopped after the layout, and commit 2a196ab records the new sums in ``runs/base-layout.sha256``.

s33 and s34 are ``make signoff`` and ``make signoff REVISION=jlead`` with ``SIGNOFF_ARGS="--record -j 4"`` from clean clones
of 2a196ab, with the lock compared. Both rebuilt the base layout to the recorded sums. The base revision signs off::

    SIGNOFF PASS ltl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL ltl_eco (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

Every own step of ``make signoff`` passed in both runs (layout, base sums and their failing copy, hand-off views,
floorplan and its failing copy, tracker leaves, scan shift, four-state check, loops, hand-off check and its failing copy).
The J-lead revision failed only the frozen check::

    FAIL  frozen       4 of 6 items passed, 426 s
            fail clock_tree: 11 changes: spare_006_sdfrbpq_1_0 (removed), spare_018_sdfrbpq_1_0 (removed), ...
            fail listed: 11 frozen.except names that match no change: spare_054_sdfrbpq_1_0, spare_107_sdfrbpq_1_0, ...

The exception list of ``signoff/ltl_eco.toml`` names the 42 spare flops that the change takes, and it still named those of
release 1.5's layout. Commit 891193c lists those of the new layout (``build/jlead/spares_used.txt``), and the frozen check
alone then passes on s34's databases (6 of 6 items, 103 s). s35 is ``make signoff REVISION=jlead`` with the same
arguments from a clean clone of 891193c. It rebuilt s34's layouts to the same sums (J-lead ``final.def`` d9acb93d119d) with
the same figures, and signs off the J-lead revision, every own step PASS::

    PASS  frozen       6 of 6 items passed, 307 s
    SIGNOFF PASS ltl_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s29 (base 1.5)
     - s33 (base 1.6)
     - s30 (J-lead 1.5)
     - s34 (J-lead 1.6)
   * - setup, func, slow (ns)
     - +0.026
     - +0.194
     - +0.026
     - +0.194
   * - hold, worst mode, fast (ns)
     - +0.033
     - +0.046
     - +0.032
     - +0.046
   * - power on the workload (mW)
     - 40.01
     - 39.26
     - 40.31
     - 39.56
   * - standard-cell area (um2)
     - 1,325,916
     - 1,309,458
     - 1,325,916
     - 1,309,458
   * - synthesized and placed cells
     - 55,746 and 71,413
     - 55,142 and 69,741
     - 56,166 and 71,413
     - 55,708 and 69,741
   * - coverage, lines and branches
     - 99.4% and 98.8% (without the locked run)
     - 99.4% and 98.8%
     - the same
     - 99.4% and 98.8%
   * - mutants, all and control
     - 28 of 30, 14 of 20 (without the locked run)
     - 29 of 30, 15 of 20
     - the same
     - 29 of 30, 15 of 20

The worst setup path is still the projection's product sum (``u_projection.start_y[11]`` to ``product_sum[56]``), and the
smaller RTL placed with 1,672 fewer cells. The bench's runs took 54 s (base) and 47 s (J-lead) of simulation.

CI (ci6) ran ``.ci/run`` with an empty home on a clean clone of 72db45b beside s33 and s34: 15 of 15 steps in 1,069 s, the
function step with bench, coverage and mutants on the whole design file in 600 s. ci7, on a clean clone of 5add098 beside
s35 and x19, passed 15 of 15 steps in 1,120 s, and ci8, on a clean clone of 7d0963a alone, 15 of 15 in 1,017 s.

x19 ran ``signoff run signoff/ltl_extra.toml --only drc -j 4`` on s33's base layout from 17:29, beside s35, and x20
``signoff run signoff/ltl_eco_extra.toml --only drc -j 4`` on s35's J-lead layout from 18:34. Both were stopped at 20:05 for
this landing with no verdict, each with the latch-up part (part 4, rules LU.c and LU.c1) still running, and x20 with part 0
too. Every part that ended left an empty report: the main rules and extra parts 0, 1, 2, 3 and 5 on the base layout, and
the main rules and extra parts 1, 2, 3 and 5 on the J-lead layout. The latch-up rules on both layouts, and part 0 on the
J-lead layout, stay unchecked on release 1.6.
