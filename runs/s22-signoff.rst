s22 to s24: release 1.4 sign-off of both revisions
==================================================

Each run is ``make signoff`` (s23 with ``REVISION=jlead``) in a fresh clone, with ``SIGNOFF_ARGS="--record -j 4"`` and the
lock of the 135 MHz grade compared, so each rebuilt the base layout from a clean build.

s22
---

s22 ran in a clone of commit ce3fc24, which held the design and flow of release 1.4 but not yet the new layout's sums. It
rebuilt the base layout to the sums of the working build, and every step passed but the comparison with the sums file,
which still gave release 1.3's::

    final PASS
    base-sums FAIL
    base-sums-fails PASS
    handoff PASS
    check-floorplan PASS
    check-floorplan-fails PASS
    tracker-leaves PASS
    scan-shift-final PASS
    four-state-final PASS
    signoff-run PASS
    loops-check PASS
    handoff-check PASS
    handoff-check-fails PASS
    SIGNOFF PASS ltl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Commit fe91dd7 records the sums, and s23 and s24 rebuilt the layout to them::

    6d99d8855dc723c0b4b9578bfebe5dc8980c911cda5cf643702217d286eba628  build/ltl/final.def
    c76af121b997caf50df4d5d6595664f2aa7b4d13b05c772b75988ef66e163f7d  build/ltl/final.gds

s23
---

s23 ran ``make signoff REVISION=jlead`` in a clone of commit fc5a08c, the design and flow of release 1.4, and passed every
step::

    final PASS
    base-sums PASS
    base-sums-fails PASS
    ...
    signoff-run PASS
    loops-check PASS
    handoff-check PASS
    handoff-check-fails PASS
    PASS  frozen       6 of 6 items passed
    PASS  goals        12 of 12 items passed
    SIGNOFF PASS ltl_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The J-lead layout has the sums of the working build::

    e150f0a4be80ffc0887babeade843ed89a49d810b94cd173f1d3ffee2d39c7e6  build/jlead/final.def
    5f404a748c379d0f69629a2ab8a0fb3adbbed6473836aaf5e48e495af14b3875  build/jlead/final.gds

The change takes 180 spares, 16 of them flops, keeps the base layers and the clock tree (0 changes each, the 16 flops
excepted by name), and adds and removes 16 cells by name, with none moved or resized.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, s22 and s24
     - J-lead, s23
   * - Setup, func, slow corner
     - +0.280 ns, ``u_projection.partial_init`` to ``product_sum[25]``
     - +0.150 ns, ``u_tracker.walk_slot`` to ``product_high[22]``
   * - Setup at the results port
     - +0.834 ns
     - +0.834 ns
   * - Hold, fast corner (both modes)
     - +0.055 ns
     - +0.055 ns
   * - Shift, setup at the slow corner
     - +4.348 ns
     - +4.339 ns
   * - Power on the workload, typical corner
     - 40.400 mW
     - 40.487 mW
   * - Standard-cell area, placed cells
     - 1,309,474 um2, 69,706
     - the same
   * - Synthesized cells, registers
     - 55,777, 11,848
     - 56,053, 11,864
   * - Static drop, worst rail
     - 0.073% (VDD)
     - 0.073%
   * - Coverage, lines and branches
     - 99.4%, 98.8%
     - 99.4%, 98.8%
   * - Mutants
     - 28 of 30, 14 of 20
     - 28 of 30, 14 of 20
   * - Loops (``make loops-check``): tracker, accumulator, record check
     - +1.057, +0.888, +3.034 ns (reserve 1.8 ns)
     - +0.850, +0.888, +1.005 ns (margin 0.15 ns)
   * - Hand-off views against sign-off
     - within 1.5 ps
     - within 2.4 ps
   * - Bench simulation time
     - 47.1 s
     - 52.5 s

The bench's runs took over the sign-off command's guide of 40 s in both (``note: the runs took 47 s in all; over 40 s makes
gatesim and mutants slow``), since every case runs at both periods, and no check failed on it. The mutant survivors are
those of release 1.3.

Memory and schedule
-------------------

The extra-rule runs of release 1.3 (x12, x13) ran beside these runs. Each run's memory was sampled every 5 s as the sum of
the resident memory of its processes: an extra-rule run peaked at 15.7 GB while its short parts ran together and held
8.7 GB with part 0 and the latch-up part, and a sign-off run peaked at 15.6 GB (s22) and 14.6 GB (s23), with the layout
build before it at 5.9 GB. s22 and s23 overlapped beside both extra-rule runs, and at about 12:59 the machine came within
0.3 GB of its 47 GB. The sign-off runs' processes were given a low and the extra-rule runs' a high out-of-memory score, so
that the kernel would have stopped the extra rules first, and the processes of two trials of this work that were not taken
into the release (the fit and projection rewrites) were stopped to make room. No run was killed. The extra-rule runs of
release 1.4 were therefore started only after the sign-off runs had left memory for them.

s24
---

s24 ran ``make signoff`` in a clone of commit 23ad192, the design and flow of fc5a08c with later documents, after s23 had
left memory for it, and passed every step::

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
    loops-check PASS
    handoff-check PASS
    handoff-check-fails PASS
    SIGNOFF PASS ltl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It rebuilt the base layout to the recorded sums, the fourth build to give them (the working build, s22, s23, s24), and its
figures in ``runs/signoff.csv`` are those of s22, value for value. The rows of ``runs/signoff.csv`` are s24's (``ltl``)
and s23's (``ltl_eco``).

The extra-rule runs of release 1.4 were started from copies of these layouts once memory allowed, x14 (base) at 14:30
and x15 (J-lead) at 14:46 (``runs/x01-extra-rules.rst``).
