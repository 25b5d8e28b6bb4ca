s15 to s17: release 1.2 sign-off of both revisions
==================================================

Each run is ``make signoff`` (s16 with ``REVISION=jlead``) in a fresh clone, with ``SIGNOFF_ARGS="--record -j 4"`` and the
lock compared, so each rebuilt the base layout from a clean build.

s15: the first run on the frozen RTL
------------------------------------

s15 ran in a clone of commit 1d5490a on layout r22. The layout gave the same sums as the working build of r22, and the
sign-off command passed every check but three::

    FAIL  parasitics   0 of 3 items passed, 684 s
            fail slow_1p08V_125C: 1 of 67242 loaded nets have no or partial parasitics (unrouted or open?): spare_089_low_1
    ERROR ir           1 of 2 items passed, 1148 s
            error drop/VDD: power.sources: ['TopMetal1', 2712.78, 20.16] lies on no wire of VDD
    SIGNOFF FAIL ltl (not signed off): 27 passed; failed: ir, parasitics

- ``spare_089_low_1`` is the tie net of eight inputs of one spare cluster in the bank. Its extracted network falls into two
  parts, the tie and one inverter against the other seven inputs, although the router's wiring check finds no open and LVS
  passed (``lvs 12 of 12``). The same extraction in OpenROAD splits it the same way, and routing the net again from its
  global route joined it. The flow now finds such nets after the final stage with that extraction and routes them again
  (``flow/wires.tcl``, commit 8c81f18). The hand-off timing check had failed on the same net (``8 nets with loads have no
  parasitics``).
- The feed points in ``signoff/ltl_block.toml`` were still those of release 1.1, whose rightmost strap at 2,712.78 um lies
  outside the new die. They were pasted again from the final stage's list (commit 95d87e1).
- ``base-sums`` failed, since ``runs/base-layout.sha256`` still held release 1.1's sums.

Every other check passed, among them the bench (16 of 16), coverage (99.5% of lines, 98.9% of branches), mutants (28 of
30, 15 of 20), gatesim, equiv, rtl, LVS, DRC and the goals with the cell area of 1,299,593 um2. Its rtl check left 163 of
37,623 compare points, the projection's product sums, on random cycles, which ``make projection-proof`` proves.

A first s17 in a clone of 8c81f18 rebuilt the base layout with the net routed again, and was stopped after its sums step,
which compared the layout with the sums of s15; that build (b05) fixed the sums now in ``runs/base-layout.sha256``.

s17 and s16
-----------

s17 ran in a clone of commit 95d87e1 and passed every step, the sign-off command's verdict among them::

    final PASS
    base-sums PASS
    ...
    signoff-run PASS
    handoff-check PASS
    handoff-check-fails PASS
    SIGNOFF PASS ltl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its base layout gave the sums of b05::

    d9e4c64de5529f191dbb713bd192109946ff39199ecc4638b6f2083462fda603  build/ltl/final.def
    8c75d8571af2b8e21514bd6bcae3953be88cafc1237b807749defe2fa9d9c337  build/ltl/final.gds

s16 ran ``make signoff REVISION=jlead`` in a clone of commit e641513, rebuilt the base layout to the same sums, made the
J-lead change on it (layout e07) and passed every step, the sign-off command's verdict among them::

    PASS  frozen       6 of 6 items passed, 418 s
            note: clock_tree: frozen.except allows 32 changes
    ...
    SIGNOFF PASS ltl_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The goals counted 16 cells added and 16 removed (the spare flops renamed as the revision's registers), 0 moved and 0
resized, with 389 nets routed again. The J-lead layout's sums::

    1d4c718ba0e7616b28e10cf82aefc27cc42e4eff1272b664d971cb3f07792770  build/jlead/final.def
    49fffee8ac91f9a74f6249b4f287e8166dbee1829fdd4595c82e66fa09c4ad13  build/jlead/final.gds

Both runs drew the same mutants, and their survivors are those argued in ``doc/verification.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - s17, base
     - s16, J-lead
     - s12 / s14, release 1.1
   * - Standard-cell area (um2)
     - 1,299,593
     - 1,299,593
     - 1,449,440 / 1,449,440
   * - Setup WNS, func, slow (ns)
     - +0.596
     - +0.596
     - +1.000 / +0.729
   * - Hold WNS, fast, both modes (ns)
     - +0.058
     - +0.059
     - +0.073 / +0.073
   * - Shift setup WNS, slow (ns)
     - +4.283
     - +4.283
     - +2.372 / +2.372
   * - Static IR drop, worst rail
     - 0.055%
     - 0.055%
     - 0.061% / 0.061%
   * - Power on the workload (mW)
     - 41.18
     - 41.25
     - 44.67 / 44.75
   * - Placed cells without fill, synthesized cells
     - 68,678, 55,157
     - 68,678, 55,518
     - 76,890, 59,352 / 76,890, 59,536
   * - Coverage, lines / branches
     - 99.5% / 98.9%
     - 99.5% / 98.9%
     - 99.5% / 98.9%
   * - Mutants, all / control
     - 28 of 30 / 15 of 20
     - 28 of 30 / 15 of 20
     - 29 of 30 / 15 of 20

Worst paths
-----------

The five worst setup paths of the functional mode at the slow corner in s17 (group ``clk``)::

    0.5958  u_fit.walk_step_q[2]                 -> u_fit.centre1_q[1][7]
    0.6587  u_fit.divide_denominator_index[3]    -> u_fit.u_divider.divisor3_q[49]
    0.6765  u_fit.divide_denominator_index[3]    -> u_fit.u_divider.divisor3_q[48]
    0.7310  u_fit.walk_step_q[2]                 -> u_fit.centre1_q[1][5]
    0.7422  u_fit.timer_q[6]                     -> u_fit.u_divider.remainder_q[15]

s16 has the same four worst paths and adds the walk's slot into the tracker's products (+0.7401 ns), which also drives
the patch in the bank, as in release 1.1.

The walk's step selects one of the 128 entries of a lane in the fit store, and the divider's operands are taken from the
register file by the solve schedule's index, as in release 1.1, where the divider's step decision was among the worst paths
too. The three worst hold paths at the fast corner are the register file's writeback (+0.0583 ns), the close frame's copy
into the projection's line position (+0.0587 ns) and a register file move (+0.0598 ns).

Loops
-----

``flow/report_loops.tcl`` on the sign-off parasitics of s17: tracker 1.337 ns into the run state (3.620 ns run state to run
state), accumulator 1.175 ns (2.547 ns), record check 2.341 ns (5.266 ns). On s16: tracker 1.030 ns (3.620 ns), accumulator
1.175 ns (2.547 ns), record check 1.635 ns (1.739 ns). The tracker misses the specification's reserve of 1.5 ns by 0.163 ns
in the base revision and by 0.470 ns in the J-lead revision, whose patch also loads the walk's row select
(``doc/closure.rst``).

The DRC deck's extra rules, which both configurations leave out above 10,000 cells, ran on their own (x06, x07 in
``x01-extra-rules.rst``).
