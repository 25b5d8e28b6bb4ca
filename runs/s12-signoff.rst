s12 to s14: release 1.1 sign-off of both revisions
==================================================

s12 is ``make signoff`` in a fresh clone of commit 0acc4aa (base revision, layout r18), and s13 and s14 are ``make signoff
REVISION=jlead`` in fresh clones of commits 0acc4aa and 1f2b4ce (J-lead revision, layout e06), each with
``SIGNOFF_ARGS="--record -j 4"`` and the lock compared. Each rebuilt the base layout from a clean build to the sums in
``runs/base-layout.sha256``, and s13 and s14 made the J-lead change on it. Every build gave the same DEF and GDS sums as the
working build::

    5cfe6a9be0ff5355bb7f3df243083666d0c812fbd56d8d0e6e5e6cb067d0224e  build/ltl/final.def
    8eaf6d3d13323cca43570df4522893808f9c3668e5a75b1a539172916913e4aa  build/ltl/final.gds
    6b2617b3a4a8fca3593cc9c98ca6292d539cc501ff58a13ee6724a1733059833  build/jlead/final.def
    406ea8f6b93f43d56b2481b9a91a55ee2bfba49e50298ab09d2d04e9cf4092f2  build/jlead/final.gds

s12 passed every step, the sign-off command's verdict among them::

    base-sums PASS
    ...
    signoff-run PASS
    handoff-check PASS
    handoff-check-fails PASS
    SIGNOFF PASS ltl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

s13 passed every check of the command but one, and every own step but the command's::

    FAIL  goals        7 of 9 items passed, 0 s
            fail cells_added: 16 (at most 0)
            fail cells_removed: 16 (at most 0)
    SIGNOFF FAIL ltl_eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The frozen check had passed with the base layers kept, so no cell was added or removed. The goals' counts go by instance
name, and the sixteen spare flops renamed as the revision's registers read as sixteen removed and sixteen added. The goals
now allow those sixteen and still allow no moved cell (commit 1f2b4ce), and s14 repeated the run.

s14 passed every step, the command's verdict among them, with the same figures as s13 and the same sums::

    PASS  frozen       6 of 6 items passed, 388 s
            note: clock_tree: frozen.except allows 32 changes
    PASS  goals        9 of 9 items passed, 0 s
    ...
    signoff-run PASS
    handoff-check PASS
    handoff-check-fails PASS
    SIGNOFF PASS ltl_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s12, base (r18)
     - s13 and s14, J-lead (e06)
     - s09 / s11, release 1.0
   * - Setup WNS, func, slow (ns)
     - +1.000
     - +0.729
     - +0.766 / +0.766
   * - Hold WNS, fast, both modes (ns)
     - +0.073
     - +0.073
     - +0.066 / +0.066
   * - Shift setup WNS, slow (ns)
     - +2.372
     - +2.372
     - +2.634 / +2.634
   * - Static IR drop, VDD / VSS
     - 0.046% / 0.061%
     - 0.046% / 0.061%
     - 0.051% / 0.050%
   * - Power on the workload (mW)
     - 44.67
     - 44.75
     - 44.66 / 44.7
   * - Placed cells without fill
     - 76,890
     - 76,890
     - 73,976 / 74,101
   * - Standard-cell area (mm2)
     - 1.449
     - 1.449
     - 1.413 / 1.415
   * - Cells added, removed, moved (by name)
     - 
     - 16, 16, 0 (the renamed spare flops), base layers kept
     - / 125, 0, 0
   * - Nets routed again
     - 
     - 370
     - 
   * - Coverage, lines / branches
     - 99.5% / 98.9%
     - 99.5% / 98.9%
     - 99.5% / 98.9%
   * - Mutants, all / control
     - 29 of 30 / 15 of 20
     - 29 of 30 / 15 of 20
     - 29 of 30 / 15 of 20
   * - Scan shift, own check
     - 8 chains, 12,801 flops
     - 8 chains, 12,817 flops
     - same
   * - Hand-off views against sign-off
     - within 1.6 ps
     - within 0.8 ps
     - within 1.6 ps

Worst paths
-----------

The five worst setup paths of the functional mode at the slow corner (``timing/func/slow_1p08V_125C/setup.rpt``, group
``clk``)::

    s12, base
    0.9997  s_axis_tvalid (port)       -> u_intake.line_count[10]
    1.0571  u_fit.timer_q[0]           -> u_fit.u_divider.magnitude_q[42]
    1.0628  s_axis_tvalid (port)       -> u_intake.line_count[9]
    1.0655  u_fit.u_divider.first_q    -> u_fit.u_divider.remainder_q[23]
    1.0712  u_fit.u_divider.first_q    -> u_fit.u_divider.remainder_q[25]

    s13, J-lead
    0.7289  u_tracker.walk_slot        -> u_tracker.product_high[22]
    0.7289  u_tracker.walk_slot        -> u_tracker.product_high[23]
    0.9309  u_tracker.walk_slot        -> u_tracker.product_high[21]
    0.9992  s_axis_tvalid (port)       -> u_intake.line_count[10]
    1.0571  u_fit.timer_q[0]           -> u_fit.u_divider.magnitude_q[42]

- In the base revision the pixel stream's valid into the intake's line counter has what the 3.4 ns input budget leaves, and
  the divider's step decision fans out from the fit's cycle timer, as in release 1.0.
- In the J-lead revision the walk's slot register also drives the patch's centre-lead select in the bank. Its output then
  carries 70 fF at a 0.45 ns slew (0.645 ns through the flop), which costs the tracker's product paths about 0.27 ns. A
  spare buffer was taken only for nets over the fanout limit, and this one stays at seven loads.

The five worst hold paths at the fast corner are the fit store's entry shifts in both revisions (+0.0731 to +0.0796 ns), and
the J-lead revision adds a scan link from a ring candidate register into ``u_tracker.lead_fraction[2]`` (+0.0784 ns), one of
the new chain positions.

Loops
-----

``flow/report_loops.tcl`` on the sign-off parasitics, with propagated clocks:

.. list-table::
   :header-rows: 1

   * - Loop
     - s12, base (ns)
     - s13, J-lead (ns)
   * - Tracker, worst path into the run state / run state to run state
     - 1.656 / 3.650
     - 1.606 / 3.650
   * - Accumulator, worst path into the sum registers / sum to sum
     - 1.586 / 2.478
     - 1.586 / 2.478
   * - Record check, worst path into the last record / last record to last record
     - 2.508 / 5.040
     - 1.957 / 2.371

Not run here: the DRC deck's extra rules, which both configurations leave out above 10,000 cells (``x01-extra-rules.rst``, runs
x03 and x04).
