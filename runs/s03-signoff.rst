s03 and r11: sign-off with the crossings fixed, and make signoff from a clean clone
===================================================================================

s03 repeated the whole sign-off of s02 on the same layout (r10) after the scan data crossing entry was removed from the
configuration, with ``--record``. Crossings then passed (8 of 8), and so did every other check that finished: lock, design,
size, bench, structure, equiv, coverage, placement, antenna, parasitics, electrical, slack, corners, grid, power, exceptions,
clocks, constrained, sdc, routing, rtl, ir, lvs, macros, gatesim and mutants (28 of 30 and 14 of 20). The timing figures are
those of s02.

The DRC deck runs in parts. Front end, back end, wells and five of the seven parts of the extra rules finished with no
violation. Two parts of the extra rules had run for over an hour on one core each and had not finished when the work landed,
so the drc check, and with it the run's verdict and ``runs/signoff.csv``, are missing. DRC is therefore open, not passed.

::

    PASS  crossings    8 of 8 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    front.lyrdb 0, back.lyrdb 0, wells.lyrdb 0, extra1-3 and extra5 0 items; extra0 and extra4 unfinished

r11 ran ``make signoff`` in a fresh clone of commit a393c89 with an empty build folder. The flow rebuilt to the same figures as
r10 to the picosecond (setup +1.041 ns, hold +0.066 ns, 1,405,008 um2), so runs repeat exactly at eight threads. Its own checks
passed: the hand-off views, the floorplan check (and its failure on the bad case), the tracker leaves (206 leaves, the fullest
with 6 sinks), the scan shift through all eight chains of the routed netlist (12,791 flops, 3,526 shift cycles, scan_out low
without scan_mode) and the four-state check of the routed netlist (no unknown control output after reset). Its sign-off step
had reached the ir check, passing, when the work landed.
