s18 to s21: release 1.3 sign-off of both revisions
==================================================

Each run is ``make signoff`` (s19 and s21 with ``REVISION=jlead``) in a fresh clone, with ``SIGNOFF_ARGS="--record -j 4"``
and the lock compared, so each rebuilt the base layout from a clean build.

s18 and s19: thirteen bench runs
--------------------------------

s18 and s19 ran in clones of commit 31040ec, two at a time. Both rebuilt the base layout to the sums of the working build
(run p06), and every step and check passed but the sign-off command's design check::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 13 runs (at most 12)
    SIGNOFF FAIL ltl (not signed off): 28 passed; failed: design; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL ltl_eco (not signed off): 29 passed; failed: design; not applicable: rebuilt, levels, faults, record

The three new fit cases had been given a run of their own. Commit ecbd194 plays them after the ``fit`` case in one run, so
both revisions keep twelve runs. The runs' other figures equal s20's and s21's, which rebuilt the same layouts.

s20 and s21
-----------

s20 ran in a clone of commit ecbd194 and s21, ``make signoff REVISION=jlead``, in another clone of the same commit, two at a
time. Both passed every step, the sign-off command's verdict among them::

    final PASS
    base-sums PASS
    base-sums-fails PASS
    handoff PASS
    check-floorplan PASS
    check-floorplan-fails PASS
    tracker-leaves PASS
    scan-shift-final PASS
    four-state-final PASS
    signoff-run PASS
    handoff-check PASS
    handoff-check-fails PASS
    SIGNOFF PASS ltl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 32 changes
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS ltl_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both rebuilt the base layout to the sums of the working build (p06), as s18 and s19 had, so it was built five times to the
same sums::

    8e167e407130533dace42067c1b09d16b8691d19ec2a92420576e2d14d1c696b  build/ltl/final.def
    bf78c27be79dbf64f0ce442ac8f5742c4dd2859613d79b4c1b080968a9d427c9  build/ltl/final.gds

The J-lead layout (e09) has the sums::

    1c320af646553e1d9f53b857ce80da5fb82bc4ce25f70693dfa4744117c096a0  build/jlead/final.def
    7e050cdc44883e4b89975a0f61f9f5ba56e38f2695402db546de4e46b0b23ac2  build/jlead/final.gds

.. list-table::
   :header-rows: 1

   * - Figure
     - s20, base
     - s21, J-lead
   * - Power on the workload (goal at most 37.0 mW)
     - 34.906 mW
     - 34.983 mW
   * - Standard-cell area (goal at most 1,304,000 um2)
     - 1,295,844 um2
     - 1,295,844 um2
   * - Die (goal 4,205,000 to 4,249,000 um2)
     - 4,248,257 um2
     - 4,248,257 um2
   * - Setup, func, slow corner
     - +0.611 ns
     - +0.081 ns
   * - Hold, fast corner (both modes)
     - +0.043 ns
     - +0.044 ns
   * - Setup, shift, slow corner
     - +3.907 ns
     - +3.907 ns
   * - Static IR drop, worst rail
     - 0.062%
     - 0.062%
   * - Coverage, lines and branches
     - 99.4%, 98.8%
     - 99.4%, 98.8%
   * - Mutants, whole design and control
     - 28 of 30, 14 of 20
     - 28 of 30, 14 of 20
   * - Synthesized cells, registers
     - 54,220, 11,848
     - 54,510, 11,864
   * - Placed cells (fill excepted)
     - 67,555
     - 67,555
   * - Change goals (added, removed, moved, resized)
     - 
     - 16, 16, 0, 0
   * - Hand-off views against sign-off
     - within 1.0 ps
     - within 1.0 ps

The J-lead revision's worst setup path runs from the lead index through the patch, the spare buffer that drives the
filtered valid, and the base layout's repair buffer on that net (``rebuffer3070``, 0.69 ns at a slew of 0.68 ns) to the
walk's dropped-run count: the check stage's valid register stands 750 um east of the lead index in this placement. The
rtl check left 165 of 37,701 compare points, the projection's product sums, on random cycles, which ``make
projection-proof`` proves.

The mutant draw is the same in both revisions. Its survivors are the kinds of release 1.2 and one new one,
``u_intake.close_entered`` inverted (``doc/verification.rst``). In s18, where the three new fit cases had a run of their
own, that run was the first to catch two mutants of the fit engine (an adder bit of the inlier sums and a bit of the
solve's row offset).

Power before and after
----------------------

The tables are the output of ``flow/power_compare.py`` on the power checks of s17 and s20 (base) and of s16 and s21
(J-lead), as written. The power figure of every sign-off run of release 1.3: s18 34.906 mW and s20 34.906 mW (base), s19
34.983 mW and s21 34.983 mW (J-lead).

.. list-table::
   :header-rows: 1

   * - Kind
     - s17 (mW)
     - s20 (mW)
     - Change
   * - power_mw
     - 41.177
     - 34.906
     - -15.2%
   * - internal_power_mw
     - 32.790
     - 27.728
     - -15.4%
   * - switching_power_mw
     - 8.369
     - 7.160
     - -14.5%
   * - leakage_power_mw
     - 0.018
     - 0.018
     - +0.2%
   * - clock_power_mw
     - 9.854
     - 8.747
     - -11.2%
   * - sequential_power_mw
     - 19.636
     - 14.745
     - -24.9%
   * - combinational_power_mw
     - 3.679
     - 3.406
     - -7.4%
   * - macro_power_mw
     - 8.008
     - 8.008
     - +0.0%

.. list-table::
   :header-rows: 1

   * - Unit
     - s17 (mW)
     - s20 (mW)
     - Change
   * - (top level)
     - 12.992
     - 11.551
     - -11.1%
   * - u_fit
     - 4.082
     - 4.077
     - -0.1%
   * - u_result_out
     - 2.639
     - 0.802
     - -69.6%
   * - g_accum
     - 2.603
     - 0.639
     - -75.5%
   * - u_projection
     - 2.446
     - 2.488
     - +1.7%
   * - u_line1
     - 2.200
     - 2.200
     - +0.0%
   * - u_line0
     - 2.106
     - 2.107
     - +0.0%
   * - u_tracker
     - 2.060
     - 2.120
     - +2.9%
   * - u_line2
     - 1.972
     - 1.972
     - +0.0%
   * - u_line3
     - 1.913
     - 1.911
     - -0.1%
   * - u_sobel
     - 1.709
     - 1.705
     - -0.2%
   * - u_intake
     - 1.547
     - 0.609
     - -60.6%
   * - u_line_buffer
     - 1.094
     - 1.100
     - +0.6%
   * - u_profile0
     - 0.458
     - 0.459
     - +0.2%
   * - u_ring
     - 0.442
     - 0.430
     - -2.8%
   * - u_profile2
     - 0.279
     - 0.279
     - +0.0%
   * - u_profile1
     - 0.243
     - 0.242
     - -0.5%
   * - u_records
     - 0.207
     - 0.029
     - -86.1%
   * - u_profile3
     - 0.173
     - 0.173
     - +0.0%
   * - u_core_reset
     - 0.010
     - 0.011
     - +9.3%
   * - u_ring_reset
     - 0.002
     - 0.002
     - +0.7%


.. list-table::
   :header-rows: 1

   * - Kind
     - s16 (mW)
     - s21 (mW)
     - Change
   * - power_mw
     - 41.253
     - 34.983
     - -15.2%
   * - internal_power_mw
     - 32.849
     - 27.787
     - -15.4%
   * - switching_power_mw
     - 8.386
     - 7.178
     - -14.4%
   * - leakage_power_mw
     - 0.018
     - 0.018
     - +0.2%
   * - clock_power_mw
     - 9.868
     - 8.763
     - -11.2%
   * - sequential_power_mw
     - 19.694
     - 14.803
     - -24.8%
   * - combinational_power_mw
     - 3.683
     - 3.409
     - -7.4%
   * - macro_power_mw
     - 8.008
     - 8.008
     - +0.0%

.. list-table::
   :header-rows: 1

   * - Unit
     - s16 (mW)
     - s21 (mW)
     - Change
   * - (top level)
     - 13.010
     - 11.571
     - -11.1%
   * - u_fit
     - 4.082
     - 4.077
     - -0.1%
   * - u_result_out
     - 2.639
     - 0.802
     - -69.6%
   * - g_accum
     - 2.603
     - 0.639
     - -75.5%
   * - u_projection
     - 2.446
     - 2.488
     - +1.7%
   * - u_line1
     - 2.200
     - 2.200
     - +0.0%
   * - u_tracker
     - 2.118
     - 2.178
     - +2.8%
   * - u_line0
     - 2.106
     - 2.107
     - +0.0%
   * - u_line2
     - 1.972
     - 1.972
     - +0.0%
   * - u_line3
     - 1.913
     - 1.911
     - -0.1%
   * - u_sobel
     - 1.709
     - 1.705
     - -0.2%
   * - u_intake
     - 1.547
     - 0.609
     - -60.6%
   * - u_line_buffer
     - 1.094
     - 1.100
     - +0.6%
   * - u_profile0
     - 0.458
     - 0.459
     - +0.2%
   * - u_ring
     - 0.442
     - 0.430
     - -2.7%
   * - u_profile2
     - 0.279
     - 0.279
     - +0.0%
   * - u_profile1
     - 0.243
     - 0.242
     - -0.5%
   * - u_records
     - 0.207
     - 0.029
     - -86.1%
   * - u_profile3
     - 0.173
     - 0.173
     - +0.0%
   * - u_core_reset
     - 0.010
     - 0.011
     - +9.3%
   * - u_ring_reset
     - 0.002
     - 0.002
     - +0.7%

