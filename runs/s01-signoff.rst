s01 and s02: first sign-off runs
================================

s01 ran the whole sign-off on a layout between r08 and r09. Two faults stopped most of it.

- The reset and scan-enable buffer trees named each buffer like the net it drives. The netlist reader of the logic checks refused
  the routed netlist (``Cannot add cell `\core_reset_tree_0_0' because a signal with the same name was already created``), so
  rtl, structure, crossings, equiv, power, ir and gatesim could not run, and extraction left those 3,292 nets without
  parasitics. The buffers are now named ``*_buffer_*`` apart from their nets.
- Setup in mode ``func`` missed by 11.41 ns on 7 endpoints, ``scan_in[6]`` to a chain head's scan data pin. The constraints gave
  the scan ports their 18 ns shift budget in both modes, and the scan data pin's setup check does not follow the held scan_en.
  In ``func`` the scan inputs now keep a one-period bound instead, and their budget stands in ``shift`` only.

Layout r10 rebuilt the flow with both fixes (setup +1.041 ns and hold +0.066 ns in the flow's own timing). s02 ran the whole
sign-off on it.

.. list-table:: s02 worst slack (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.788
     - +0.266
   * - func
     - typical
     - +2.490
     - +0.140
   * - func
     - fast
     - +3.150
     - +0.063
   * - shift
     - slow
     - +3.096
     - +0.250
   * - shift
     - typical
     - +5.176
     - +0.140
   * - shift
     - fast
     - +6.304
     - +0.061

The flow's own estimate at the slow corner (+1.041 ns) was 0.25 ns better than sign-off, whose RC rules scale the nominal
capacitance by 1.12 at the slow corner. Every other check that finished passed, but crossings, which failed on its own
configuration: ``static/scan_in*: matches no crossing``. With scan_en held, no path joins the scan inputs to a register, so
the entry was removed. The static drop read 0.05% on each rail from the 756 feed points a rail.

::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    FAIL  crossings    8 of 9 items passed
