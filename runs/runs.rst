Runs
====

One row a run, newest last. Slack is at the slow corner in mode ``func`` (setup) and at the fast corner (hold), in ns. Before
the clock tree, clocks are ideal and hold is shown as found, before any hold repair. Area is standard-cell area in mm2 without
the macros (0.992 mm2). A record of each run that decided something is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - a466875
     - synthesis, FIT_LANES 2, 3, 4
     - 
     - 
     - 
     - 
     - 
     - 1.069
     - ``r01-first-synthesis.rst``
   * - r02
     - e5c51f0
     - detailed placement, scan inputs timed
     - -11.25
     - 
     - 
     - 
     - 
     - 
     - ``r02-placement.rst``
   * - r03
     - e5c51f0
     - detailed placement, tracker room as a low-density region
     - -0.099
     - -0.099
     - 
     - 
     - 
     - 
     - ``r02-placement.rst``
   * - r04
     - e5c51f0
     - detailed placement
     - +0.700
     - 0
     - -0.706
     - 
     - 
     - 1.318
     - ``r02-placement.rst``
