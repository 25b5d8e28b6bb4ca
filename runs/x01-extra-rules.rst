x01 and x02: the DRC deck's extra rules on both final layouts
=============================================================

The release bar of the sign-off command leaves the kit's extra rules out above 10,000 cells, and both sign-off
configurations do the same, so the extra rules ran as runs of their own, each with its own output folder and configuration
(``signoff/ltl_extra.toml`` and ``signoff/ltl_eco_extra.toml``, which differ from the sign-off configurations only in
``extra_rules = true``)::

    signoff run signoff/ltl_extra.toml --only drc -j 8 --out ...        x01, base layout r15, commit 717e211
    signoff run signoff/ltl_eco_extra.toml --only drc -j 4 --out ...    x02, J-lead layout e03, commit 9b16183

Both started early in the session, beside the other work, on copies of the layouts whose sums are recorded in
``runs/base-layout.sha256`` (base) and in ``runs/e01-jlead-eco.rst`` (J-lead: DEF 03196d81b98e, GDS 57e1eef42267). The deck
runs the main rules in three parts and the extra rules in six, each part of the extra rules on one core.

.. list-table::
   :header-rows: 1

   * - Part
     - x01, base
     - x02, J-lead
   * - Main rules (front, back, wells)
     - no marker, 8 min each
     - no marker, 10 min each
   * - Extra parts 1, 2, 3, 5
     - 0 errors each, 9 to 21 min
     - 0 errors each, 10 to 20 min
   * - Extra part 0
     - 0 errors, 3 h 22 min
     - 0 errors, 3 h 24 min
   * - Extra part 4 (latch-up rules LU.c and LU.c1)
     - 0 errors, 5 h 26 min
     - still running at the landing, after 5 h
   * - Verdict of the run
     - ``PASS drc``, the other checks not run (``--only drc``)
     - none, the run had not ended

Every extra rule is clean on the base layout. On the J-lead layout every part that ended found no violation, but the
latch-up part had not ended when the release landed, and the landing stops it, so the latch-up rules LU.c and LU.c1 stay
unchecked on the J-lead layout, whose 125 new cells lie in free sites of the base layout that passed them. The part runs on one core, here
beside the session's other runs for over five hours (19,586 s on the base layout), and the runs could start only once each layout was fixed. The same part
ran clean in 4 h 27 min on the layout of the frozen RTL (run s04), which differs from r15 by the two later RTL fixes.

x03 and x04: release 1.1
------------------------

The spare cells change the base layers, so both release 1.1 layouts needed the extra rules again, on copies of the layouts
whose sums s12 to s14 gave again. x04 (J-lead layout e06, ``signoff/ltl_eco_extra.toml``, ``-j 4``) started at 11:04 beside
the sign-off runs s12 and s13, and so did a first x03 (base layout r18, ``signoff/ltl_extra.toml``). The machine's 47 GB ran
down to 2 GB free, so the first x03 was stopped after 14 minutes, and the extra-rule processes were given the highest
out-of-memory score to keep the sign-off runs. At 11:32 the kernel killed x04's part 0 (3.7 GB)::

    Out of memory: Killed process 31902 (klayout.bin) total-vm:4165812kB, anon-rss:3678224kB ... oom_score_adj:1000

x03 was started again at 12:18, once s12 and s13 had ended. The J-lead layout has every cell of the base layout in the same
place (sign-off ``frozen``, base layers), so the rules that read only the front-end layers find the same shapes on both.

.. list-table::
   :header-rows: 1

   * - Part
     - x03, base (r18)
     - x04, J-lead (e06)
   * - Main rules (front, back, wells)
     - no marker
     - no marker, 8 to 9 min each
   * - Extra parts 1, 2, 3, 5
     - 0 errors each
     - 0 errors each, 10 to 20 min
   * - Extra part 0
     - 0 errors, 2 h 53 min
     - killed by the kernel for memory, not checked
   * - Extra part 4 (latch-up rules LU.c and LU.c1)
     - still running at the landing, started at 12:18
     - still running at the landing, started at 11:04
   * - Verdict of the run
     - none, the run had not ended
     - none, the run had not ended

So at the landing of release 1.1 the latch-up rules LU.c and LU.c1 are unchecked on both layouts, and the rules of part 0 on
the J-lead layout. Part 0 was clean on the base layout, and the J-lead layout differs from it only in metal and vias. The latch-up part takes about five and a half hours on one core on this die, and could start only once
each layout was fixed, at 11:04 at the earliest, five hours before the landing.
