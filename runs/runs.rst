Runs
====

One row a run, newest last. Slack is at the slow corner in mode ``func`` (setup) and at the fast corner (hold), in ns. Before
the clock tree, clocks are ideal and hold is shown as found, before any hold repair. Area is standard-cell area in mm2 without
the macros (0.992 mm2). A record of each run that decided something is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - a466875
     - synthesis, FIT_LANES 2, 3, 4
     - 
     - 
     - 
     - 
     - 
     - 1.069
     - ``r01-first-synthesis.rst``
   * - r02
     - e5c51f0
     - detailed placement, scan inputs timed
     - -11.25
     - 
     - 
     - 
     - 
     - 
     - ``r02-placement.rst``
   * - r03
     - e5c51f0
     - detailed placement, tracker room as a low-density region
     - -0.099
     - -0.099
     - 
     - 
     - 
     - 
     - ``r02-placement.rst``
   * - r04
     - e5c51f0
     - detailed placement
     - +0.700
     - 0
     - -0.706
     - 
     - 
     - 1.318
     - ``r02-placement.rst``
   * - r05
     - 6d13ff7
     - detailed route, Metal5 straps 1.6 um
     - +1.278
     - 0
     - +0.059
     - 0
     - 5693
     - 1.381
     - ``r05-route.rst``
   * - r06
     - 6d13ff7
     - ECO stage, Metal5 straps 1.2 um
     - +1.378
     - 0
     - +0.066
     - 0
     - 0
     - 1.370
     - ``r05-route.rst``
   * - r07
     - 6d13ff7
     - clock tree, leaves of six everywhere (stopped by the leaf check)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r05-route.rst``
   * - r08
     - 6d13ff7
     - ECO stage, leaf split fallback
     - +1.289
     - 0
     - +0.026
     - 0
     - 0
     - 1.375
     - ``r05-route.rst``
   * - r09
     - 6d13ff7
     - ECO stage, repair keeps logic, scan_en tree kept
     - +1.237
     - 0
     - +0.018
     - 0
     - 0
     - 1.401
     - ``r05-route.rst``
   * - s01
     - 6d13ff7
     - sign-off on a layout between r08 and r09
     - -11.41
     - -76.6
     - 
     - 0
     - 0
     - 
     - ``s01-signoff.rst``
   * - r10
     - a64ec17
     - ECO stage, scan data bounded in func
     - +1.041
     - 0
     - +0.066
     - 0
     - 0
     - 1.405
     - ``s01-signoff.rst``
   * - s02
     - a64ec17
     - sign-off on r10, both modes, three corners
     - +0.788
     - 0
     - +0.063
     - 0
     - 0
     - 1.405
     - ``s01-signoff.rst``
   * - s03
     - a393c89
     - sign-off on r10 with the crossing entry fixed
     - +0.788
     - 0
     - +0.063
     - 0
     - 0 of 7 deck parts done, 2 unfinished
     - 1.405
     - ``s03-signoff.rst``
   * - r11
     - a393c89
     - ``make signoff`` from a clean clone, flow and own checks
     - +1.041
     - 0
     - +0.066
     - 0
     - 0
     - 1.405
     - ``s03-signoff.rst``
   * - r12
     - 99e995d
     - ``make signoff`` from a clean clone, flow and own checks
     - +1.041
     - 0
     - +0.066
     - 0
     - 0
     - 1.405
     - ``r13-drop-count.rst``
   * - r13
     - d954591
     - routed, dropped runs counted at the walk end, die derived (2,739.84 um)
     - +0.977
     - 0
     - +0.022
     - 0
     - 0
     - 1.414
     - ``r13-drop-count.rst``
   * - r14
     - 64522b6
     - routed in the outline of the RTL freeze
     - +0.994
     - 0
     - +0.017
     - 0
     - 0
     - 1.414
     - ``r13-drop-count.rst``
   * - s04
     - 99e995d
     - sign-off on r12 with every extra rule, SIGNOFF PASS (lock not compared)
     - +0.788
     - 0
     - +0.063
     - 0
     - 0
     - 1.405
     - ``s04-signoff.rst``
   * - s05
     - d71a793
     - ``make signoff`` from a clean clone, layout r14 and own checks; stopped in the extra rules
     - +0.714
     - 0
     - +0.065
     - 0
     - 0 in the finished parts
     - 1.414
     - ``s04-signoff.rst``
   * - s06
     - 5a91b48
     - whole sign-off on r14 without the extra rules, SIGNOFF PASS
     - +0.714
     - 0
     - +0.065
     - 0
     - 0
     - 1.414
     - ``s04-signoff.rst``
   * - s07
     - 961bb42
     - ``make signoff`` from a clean clone, lock compared, SIGNOFF PASS
     - +0.714
     - 0
     - +0.065
     - 0
     - 0
     - 1.414
     - ``s04-signoff.rst``
   * - r15
     - d808521
     - routed, a reused frame tag keeps a waiting frame's counts
     - +1.074
     - 0
     - +0.038
     - 0
     - 0
     - 1.413
     - ``r15-tag-reuse.rst``
   * - s08
     - d808521
     - ``make signoff`` from a clean clone on r15, lock compared, SIGNOFF PASS
     - +0.766
     - 0
     - +0.066
     - 0
     - 0
     - 1.413
     - ``s04-signoff.rst``
   * - h01
     - e976719
     - hand-off views of r15 timed against the report of s08, pin order checked
     - +0.766
     - 0
     - +0.066
     - 
     - 
     - 1.413
     - ``h01-handoff.rst``
   * - m01
     - 1de28f4
     - function checks on the RTL, mutants 29 of 30 and 15 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - ``m01-mutants.rst``
   * - e01
     - before 5ce0824
     - J-lead change on r15, fanout repair after routing
     - +0.495
     - 0
     - +0.062
     - 
     - 0
     - 1.415
     - ``e01-jlead-eco.rst``
   * - e02
     - before 5ce0824
     - J-lead change, patch buffers on full base nets
     - +0.877
     - 0
     - +0.038
     - 
     - 1
     - 1.415
     - ``e01-jlead-eco.rst``
   * - e03
     - 5ce0824
     - J-lead change, one free site beside each new cell
     - +1.054
     - 0
     - +0.038
     - 
     - 0
     - 1.415
     - ``e01-jlead-eco.rst``
   * - p01
     - 5ce0824
     - sign-off logic, timing and layout groups on e03, equiv and rtl fail
     - 
     - 
     - 
     - 
     - 
     - 
     - ``e01-jlead-eco.rst``
   * - p02
     - b0d5e9c
     - sign-off equiv, rtl and frozen on e03, pass
     - 
     - 
     - 
     - 
     - 
     - 
     - ``e01-jlead-eco.rst``
   * - b01
     - 3774465
     - r15 rebuilt twice from clean clones, same DEF and GDS sums
     - +1.074
     - 0
     - +0.038
     - 0
     - 0
     - 1.413
     - ``b01-base-layout.rst``
   * - s09
     - dc8bec5
     - ``make signoff`` of the base revision from a clean clone, SIGNOFF PASS
     - +0.766
     - 0
     - +0.066
     - 0
     - 0
     - 1.413
     - ``s09-signoff.rst``
   * - s10
     - b151514
     - ``make signoff REVISION=jlead``, SIGNOFF PASS, base sums not checked
     - +0.766
     - 0
     - +0.066
     - 0
     - 0
     - 1.415
     - ``s09-signoff.rst``
   * - s11
     - 94a930d
     - ``make signoff REVISION=jlead`` from a clean clone, every step and SIGNOFF PASS
     - +0.766
     - 0
     - +0.066
     - 0
     - 0
     - 1.415
     - ``s09-signoff.rst``
   * - x01
     - 717e211
     - DRC extra rules alone on r15, every part clean, drc PASS
     - 
     - 
     - 
     - 
     - 0
     - 1.413
     - ``x01-extra-rules.rst``
   * - x02
     - 9b16183
     - DRC extra rules alone on e03: all parts clean but latch-up, which had not ended at the landing
     - 
     - 
     - 
     - 
     - 0
     - 1.415
     - ``x01-extra-rules.rst``
   * - b02
     - 94a930d
     - release 1.0 rebuilt from its commit in a clean clone: base sums as recorded, J-lead sums as in e01
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r16-spares.rst``
   * - r16
     - not committed
     - base layout with spare clusters on a grid and near the tracker, routed
     - +0.997
     - 0
     - +0.063
     - 0
     - 0
     - 1.444
     - ``r16-spares.rst``
   * - e04
     - not committed
     - J-lead change of the metal layers on r16, patch mapped for area
     - -2.769
     - -55.18
     - +0.063
     - 0
     - 0
     - 1.444
     - ``r16-spares.rst``
   * - r17
     - 7bc221a
     - base layout with spare clusters on a grid and a bank at the check stage, routed
     - +0.650
     - 0
     - +0.054
     - 0
     - 0
     - 1.451
     - ``r16-spares.rst``
   * - e05
     - 7bc221a
     - J-lead change of the metal layers on r17, patch mapped for 3 ns
     - +0.650
     - 0
     - +0.056
     - 0
     - 0
     - 1.451
     - ``r16-spares.rst``
   * - r18
     - a229656
     - base layout with a BUF4 and a delay cell in each cluster, tree of buffers, routed
     - +1.105
     - 0
     - +0.067
     - 0
     - 0
     - 1.449
     - ``r16-spares.rst``
   * - e06
     - 0acc4aa
     - J-lead change of the metal layers on r18, taken flops renamed; frozen, equiv, structure, crossings pass
     - +0.759
     - 0
     - +0.068
     - 0
     - 0
     - 1.449
     - ``r16-spares.rst``
   * - s12
     - 0acc4aa
     - ``make signoff`` from a clean clone on r18, every step and SIGNOFF PASS
     - +1.000
     - 0
     - +0.073
     - 0
     - 0
     - 1.449
     - ``s12-signoff.rst``
   * - s13
     - 0acc4aa
     - ``make signoff REVISION=jlead`` on e06, every check but the goals' cell counts by name
     - +0.729
     - 0
     - +0.073
     - 0
     - 0
     - 1.449
     - ``s12-signoff.rst``
   * - s14
     - 1f2b4ce
     - ``make signoff REVISION=jlead`` from a clean clone on e06, every step and SIGNOFF PASS
     - +0.729
     - 0
     - +0.073
     - 0
     - 0
     - 1.449
     - ``s12-signoff.rst``
   * - x03
     - 0acc4aa
     - DRC extra rules alone on r18: every part clean but latch-up, which had not ended at the landing
     - 
     - 
     - 
     - 
     - 
     - 1.449
     - ``x01-extra-rules.rst``
   * - x04
     - 0acc4aa
     - DRC extra rules alone on e06: main rules and parts 1, 2, 3, 5 clean, part 0 killed for memory, latch-up part not ended at the landing
     - 
     - 
     - 
     - 
     - 
     - 1.449
     - ``x01-extra-rules.rst``
   * - b03
     - 6dc5ec4
     - both layouts of release 1.1 rebuilt in a clean clone after the picture step changed, same sums
     - +1.105
     - 0
     - +0.067
     - 0
     - 0
     - 1.449
     - ``r16-spares.rst``
   * - b04
     - e66ffe6
     - both layouts of release 1.1 rebuilt from a clean build, same sums as r18 and e06
     - 
     - 
     - 
     - 0
     - 0
     - 1.449
     - ``r19-area-layout.rst``
   * - a01
     - e66ffe6
     - ``make area-report`` on b04: area by unit and kind
     - 
     - 
     - 
     - 
     - 
     - 1.449
     - ``a01-area-budget.rst``
   * - a02
     - d69dfb0
     - synthesis after each fit engine change, bench on the RTL, 327 registers fewer
     - 
     - 
     - 
     - 
     - 
     - 1.045
     - ``a02-rtl-area.rst``
   * - a03
     - 6003a75
     - synthesis after each change of the other units, bench on the RTL, 652 registers fewer
     - 
     - 
     - 
     - 
     - 
     - 1.036
     - ``a02-rtl-area.rst``
   * - r19a
     - 1c4c3fa
     - route, trees in full groups, scan enable leaves 1x, spare grid 200 um
     - +1.074
     - 0
     - +0.043
     - 0
     - 0
     - 1.416
     - ``r19-area-layout.rst``
   * - r19b
     - e89aea7
     - route, ties grouped within the fanout limit
     - +0.998
     - 0
     - +0.034
     - 0
     - 0
     - 1.406
     - ``r19-area-layout.rst``
   * - r19c
     - e89aea7
     - route, reset trees kept from repair; J-lead change stopped on a dont-touch reset net
     - +1.017
     - 0
     - +0.049
     - 0
     - 0
     - 1.410
     - ``r19-area-layout.rst``
   * - r20a
     - b86ccd0
     - route, fit RTL; J-lead change missed setup by 2.585 ns, bank far from the patch
     - +1.223
     - 0
     - +0.066
     - 0
     - 0
     - 1.380
     - ``r19-area-layout.rst``
   * - r20b
     - ffd6c93
     - route, bank on the mean of the check stage's registers; J-lead +0.203 ns
     - +1.176
     - 0
     - +0.022
     - 0
     - 0
     - 1.377
     - ``r19-area-layout.rst``
   * - r21
     - 4671312
     - route, RTL of the other units, clock leaves 2x or 4x; clock leaves of seven stopped at the tree
     - +0.336
     - 0
     - +0.076
     - 0
     - 0
     - 1.321
     - ``r19-area-layout.rst``
   * - r22
     - d4883dd
     - route, reset leaves 2x, synthesis at high effort, outline of the frozen RTL
     - +0.866
     - 0
     - +0.025
     - 0
     - 0
     - 1.300
     - ``r19-area-layout.rst``
   * - s15
     - 1d5490a
     - ``make signoff`` from a clean clone on r22: parasitics (one spare tie net in pieces), static drop (old feed points) and the sums step failed
     - +0.596
     - 0
     - +0.058
     - 0
     - 0
     - 1.300
     - ``s17-signoff.rst``
   * - b05
     - 8c81f18
     - clean build with the split net routed again; the base layout's sums of release 1.2
     - 
     - 
     - 
     - 0
     - 0
     - 1.300
     - ``s17-signoff.rst``
   * - s17
     - 95d87e1
     - ``make signoff`` from a clean clone on b05, every step and SIGNOFF PASS
     - +0.596
     - 0
     - +0.058
     - 0
     - 0
     - 1.300
     - ``s17-signoff.rst``
   * - s16
     - e641513
     - ``make signoff REVISION=jlead`` from a clean clone on b05 and its change e07, every step and SIGNOFF PASS
     - +0.596
     - 0
     - +0.059
     - 0
     - 0
     - 1.300
     - ``s17-signoff.rst``
   * - x05
     - e66ffe6
     - DRC extra rules alone on r18 and e06 again: part 0 clean on both; latch-up part: clean on both (4 h 59 min and 4 h 54 min), ``PASS drc`` on both
     - 
     - 
     - 
     - 
     - 
     - 1.449
     - ``x01-extra-rules.rst``
   * - x06
     - 95d87e1
     - DRC extra rules alone on b05: main rules and parts 1, 2, 3, 5 clean, parts 0 and 4 stopped unfinished
     - 
     - 
     - 
     - 
     - 
     - 1.300
     - ``x01-extra-rules.rst``
   * - x07
     - e641513
     - DRC extra rules alone on e07: main rules and parts 1, 2, 3, 5 clean, parts 0 and 4 stopped unfinished
     - 
     - 
     - 
     - 
     - 
     - 1.300
     - ``x01-extra-rules.rst``
   * - p01
     - 7dba36e
     - power report of sign-off run s17 (release 1.2): by kind, unit, register group and gate
     - 
     - 
     - 
     - 
     - 
     - 1.300
     - ``p01-power-budget.rst``
   * - p02
     - fa67872
     - final, gates in four units, 33.26 mW, area over the limit
     - +0.285
     - 0
     - +0.063
     - 0
     - 0
     - 1.305
     - ``p02-power-layout.rst``
   * - p03
     - 8bf2bb5
     - final, close line gated from registered terms, row copies, read flags reset to 1
     - +0.484
     - 0
     - +0.063
     - 0
     - 0
     - 1.305
     - ``p02-power-layout.rst``
   * - p04
     - 8bf2bb5
     - global route, tree repair to a 0.3 ns margin (stopped)
     - +0.759
     - 0
     - +0.075
     - 0
     - 
     - 1.307
     - ``p02-power-layout.rst``
   * - p05
     - 161ad21 with the working tree of 35ba3ff but for its last two changes
     - final, fewer gates, reset term through the test enables, 33.94 mW, tracker loop 1.363 ns
     - +0.586
     - 0
     - +0.044
     - 0
     - 0
     - 1.294
     - ``p02-power-layout.rst``
   * - p06
     - 35ba3ff
     - final, RTL freeze: profile read data free, one-hot row copies, 34.91 mW, tracker loop 1.585 ns
     - +0.611
     - 0
     - +0.043
     - 0
     - 0
     - 1.296
     - ``p02-power-layout.rst``
   * - e08
     - 35ba3ff
     - J-lead change on p06, missed setup at the patch cell that drives the filtered valid
     - -0.150
     - -0.277
     - +0.014
     - 0
     - 0
     - 1.296
     - ``p02-power-layout.rst``
   * - e09
     - 8393183
     - J-lead change on p06 with long patch nets buffered by spares (196 spares)
     - +0.443
     - 0
     - +0.014
     - 0
     - 0
     - 1.296
     - ``p02-power-layout.rst``
   * - s18
     - 31040ec
     - make signoff, clean clone: every check but design (13 bench runs, at most 12)
     - +0.611
     - 0
     - +0.043
     - 0
     - 0
     - 1.296
     - ``s18-signoff.rst``
   * - s19
     - 31040ec
     - make signoff REVISION=jlead, clean clone: every check but design (13 bench runs)
     - +0.081
     - 0
     - +0.044
     - 0
     - 0
     - 1.296
     - ``s18-signoff.rst``
   * - s20
     - ecbd194
     - make signoff, clean clone: SIGNOFF PASS ltl, 29 passed, 34.91 mW
     - +0.611
     - 0
     - +0.043
     - 0
     - 0
     - 1.296
     - ``s18-signoff.rst``
   * - s21
     - ecbd194
     - make signoff REVISION=jlead, clean clone: SIGNOFF PASS ltl_eco, 30 passed, 34.98 mW
     - +0.081
     - 0
     - +0.044
     - 0
     - 0
     - 1.296
     - ``s18-signoff.rst``
   * - x08
     - 1b5843c
     - DRC extra rules on release 1.2 base (b05): part 0 and the latch-up part clean, PASS drc
     - 
     - 
     - 
     - 
     - 0
     - 1.300
     - ``x01-extra-rules.rst``
   * - x09
     - 1b5843c
     - DRC extra rules on release 1.2 J-lead (e07): every part's log without error, command killed for memory, no verdict
     - 
     - 
     - 
     - 
     - 0
     - 1.300
     - ``x01-extra-rules.rst``
   * - x10
     - ecbd194
     - DRC extra rules on release 1.3 base (p06, s20): started, not ended at the release
     - 
     - 
     - 
     - 
     - 
     - 1.296
     - ``x01-extra-rules.rst``
   * - x11
     - ecbd194
     - DRC extra rules on release 1.3 J-lead (e09, s21): started, not ended at the release
     - 
     - 
     - 
     - 
     - 
     - 1.296
     - ``x01-extra-rules.rst``
   * - r23
     - f525148
     - base layout with a spare bank of 9 x 7 clusters for the exact J-lead filter, 4 threads, routed; sign-off slack alone
     - +0.186
     - 0
     - +0.056
     - 
     - 0
     - 1.319
     - ``e10-jlead-exact.rst``
   * - e10
     - not committed
     - exact J-lead change of the metal layers on r23, patch cells on the nearest spares of the grid and the bank
     - -5.975 (flow)
     - -20.917 (flow)
     - +0.056 (flow)
     - 
     - 0
     - 1.319
     - ``e10-jlead-exact.rst``
   * - e11
     - f525148
     - exact J-lead change of the metal layers on r23, patch cells in the bank first; sign-off slack, equiv and frozen alone
     - +0.186
     - 0
     - +0.056
     - 
     - 0
     - 1.319
     - ``e10-jlead-exact.rst``
   * - r24
     - f525148 with the bank of 6 x 4
     - control of r23: release 1.4's base layout rebuilt at 4 threads to its recorded sums; sign-off slack alone
     - +0.280
     - 0
     - +0.055
     - 
     - 0
     - 1.309
     - ``e10-jlead-exact.rst``
   * - f01
     - e8e50e1
     - bench of the repair cases on the repaired RTL and on the RTL of c24d50d
     - 
     - 
     - 
     - 
     - 
     - 
     - ``f01-repairs.rst``
   * - r25
     - trial branch (6bdb961 with f525148)
     - repairs of items 1 to 4 and 5 before the bit 8 rule of the status, bank of 9 x 7; sign-off slack and power alone
     - +0.063
     - 0
     - +0.054
     - 
     - 0
     - 1.324
     - ``s25-signoff.rst``
   * - r26
     - e8e50e1
     - release 1.5's base layout, repaired RTL, 8 threads; sign-off slack and power alone
     - +0.176
     - 0
     - +0.078
     - 0
     - 0
     - 1.327
     - ``s25-signoff.rst``
   * - e12
     - e8e50e1
     - exact J-lead change on r26; sign-off slack, equiv and frozen alone
     - +0.176
     - 0
     - -0.001
     - 
     - 0
     - 1.327
     - ``s25-signoff.rst``
   * - e13
     - d2b29dd
     - e12 with each new register's scan input through a spare delay cell; sign-off slack, equiv and frozen alone
     - +0.176
     - 0
     - +0.078
     - 
     - 0
     - 1.327
     - ``s25-signoff.rst``
   * - s25
     - e8e50e1
     - make signoff from a clean clone, r26 rebuilt to its sums: SIGNOFF FAIL on electrical (rst_n without a port buffer)
     - +0.176
     - 0
     - +0.078
     - 0
     - 0
     - 1.327
     - ``s25-signoff.rst``
   * - s26
     - 3e55280
     - make signoff REVISION=jlead from a clean clone, stopped after s25's result
     - 
     - 
     - 
     - 
     - 
     - 
     - ``s25-signoff.rst``
   * - r27
     - 55f4458
     - release 1.5's base layout, the core reset's port buffer kept; sign-off slack and electrical alone
     - +0.026
     - 0
     - +0.033
     - 0
     - 0
     - 1.326
     - ``s25-signoff.rst``
   * - e14
     - 55f4458
     - J-lead change on r27; sign-off slack and electrical alone
     - +0.026
     - 0
     - +0.032
     - 
     - 0
     - 1.326
     - ``s25-signoff.rst``
   * - s27
     - e058c95
     - make signoff from a clean clone, r27 rebuilt to its sums: SIGNOFF OPEN with the listed items, hand-off check FAIL
     - +0.026
     - 0
     - +0.033
     - 0
     - 0
     - 1.326
     - ``s25-signoff.rst``
   * - s28
     - e058c95
     - make signoff REVISION=jlead from a clean clone, r27 and e14 rebuilt: SIGNOFF OPEN with the listed items, hand-off
       check FAIL
     - +0.026
     - 0
     - +0.032
     - 0
     - 0
     - 1.326
     - ``s25-signoff.rst``
   * - x16
     - 23ad192 (release 1.4's base layout)
     - extra rules, --only drc: PASS drc, every part clean, latch-up included, 17,382 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``s25-signoff.rst``
   * - s29
     - d6c93d3
     - make signoff from a clean clone, r27 rebuilt to its sums, hand-off constraints at each corner: SIGNOFF OPEN with the
       listed items, every own step PASS
     - +0.026
     - 0
     - +0.033
     - 0
     - 0
     - 1.326
     - ``s29-signoff.rst``
   * - s30
     - d6c93d3
     - make signoff REVISION=jlead from a clean clone, r27 and e14 rebuilt: SIGNOFF OPEN with the listed items, every own
       step PASS
     - +0.026
     - 0
     - +0.032
     - 0
     - 0
     - 1.326
     - ``s29-signoff.rst``
   * - x17
     - d6c93d3 (release 1.5's base layout)
     - extra rules, --only drc: stopped without a verdict, every part but latch-up ended with empty reports
     - 
     - 
     - 
     - 
     - 
     - 
     - ``s29-signoff.rst``
   * - x18
     - d6c93d3 (release 1.5's J-lead layout)
     - extra rules, --only drc: stopped without a verdict, every part but part 0 and latch-up ended with empty reports
     - 
     - 
     - 
     - 
     - 
     - 
     - ``s29-signoff.rst``
   * - f02
     - 52fa00d
     - bench of the new cases on the RTL of d6c93d3 and on the repaired RTL: 20 of 24 and 24 of 24 runs pass
     - 
     - 
     - 
     - 
     - 
     - 
     - ``f02-repairs.rst``
   * - r28
     - bd07eb5
     - trial layout of the slot repair, make final from a clean clone: routed, 0 router violations
     - +0.239
     - 0
     - +0.059
     - 0
     - 0
     - 1.320
     - ``s33-signoff.rst``
   * - e15
     - bd07eb5
     - J-lead change on r28: 469 spares, 0 cells added or moved
     - +0.248
     - 0
     - +0.059
     - 0
     - 0
     - 1.320
     - ``s33-signoff.rst``
   * - s31
     - 52fa00d
     - make signoff from a clean clone, stopped after the layout (new base sums)
     - 
     - 
     - 
     - 
     - 
     - 1.309
     - ``s33-signoff.rst``
   * - s32
     - 52fa00d
     - make signoff REVISION=jlead from a clean clone, stopped in the layout
     - 
     - 
     - 
     - 
     - 
     - 
     - ``s33-signoff.rst``
   * - s33
     - 2a196ab
     - make signoff from a clean clone: SIGNOFF PASS, every own step PASS
     - +0.194
     - 0
     - +0.046
     - 0
     - 0
     - 1.309
     - ``s33-signoff.rst``
   * - s34
     - 2a196ab
     - make signoff REVISION=jlead from a clean clone: SIGNOFF FAIL on the frozen check's stale exception list alone, every
       own step PASS
     - +0.194
     - 0
     - +0.046
     - 0
     - 0
     - 1.309
     - ``s33-signoff.rst``
   * - s35
     - 891193c
     - make signoff REVISION=jlead from a clean clone, s34's layouts rebuilt to their sums: SIGNOFF PASS, every own step
       PASS
     - +0.194
     - 0
     - +0.046
     - 0
     - 0
     - 1.309
     - ``s33-signoff.rst``
   * - x19
     - 2a196ab (release 1.6's base layout)
     - extra rules, --only drc: stopped without a verdict, every part but latch-up ended with empty reports
     - 
     - 
     - 
     - 
     - 
     - 
     - ``s33-signoff.rst``
   * - x20
     - 891193c (release 1.6's J-lead layout)
     - extra rules, --only drc: stopped without a verdict, every part but part 0 and latch-up ended with empty reports
     - 
     - 
     - 
     - 
     - 
     - 
     - ``s33-signoff.rst``
