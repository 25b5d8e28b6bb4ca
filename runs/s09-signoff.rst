s09 and s10: release sign-off of both revisions
===============================================

s09 is ``make signoff`` in a fresh clone of commit dc8bec5 (base revision), and s10 is ``make signoff REVISION=jlead`` in a
fresh clone of commit b151514 (J-lead revision), each with ``SIGNOFF_ARGS="--record -j 4"`` and the lock compared. Each rebuilt
the base layout from a clean build and matched its recorded sums, and s10 then made the J-lead change on it (layout e03).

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
