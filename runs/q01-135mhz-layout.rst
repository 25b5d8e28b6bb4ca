q01 to q03: layouts at 7.40 ns
==============================

Each run is ``make final`` (and for q02 ``make final REVISION=jlead``) at 8 threads in the working build, followed by the
sign-off command's slack and power checks on the result, alone (``--only slack,power -j 4``). Figures are the sign-off
command's unless the table says flow. Release 1.3's layout (s20) is the reference.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, flow at route (ns)
     - Setup, sign-off (ns)
     - Hold (ns)
     - Cell area (um2, flow)
     - Power (mW)
   * - s20 at 7.40 ns (t01)
     - release 1.3's layout
     - n/a
     - -0.499
     - +0.043
     - 1,295,844
     - not run
   * - q01
     - release 1.3's RTL and flow, synthesized and laid out at 7.40 ns
     - +0.115
     - +0.109
     - +0.034
     - 1,308,745
     - not judged
   * - q02
     - check stage gathered beside the lead index before the spare bank; repair 0.25 ns above the limit
     - +0.154
     - +0.116
     - +0.055
     - 1,313,945
     - 40.385
   * - q02, J-lead change
     - the J-lead change on q02
     - +0.154
     - +0.115
     - +0.055
     - 1,313,945
     - not run
   * - q03
     - the intake's first stage restructured; the core reset's release bound to 3.0 ns
     - +0.301
     - +0.280
     - +0.055
     - 1,309,474
     - 40.400

q01 shows that release 1.3's misses at 7.40 ns come from a mapping for 8.51 ns: synthesized for 7.40 ns, the same RTL
leaves no endpoint below 0 and 17 under 0.2 ns, 15 of them in the intake behind ``s_axis_tvalid`` and two in the fit
divider. Its power check did not run, since the workload's case of 8.51 ns does not hold at 7.40 ns; the 7.40 ns cases
joined the bench after q01, and q02's power is 40.385 mW against the goal of 42.5 mW.

In q02 the gathering moved 12 check stage registers and 50 cells in front of them to the lead index's mean place
(1307.0, 481.4 um), and the spare bank stands there. The J-lead change then placed its 146 patch cells 27 um from their
ideal places on average and drove four nets of 186 to 206 um through spare buffers. The loops on q02 (``make
loops-check``):

.. list-table::
   :header-rows: 1

   * - Loop
     - q02 base (ns)
     - q02 J-lead (ns)
     - t01, release 1.3 at 7.40 ns (ns)
   * - Tracker bin loop
     - +1.032
     - +1.032
     - +0.475
   * - Accumulator loop, port B pins included
     - +0.900
     - +0.900
     - +0.127
   * - Record check loop (base: from the lead index)
     - +2.582
     - +0.938
     - +2.230 / -1.029

The J-lead change costs 1.64 ns of the record check loop's slack on this placement, which sets the base revision's
reserve of 1.8 ns in the specification. The loop check failed, as it must, on t01's layouts: the accumulator loop at
+0.127 ns against 0.3 ns in both, and the J-lead record check at -1.029 ns.

q03 adds the intake's restructured first stage and the 3.0 ns bound on the core reset's release. The intake leaves the
list of endpoints under 0.5 ns, and the worst path moves to the projection's product sums (+0.280 ns), the profile
memories' read data (+0.294 ns), the fit divider (+0.329 ns) and the tracker's lead product (+0.341 ns); 167 endpoints
keep under 0.5 ns. The loops keep +1.057 ns (tracker), +0.888 ns (accumulator) and +3.034 ns (record check from the lead
index). The J-lead change was not laid on q03.
