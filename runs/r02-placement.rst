r02 to r04: first placements
============================

r02 placed the full netlist with the scan chains stitched and showed a setup slack of -11.25 ns. The failing paths ran from
``scan_in`` into the chain heads, timed at 8.51 ns although ``scan_en`` is held at 0 in mode ``func``. The layout tool does not
apply the case analysis to the scan mux select the way the sign-off timer does, so the layout steps now read the SDC with those
paths cut in their own session. The SDC files are unchanged.

r03 kept room for the J-lead change as a region of lower density round the tracker. Detailed placement left the region empty and
moved the tracker's cells away from it, stretching its paths, and setup fell to -0.099 ns. r04 instead pads the cells within
15 um of the 452 tracker registers by one site on each side, which leaves about 57% local density against 63% elsewhere.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Placed utilization
   * - r02
     - -11.25
     - 
     - 
     - 
   * - r03
     - -0.099
     - -0.099
     - 
     - 
   * - r04
     - +0.700
     - 0
     - -0.706
     - 53.41%

In r04 the start utilization was 51.96%, and placement with port buffers and electrical repair brought 68,272 instances. Clocks
are still ideal and hold is before any repair, so these figures only judge the placement. The worst setup path at the slow
corner was a reset recovery path through the reset buffer tree into the fit store, with 1.91 ns to spare.
