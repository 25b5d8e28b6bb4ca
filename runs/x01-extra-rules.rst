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

So at the landing of release 1.1 the latch-up rules LU.c and LU.c1 were unchecked on both layouts, and the rules of part 0 on
the J-lead layout. Part 0 was clean on the base layout, and the J-lead layout differs from it only in metal and vias. The latch-up part takes about five and a half hours on one core on this die, and could start only once
each layout was fixed, at 11:04 at the earliest, five hours before the landing.

x05: release 1.1 again
----------------------

Release 1.1's layouts were rebuilt from commit e66ffe6 (b04), to the sums of r18 and e06, and the extra rules ran on copies
of them from 20:30, each run with its own output folder (``signoff/ltl_extra.toml`` and ``signoff/ltl_eco_extra.toml``,
``-j 6``), before any other run. The kernel's
out-of-memory score of these runs was set to 500, and of every later extra-rules run to 1000, so that a shortage would
stop a later run first.

.. list-table::
   :header-rows: 1

   * - Part
     - x05, base (r18)
     - x05, J-lead (e06)
   * - Main rules (front, back, wells)
     - no marker
     - no marker
   * - Extra parts 1, 2, 3, 5
     - 0 errors each
     - 0 errors each
   * - Extra part 0
     - 0 errors, 3 h 7 min (11,195 s, 5.1 GB)
     - 0 errors, 3 h 13 min (11,579 s, 5.2 GB)
   * - Extra part 4 (latch-up rules LU.c and LU.c1)
     - 0 errors, 4 h 59 min (17,963 s)
     - 0 errors, 4 h 54 min (17,656 s)
   * - Verdict of the run
     - ``PASS drc``, the other checks not run (``--only drc``)
     - ``PASS drc``, the other checks not run (``--only drc``)

x06 and x07: release 1.2
------------------------

The base layout of release 1.2 was fixed by its sums at 22:39 (b05), and a first x06 on the r22 layout, started at 21:58,
was stopped at 22:27, when the machine ran down to 3 GB free beside sign-off run s15; none of its parts had ended. x06 (base,
b05) and x07 (J-lead e07, the change on b05, whose sums s16 gave again) started at 23:42. At 23:56, with sign-off run
s16 beside them and 6 GB left, their parts 0 and 4 were stopped, and each run ended there with the front rules and part
5 of x07 still open. Both were started again at 00:47, and every part but 0 and 4 ended clean; those two were stopped at
01:51, so each run's verdict is ``FAIL drc`` for the stopped parts alone.

.. list-table::
   :header-rows: 1

   * - Part
     - x06, base (b05)
     - x07, J-lead
   * - Main rules (front, back, wells)
     - no marker, 10 min each
     - no marker, 9 to 10 min each
   * - Extra parts 1, 2, 3, 5
     - 0 errors each, 11 to 21 min
     - 0 errors each, 10 to 21 min
   * - Extra part 0
     - stopped at 01:51, not ended
     - stopped at 01:51, not ended
   * - Extra part 4 (latch-up rules LU.c and LU.c1)
     - stopped at 01:51, not ended
     - stopped at 01:51, not ended

Release 1.1 is now clean under every extra rule on both layouts. On release 1.2's layouts part 0 (over three hours on one
core) and the latch-up part (about five hours) are unchecked, since the layouts were fixed late in the work and neither
could end before the release was made. Every other extra rule is clean on both.

x08 to x11: release 1.2 finished, release 1.3 started
-----------------------------------------------------

x08 (base, b05) and x09 (J-lead, e07) ran the extra rules on release 1.2's layouts again at 03:37, each with its own output
folder, from copies of the layouts whose sums match ``runs/base-layout.sha256`` of release 1.2 and the J-lead sums of s16.
They ran beside the power recovery's layout and sign-off runs, with a higher out-of-memory score than those.

.. list-table::
   :header-rows: 1

   * - Part
     - x08, base 1.2
     - x09, J-lead 1.2
   * - Main rules (front, back, wells)
     - no marker
     - no marker
   * - Extra parts 1, 2, 3, 5
     - 0 errors each
     - 0 errors each
   * - Extra part 0
     - 0 errors, 11,652 s
     - 0 errors, 11,707 s
   * - Extra part 4 (latch-up rules LU.c and LU.c1)
     - 0 errors, 18,256 s
     - 0 errors in the part's log, 18,577 s, no verdict (see below)
   * - Verdict of the sign-off command
     - ``PASS drc 3 of 3 items passed, 18649 s``
     - none: the command was killed for memory

x10 on release 1.3's base layout was first started at 05:18, as soon as its sums were fixed (p06), and was stopped at
06:04, when the machine ran down to 2 GB free beside the two sign-off runs s18 and s19; none of its parts had ended. x10
and x11 (J-lead, e09) were started again at 07:41 on the layouts of s20 and s21, whose sums are those of
``runs/s18-signoff.rst``, once both sign-off runs had ended.

x08 ended with ``PASS drc``, so release 1.2's base layout is now clean under every extra rule, latch-up included. x09's
sign-off command (the Python process that runs the parts and judges them) was killed by the kernel for memory at about
07:13, beside the sign-off runs s20 and s21, while its KLayout parts ran on: the logs of extra parts 0 to 5 each end with
``Number of DRC errors for maximum rule set: 0`` (the latch-up part ``Rule LU.c: 0 error(s)`` and ``Rule LU.c1: 0
error(s)``), but no verdict was given and the markers were not judged, so on release 1.2's J-lead layout part 0 and the
latch-up part count as unchecked. That layout keeps the base layout's cells and front-end layers, which x08 passed.

x10 and x11 had not ended when release 1.3 was made, so every extra rule is unchecked on both layouts of release 1.3.


x12 to x15: release 1.3 again, release 1.4
------------------------------------------

x12 (base) and x13 (J-lead) ran the extra rules on release 1.3's layouts again, from copies whose sums match s20's and
s21's, each with its own output folder, started in the first minute of the 135 MHz work (10:24)::

    signoff run signoff/ltl_extra.toml --only drc -j 4 -D build=<copy of s20's layout> --out x12/out-ltl
    signoff run signoff/ltl_eco_extra.toml --only drc -j 4 -D build=<copy of s21's layout> --out x13/out-jlead

Their memory was sampled every 5 s as the sum over their processes: each peaked at 15.7 GB while the main rules and the
short parts ran together (10:34 to 10:55), and held about 8.7 GB while part 0 and the latch-up part ran alone, 5.5 GB once
part 0 had ended. A sign-off run (s22) peaked at 15.6 GB. The machine has 47 GB, so two extra-rule runs in their first
half hour beside two sign-off runs would not fit. x12 and x13 were given a high out-of-memory score and the sign-off runs a
low one, so that the kernel would stop the extra rules first; two sign-off runs and both extra-rule runs together brought
the machine within 0.3 GB of its memory at 12:59, and no process was killed.

.. list-table::
   :header-rows: 1

   * - Part
     - x12, base 1.3
     - x13, J-lead 1.3
   * - Main rules (front, back, wells)
     - no marker
     - no marker
   * - Extra parts 1, 2, 3, 5
     - 0 errors each
     - 0 errors each
   * - Extra part 0
     - 0 errors, 12,725 s
     - 0 errors, 12,996 s
   * - Extra part 4 (latch-up rules LU.c and LU.c1)
     - 0 errors, 19,493 s
     - 0 errors, 19,479 s
   * - Verdict of the sign-off command
     - ``PASS drc 3 of 3 items passed, 19900 s``
     - ``PASS drc 3 of 3 items passed, 19890 s``

Both ended at 15:56, so release 1.3 is clean under every extra rule, latch-up included, in both revisions.

x14 (base) and x15 (J-lead) run the extra rules on release 1.4's layouts, from copies whose sums are those of
``runs/s22-signoff.rst``, with the same commands. They were started at 14:30 and 14:46, once s23 had ended and s24 had
passed its largest step, since beside two sign-off runs and x12 and x13 the machine had no room for them. The latch-up part
takes about five hours on one core, so neither can end before release 1.4 is made, and every extra rule counts as
unchecked on release 1.4's layouts.
