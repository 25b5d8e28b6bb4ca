r25 to r27, e12 to e14, s25 to s28: release 1.5
================================================

Release 1.5 is release 1.4 with the repairs of ``runs/f01-repairs.rst`` and the exact J-lead filter of
``runs/e10-jlead-exact.rst``, laid out again from synthesis. Layout runs are ``make final REVISION=jlead`` at 8 threads in
the working build, followed by the sign-off command's checks named in the table, alone, with ``-j 4``. The sign-off runs are
``make signoff`` and ``make signoff REVISION=jlead`` with ``SIGNOFF_ARGS="--record -j 4"`` from clean clones, with the lock
compared.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup (ns)
     - Hold (ns)
     - Cell area (um2)
     - Power (mW)
   * - r25
     - trial: the repairs before the status bit 8 rule, bank of 9 x 7
     - +0.063 (flow +0.210)
     - +0.054
     - 1,323,770
     - 40.454
   * - r26
     - release 1.5's base layout
     - +0.176 (flow +0.262)
     - +0.078
     - 1,326,657
     - 39.789
   * - e12
     - J-lead change on r26
     - +0.176
     - -0.001
     - 1,326,657
     - not run
   * - e13
     - J-lead change on r26, scan inputs through spare delay cells
     - +0.176
     - +0.078
     - 1,326,657
     - not run
   * - s25
     - r26 rebuilt from a clean clone of e8e50e1
     - +0.176
     - +0.078
     - 1,326,657
     - 39.789
   * - s26
     - r26 and e13 from a clean clone of 3e55280, stopped after s25's result
     - 
     - 
     - 
     - 
   * - r27
     - release 1.5's base layout, the core reset's port buffer kept
     - +0.026 (flow +0.108)
     - +0.033
     - 1,325,916
     - from s27
   * - e14
     - J-lead change on r27
     - +0.026
     - +0.032
     - 1,325,916
     - from s28
   * - s27
     - r27 rebuilt from a clean clone of e058c95
     - +0.026
     - +0.033
     - 1,325,916
     - 40.009
   * - s28
     - r27 and e14 rebuilt from a clean clone of e058c95
     - +0.026
     - +0.032
     - 1,325,916
     - 40.307

r25 laid out the repairs of items 1 to 5 before the status bit 8 rule was brought to the specification. Its worst path ran
from the fit's timer through the divider's operand select into ``u_fit.u_divider.remainder_q[28]`` in 32 levels, and
sign-off kept +0.063 ns where the flow's timer showed +0.210 ns. r26, with the final RTL, leaves that path above the worst,
which is now the projection's ``partial_init`` to ``product_sum[51]``, as in run r23. The bank of 63 clusters costs the
base about 0.09 ns of setup against release 1.4 (r23 against r24), and r26 places 7,851 um2 more than r23, which had the
same bank on release 1.4's RTL.

e12 stitched ``u_tracker.last_centre_product[0]`` into scan chain 3 behind ``u_ring.candidate_q[153]``, whose clock comes
0.15 ns earlier at the fast corner. The change stage's own timer kept +0.043 ns on that hop, and sign-off missed hold by
0.9 ps in both modes::

    fail hold/func/fast_1p32V_m40C: -0.000887 ns (at least 0), u_ring.candidate_q[153]$_DFF_PP0_/Q to
         u_tracker.last_centre_product[0]$_DFFE_PP0P_/SCD; 2 of 24058 endpoints miss, by 0.001395 ns in all

No cell can be added in a change of the metal layers, so e13 takes the scan input of each of the 42 new registers through the
nearest free spare delay cell: 42 delay cells of the bank, 468 spares wired in all. Setup and the loops keep their figures,
and equiv and frozen pass.

s25 rebuilt r26 to its sums and failed one item, every other check passing or open as listed::

    FAIL  electrical   18 of 19 items passed, 1099 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    SIGNOFF FAIL ltl (not signed off): 24 passed; failed: electrical; open: bench, coverage, mutants, gatesim

The ring's copy of the core reset (``u_core_reset_ring``) is a load of ``rst_n`` with no release bound. Repair after the
clock tree took out the port buffer to meet the 3.0 ns bound on ``u_core_reset`` and buffered the bounded loads alone, so
the two flops of the ring's copy stayed on the port net. The buffer is now kept from its insertion (``flow/place.tcl``).
s25's ``make passing-runs-check`` failed too, on the pending rows alone: a configuration named after ``ltl.toml`` sees the
rows of the locked runs, and with those runs left out nothing fails under them. Its bench, coverage and mutants passed
(15 of 15 runs, 99.4% and 98.8%, 28 of 30 and 14 of 20, the same eight survivors); the check now runs configurations of
its own (``signoff/ltl_passing.toml``, ``signoff/ltl_eco_passing.toml``). s25's other steps passed, loops and hand-off
checks among them. s26 was stopped, since its base layout was to change.

r27 is the base layout with the buffer kept, from placement on. The placement moved, and setup fell to +0.026 ns on the
projection's product sum path (``u_projection.partial_init`` to ``product_sum[51]``, 41 levels), which the timing budget
names among the long arithmetic paths; hold keeps +0.033 ns at a scan input. Loops on r27 and e14: tracker 0.943 and 0.858
ns, accumulator 0.857 and 0.857 ns, record check 3.198 ns (reserve 1.8) and 0.613 ns (margin 0.15, from the walk's row).
e14 wires 466 spares (359 patch cells, 42 flops, 42 delay cells, 23 buffers).

Loops, by ``flow/check_loops.tcl`` on r26 and e13 (and in s25 and s26 by ``make loops-check``)::

    PASS loop tracker         0.994 ns, at least 0.30 ns, u_profile2.read_data[0]$_DFF_PP0_/Q to u_tracker.run_peak[13]
    PASS loop accumulator     0.896 ns, at least 0.30 ns, g_accum[3].u_accum.stage2_forward_old$_DFF_PP0_/Q to u_profile3
    PASS loop record_check    3.340 ns, at least 1.80 ns, u_tracker.lead_index[3]$_DFF_PP0_/Q to u_tracker.walk_dropped[9]
    PASS loop record_check    1.061 ns, at least 0.15 ns, u_tracker.lead_index[1]$_DFF_PP0_/Q to u_tracker.walk_dropped[9]

s27 and s28 rebuilt r27 and e14 from clean clones of e058c95 to the sums of ``runs/base-layout.sha256``. Each ends with the
listed items open and every other check passing; frozen passes in s28 with its 42 listed flops, and the goals pass in both
(cells added 42, moved 0, power 40.009 and 40.307 mW against 42.5, cell area 1,325,916 um2 against 1,330,000)::

    SIGNOFF OPEN ltl (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN ltl_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

Static drop is 0.071% on VDD and 0.062% on VSS in both. ``make passing-runs-check`` passed in both: 15 of 15 bench items,
99.4% of lines and 98.8% of branches, 28 of 30 mutants and 14 of 20 in the control logic, the same eight survivors. The
own steps passed but the hand-off timing check, which compares the hand-off views with sign-off within 5 ps and found
three output figures 5.3 ps apart in s27 and one 9.2 ps apart in s28, the views giving the smaller slack each time::

    FAIL func output hold fast: views +0.2359 ns, sign-off +0.2412 ns at fast_1p32V_m40C, difference -5.3 ps     (s27)
    FAIL shift output setup slow: views +19.6688 ns, sign-off +19.6780 ns at slow_1p08V_125C, difference -9.2 ps (s28)

The register-to-register figures agree within 0.7 ps, and its failing copy (``handoff-check-fails``) fails as it should.
All three ports are launched by ``ring_clk``. The port budgets count from a reference register's clock pin: the views'
constraints take one register for every corner (``u_ring.ring_q[309]`` for ``ring_so``), and sign-off one for each corner
(``u_ring.ring_q[174]`` at the fast corner), so the figures differ by the clock arrivals of those registers. Driving the
views' input ports with sign-off's port cell in the check changed no figure. Constraints of the views for each corner are
not written, so the check stays open.

x16 ran the extra rules on release 1.4's base layout (the s24 layout, rebuilt to its sums in the working build) with
``signoff run signoff/ltl_extra.toml --only drc -j 4``. Every part but latch-up had ended after 3 h, and the latch-up part
after 4 h 50 min; the base layout of release 1.4 is clean under every part::

    PASS  drc          3 of 3 items passed, 17382 s
