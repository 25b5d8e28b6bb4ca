t01: release 1.3 timed at 7.40 ns
=================================

Both routed layouts of release 1.3 (base of s20, J-lead of s21, whose DEF and GDS sums are those of
``runs/s18-signoff.rst``) were timed by the sign-off command at the 135 MHz grade's limits (commit 887af4c, core clock
7.40 ns, every other constraint as in release 1.3), timing only::

    signoff run signoff/ltl.toml --only slack -j 4 -D build=<copy of s20's layout> --out t01/base
    signoff run signoff/ltl_eco.toml --only slack -j 4 -D build=<copy of s21's layout> --out t01/jlead

The endpoint counts come from ``flow/timing_budget.py`` on each run's ``timing`` folder, and the paths from
``flow/report_paths.tcl`` and ``flow/report_loops.tcl`` on each run's layout and slow-corner parasitics, summarized by
``flow/path_summary.py``. Hold and the shift mode keep release 1.3's figures, since neither depends on the core period:
hold +0.043 ns (base) and +0.044 ns (J-lead) at the fast corner, shift setup +4.275 ns at the slow corner. The fast and
typical corners keep +2.093 and +1.214 ns of setup.

Endpoints at the slow corner
----------------------------

Of 24,630 setup endpoints of the base layout, 190 miss and 328 more keep under 0.2 ns. The J-lead layout adds 26
misses in the tracker's check stage (24,662 endpoints, 214 below 0).

.. list-table::
   :header-rows: 1

   * - Unit
     - Kind
     - Below 0 (base / J-lead)
     - 0 to 0.2 ns
     - Worst (ns)
   * - Fit engine, launch cut into the walk lanes
     - register to register
     - 8 / 8
     - 28
     - -0.499
   * - Fit divider
     - register to register
     - 36 / 37
     - 25
     - -0.435
   * - Fit multiplier
     - register to register
     - 5 / 5
     - 38
     - -0.322
   * - Intake
     - input port
     - 37 / 37
     - 14
     - -0.302
   * - Projection
     - register to register
     - 41 / 41
     - 25
     - -0.286
   * - Fit register file
     - register to register
     - 61 / 60
     - 191
     - -0.199
   * - Tracker (base: lead product; J-lead: check stage)
     - register to register
     - 2 / 26
     - 4
     - -0.046 / -1.029
   * - Profile memories' read data and port B
     - memory
     - 0
     - 3
     - +0.121

Worst paths
-----------

Levels count cell outputs on the data path, and wire is the delay at cell inputs; the rest of each path is cell delay.
Launch and capture are the clock arrivals at the two registers (slow corner, late and early derates).

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ns)
     - Levels
     - Wire (ns)
     - Fanout
     - Launch / capture (ns)
     - Path
   * - Fit walk lanes
     - -0.499
     - 16
     - 0.129
     - 8
     - 1.889 / 1.735
     - ``u_result_out.launch_tag_q[2]`` to ``u_fit.valid1_q[0]``
   * - Fit divider
     - -0.435
     - 24
     - 0.060
     - 7
     - 1.959 / 1.724
     - ``u_fit.timer_q[1]`` to ``u_fit.u_divider.remainder_q[31]``
   * - Fit multiplier
     - -0.322
     - 33
     - 0.054
     - 8
     - 1.892 / 1.758
     - ``u_fit.u_multiplier.value_q[2]`` to ``low_q[15]``
   * - Intake
     - -0.302
     - 22
     - 0.014
     - 7
     - 1.899 / 1.689
     - ``s_axis_tvalid`` to ``u_intake.line_count[10]``
   * - Projection
     - -0.286
     - 31
     - 0.019
     - 6
     - 1.866 / 1.678
     - ``u_projection.direction_cos[33]`` to ``update_valid[2]``
   * - Fit register file
     - -0.199
     - 38
     - 0.045
     - 8
     - 1.901 / 1.745
     - ``u_fit.writeback_q[2][4]`` to ``g_file[10].content_q[6]``
   * - Tracker lead product
     - -0.046
     - 37
     - 0.025
     - 8
     - 1.847 / 1.638
     - ``u_tracker.walk_slot`` to ``product_low[23]``
   * - Result output
     - +0.647
     - 18
     - 0.068
     - 7
     - 1.846 / 1.733
     - ``u_result_out.position_q[1]`` to ``tdata_q[5]``
   * - Results port
     - +0.836
     - 3
     - 0.053
     - 2
     - 1.919 / 1.899
     - ``u_result_out.tdata_q[27]`` to ``m_axis_tdata[27]``
   * - J-lead check stage
     - -1.029
     - 28
     - 0.280
     - 7
     - 1.870 / 1.639
     - ``u_tracker.lead_index[2]`` to ``walk_dropped[9]``

Every failing path is logic, not wire: 16 to 38 levels with under 0.13 ns of wire at the pins, except the J-lead
patch. On each of them the capture clock arrives 0.11 to 0.24 ns before the launch clock. The tree's insertion delay is
about 1.8 ns at the slow corner, so the 5% late and early derates alone part the two arrivals by about 0.18 ns, of which
clock reconvergence gives back 0.04 to 0.13 ns where the two registers share branches.

The intake's paths start at ``s_axis_tvalid``, whose input delay of 3.4 ns from the tree's mean arrival is fixed, so they
have 3.4 ns less than a register path. The results port keeps +0.836 ns under its 4.3 ns output delay.

Loops
-----

.. list-table::
   :header-rows: 1

   * - Loop
     - Base 1.3 at 7.40 ns
     - J-lead 1.3 at 7.40 ns
     - At 8.51 ns (s20 / s21)
   * - Tracker bin loop, worst path into it (from the profile read data)
     - +0.475
     - +0.475
     - +1.585 / +1.585
   * - Tracker bin loop, register to register
     - +2.299
     - +2.299
     - +3.409
   * - Accumulator loop, worst path into it
     - +0.642
     - +0.642
     - +1.752
   * - Accumulator loop, register to register
     - +1.554
     - +1.554
     - +2.664
   * - Record check loop, worst path into it
     - +1.772
     - -0.280
     - +2.882 / +0.830
   * - Record check loop, register to register
     - +4.162
     - +0.326
     - +5.272 / +1.436

The J-lead patch misses in the record check loop itself. Its worst path runs from the lead index through eleven spare
gates to ``rebuffer3070`` (a 1x buffer of the base layout on the run valid's net, 0.643 ns) and an AND4 that drives the
taken decision to its loads. In this placement the lead valid, the dropped-run count and the record write enable stand
about 800 um east and 300 to 550 um north of the lead index and the last record, which sit beside the tracker's
multiplier, so the decision crosses over 1 mm of wire in each cycle. The patch's
gates take 3.25 ns where the same logic took 1.2 ns when mapped for the loop, because the spares it used stand 30 to 200
um apart and two of them are the general grid's long-net buffers.

What was not run
----------------

Only the slack check ran. Power, clocks and electrical checks at 7.40 ns were not run on these layouts, and no path was
mended here: the plan in the specification's timing section follows from these figures.
