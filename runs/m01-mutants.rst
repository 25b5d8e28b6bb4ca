m01: better tests for the surviving mutants
===========================================

Run s08 left eight of the 50 drawn mutants alive, two over the whole design and six in the control logic. The RTL stays as it
is, so each survivor was answered in the bench, the model and the cases, and m01 ran the function checks of the sign-off
command on commit 1de28f4::

    signoff run signoff/ltl.toml --only design,bench,coverage,mutants -j 4

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 38 s
    PASS  coverage     4 of 4 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 673 s
            note: survivor 15 (all): rtl/ltl_sram_profile.sv:54: u_profile1.read_data is never reset
            note: survivor 90 (control): rtl/ltl_sobel.sv:295: u_sobel.gradient_valid is never reset

Two survivors now fail a run. The interface manual states what a record read gives while ``scan_mode`` is high, and the new
``scan_mode`` test raises it during two packets, so a records macro that stays enabled changes the record beats (mutant 108,
caught by ``protocol+scan_mode``). A search over records made by the model's own tracker from images, with a template that
the ring allows, found 18 bars seen by four nearly parallel rows whose solve needs a product of 2^50.2, and that frame was
added to ``fit``. With the multiplier's range flag stuck at 1 unknowns 0 and 1 differ (mutant 25, caught by ``fit``)::

    BENCH FAIL: cycle 55813 beat 152: expected 480000007fffffff (fit1 unknown=2147483647),
                got 48000000e879c6a1 (fit1 unknown=-394672479)

The status capture that ``reset_core`` now takes after the reset in a packet was meant for mutant 90. It does not catch it,
because the register's input is held at 0 by the same reset and every reset of legal length has a clock edge, and the
earlier argument that a stale valid reaches the first cycle after a reset was wrong. The capture still checks the cleared
status that a core reset sends across, which no run checked before. A checker of the line banks bound to the macro, for
mutants 91 and 102, was refused by the design check (``bench/inside``). The survivors are argued in the verification notes.

Each new check was seen to fail on a hand-made fault in a scratch copy of the RTL: the records macro enabled under
``scan_mode`` and the multiplier's range flag tied to 1 fail ``protocol+scan_mode`` and ``fit``, and a status frame count
without reset fails ``reset_core``. A run of two tests fails when either test has a wrong expected beat.

.. list-table::
   :header-rows: 1

   * - Figure
     - s08 (commit d808521)
     - m01 (commit 1de28f4)
   * - Mutants over all modules
     - 28 of 30
     - 29 of 30
   * - Mutants in control logic
     - 14 of 20
     - 15 of 20
   * - Lines, branches
     - 99.4%, 98.6%
     - 99.5%, 98.9%
   * - Bench runs, sum of run times
     - 12, 17.2 s
     - 12, 14.3 s

The run times depend on the machine's load and are not a close comparison, since m01 simulates more cycles. The draw is
the same 50 mutants, since the RTL did not change. m01 did not run the gate-level simulation of the new cases on
the netlists, and the ``scan_mode`` test has been run only on the RTL, in Verilator and in the simulator.
