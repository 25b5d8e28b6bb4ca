s09 and s10: release sign-off of both revisions
===============================================

s09 is ``make signoff`` in a fresh clone of commit dc8bec5 (base revision), and s10 and s11 are ``make signoff
REVISION=jlead`` in fresh clones of commits b151514 and 94a930d (J-lead revision), each with ``SIGNOFF_ARGS="--record -j 4"``
and the lock compared. Each rebuilt the base layout from a clean build, and s10 and s11 then made the J-lead change on it
(layout e03, the same DEF and GDS sums as e03's two earlier builds).

s09 passed every step, the sign-off command's verdict among them::

    base-sums PASS
    ...
    signoff-run PASS
    handoff-check PASS
    handoff-check-fails PASS
    SIGNOFF PASS ltl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

s10 ended with ``SIGNOFF PASS ltl_eco: 30 passed; not applicable: rebuilt, levels, faults, record``, and every own check
passed but one: the base sums could not be checked, because the J-lead build did not stream the base layout's GDS::

    build/ltl/final.def: OK
    sha256sum: build/ltl/final.gds: No such file or directory

The J-lead build now streams it too (commit 94a930d), and s11 repeated the run on that commit. It passed every step,
``base-sums`` among them, and gave the same figures as s10::

    base-sums PASS
    ...
    signoff-run PASS
    handoff-check PASS
    handoff-check-fails PASS
    SIGNOFF PASS ltl_eco: 30 passed; not applicable: rebuilt, levels, faults, record
 In s10 the frozen check found
no change of placement, pins, pin order, outline or clock tree beyond the sixteen new registers, and the goals held::

    cells_added pass 125 (at most 300)
    cells_moved pass 0 (at most 0)

.. list-table::
   :header-rows: 1

   * - Figure
     - s09, base
     - s10 and s11, J-lead
   * - Setup WNS, func, slow (ns)
     - +0.766
     - +0.766
   * - Hold WNS, fast, both modes (ns)
     - +0.066
     - +0.066
   * - Setup WNS, shift, slow (ns)
     - +2.634
     - +2.634
   * - IR drop, VDD and VSS
     - 0.051%, 0.050%
     - 0.051%, 0.050%
   * - Power, workload, typical corner
     - 44.7 mW
     - 44.7 mW
   * - Cells synthesized, placed
     - 59,352, 73,976
     - 59,536, 74,101
   * - Coverage, lines and branches
     - 99.5%, 98.9%
     - 99.5%, 98.9%
   * - Mutants, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
   * - Hand-off views against sign-off
     - within 1.6 ps
     - within 1.6 ps

The worst setup path is the fit engine's in both, which the change does not touch.

Worst paths of s09
------------------

The five worst setup paths of the functional mode at the slow corner, from the sign-off report
(``timing/func/slow_1p08V_125C/setup.rpt``, group ``clk``)::

    0.7658  u_fit.walk_row_q[1]   -> u_fit.centre1_q[1][7]               36 cells
    0.9595  u_fit.timer_q[0]      -> u_fit.u_divider.magnitude_q[46]     57 cells
    1.0126  u_fit.walk_row_q[1]   -> u_fit.centre1_q[1][5]               38 cells
    1.0302  u_fit.timer_q[0]      -> u_fit.u_divider.magnitude_q[42]     57 cells
    1.0327  s_axis_tvalid (port)  -> u_intake.cause[0]                   40 cells

- The first and third are the fit engine's record walk: its row register selects one of four rows' centre words through a
  buffered fanout, a 4:1 select and a four-input reduction, into a register behind a clock gate.
- The second and fourth are the divider's step decision from the fit's cycle timer, which fans out through an inverter tree to
  the load and shift selects of all 48 bits of the magnitude register.
- The fifth is the pixel stream's valid into the intake's line-length cause, which has only what the 3.4 ns input budget
  leaves of the period.

The five worst hold paths at the fast corner are the same in both modes (``timing/*/fast_1p32V_m40C/hold.rpt``)::

    0.0658  u_ring.g_slot[0].back_q[139]  -> g_accum[3].u_accum.fill_tag[1]/SCD
    0.0718  u_ring.g_slot[1].back_q[281]  -> g_accum[0].u_accum.busy_drop_tag[1]/SCD
    0.0755  u_ring.candidate_q[77]        -> u_intake.close_tag[49]/SCD
    0.0765  u_ring.candidate_q[553]       -> u_projection.pair_position[73]/SCD
    0.0768  u_ring.status_send_q[53]      -> u_result_out.launch_number_q[7]/SCD

Each is a scan chain link from a configuration or status register of the ring unit to the next register of its chain. The
launching register hangs on a clock gate's tree, whose leaves arrive about 0.14 ns before the core tree's leaf at the capturing
register, so the hold margin is what the link's wire and the repair left beyond that skew. The shift mode adds a ring chain
head (``scan_in[7]`` into ``u_ring_reset.release_q[1]``, +0.0754 ns) among them.
