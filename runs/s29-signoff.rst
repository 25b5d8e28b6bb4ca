s29 and s30: hand-off constraints at each corner, CI with coverage
==================================================================

The hand-off timing check of ``make signoff`` failed in s27 and s28 on output figures 5.3 ps (base) and 9.2 ps (J-lead)
from sign-off's, against its tolerance of 5 ps. The views' mode constraints were written in one session with all three
corners loaded, so the constraints' search for the register nearest the mean clock arrival ran once over every corner and
gave one reference register to all of them (``u_ring.ring_q[309]`` for the ring ports). Sign-off reads the constraints with
one corner loaded, and at the fast corner it takes ``u_ring.ring_q[174]``. The two registers' clock arrivals differ by those
picoseconds on the tree of ``ring_clk``.

The hand-off step now writes the constraints of each mode at each corner in a session of its own, with that corner's
Liberty and parasitics alone (``ltl_func_slow.sdc`` and the rest), and the check times each corner with its own file. At the
slow corner the file of the base layout takes ``u_ring.ring_q[270]`` for the ring ports, and at the fast corner
``u_ring.ring_q[174]``, as sign-off does.

s29 and s30 are ``make signoff`` and ``make signoff REVISION=jlead`` with ``SIGNOFF_ARGS="--record -j 4"`` from clean clones
of commit d6c93d3, with the lock compared. Both rebuilt r27 and e14 to the sums of s27 and s28 (``final.def`` e012d29f9d05
and 1136a7f92d09), and the sign-off command's figures (``runs/signoff.csv``) are the same as in those runs. The verdicts are
unchanged, and every own step passes::

    SIGNOFF OPEN ltl (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt,
      levels, faults, record
    SIGNOFF OPEN ltl_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt,
      levels, faults, record

    handoff-check PASS
    handoff-check-fails PASS

The open items are the runs of the locked cases, as listed in ``tb/pending``. The largest differences of the hand-off check,
before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - s27 (base)
     - s29 (base)
     - s28 (J-lead)
     - s30 (J-lead)
   * - func, hold at an output port, fast corner
     - -5.3 ps
     - 0.0 ps
     - -4.4 ps
     - 0.0 ps
   * - shift, setup at an output port, slow corner
     - -5.3 ps
     - +0.5 ps
     - -9.2 ps
     - -0.3 ps
   * - shift, hold at an output port, fast corner
     - -5.3 ps
     - 0.0 ps
     - -4.4 ps
     - 0.0 ps
   * - shift, hold, fast corner
     - -0.7 ps
     - 0.0 ps
     - +0.7 ps
     - 0.0 ps

The changed budget of ``handoff-check-fails`` still fails on the functional setup at the slow corner (-0.411 ns against
+0.026 ns).

CI
--

CI's sign-off step ran the lock, design, bench and mutants checks on the base design file, where the run of the locked cases
fails, so the command drew no mutants there, and coverage never ran in CI. CI now runs ``make passing-runs-check`` for the
bench, coverage and mutants of the base revision and for the bench and coverage of the J-lead revision. On a clean clone of
commit 2caf847 with the default eight jobs, CI passed 17 of 17 steps in 1,011 s. The base revision's step took 503 s, 502 s
of it in mutants, with 99.41% of lines, 98.79% of branches, 28 of 30 mutants and 14 of 20 in the control logic. The J-lead
revision's took 34 s, with 99.41% of lines and 98.79% of branches. The J-lead revision's mutants are drawn only by ``make
signoff`` (s30: 28 of 30 and 14 of 20 in ``make passing-runs-check``).

Extra rules
-----------

x17 ran ``signoff run signoff/ltl_extra.toml --only drc -j 4`` on the base layout of release 1.5 (the working build, same
sums as s29) and x18 ``signoff/ltl_eco_extra.toml`` on the J-lead layout, both beside s29, s30 and CI. Both were stopped
for this landing with no verdict: x17 after 5 h 25 min with only the latch-up part running, x18 after 3 h 50 min with
part 0 and the latch-up part running. Every other part had ended, and its report holds no item (front, back, wells and
extra parts 1, 2, 3 and 5 in both, part 0 in x17). The latch-up rules on both layouts, and part 0 on the J-lead layout,
stay unchecked.
