e01 to e03: the J-lead change on the base layout
===============================================

The change stage ``flow/jlead_eco.tcl`` reads the base revision's final database (layout r15, the fixed base layout), adds
the sixteen registers of the J-lead RTL under the names that the revision's own synthesis gives them, places the synthesized
patch logic (``eco/ltl_jlead_logic.sv``, 106 cells) beside the tracker's check stage, moves the functional load of the check
stage's valid behind the filter, stitches each new register into its nearest chain and routes the touched nets again. Every
base cell stays where it was. The three runs differ only in the stage script.

e01 met timing before any repair, but the patch took three base nets one load over the fanout limit of 8::

    _081244_/Y                                8      9     -1 (VIOLATED)
    u_tracker.walk_row[0]$_DFFE_PP0P_/Q       8      9     -1 (VIOLATED)
    u_tracker.walk_slot$_DFFE_PP0P_/Q         8      9     -1 (VIOLATED)

The post-route repair then buffered those nets where it chose, and ten more cells cost 0.36 ns of setup, since the walk's row
and slot selects feed the lead index sum. e02 gives the patch its own buffer on any base net that it takes over the limit, and
moves the base loads with the most setup slack behind that buffer where the net is still over, so that no repair is needed.
Its router left one Metal1 spacing marker between a patch net and a base register that the patch cell was packed against.
e03 legalizes the new cells with one free site on each side, and routes clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (base)
     - e01
     - e02
     - e03
   * - Cells added (registers)
     -
     - 132 (16)
     - 125 (16)
     - 125 (16)
   * - Base cells moved
     -
     - 0
     - 0
     - 0
   * - Limit violations before repair
     -
     - 6 (fanout)
     - 0
     - 0
   * - Setup WNS, func, slow (ns)
     - +1.074
     - +0.495
     - +0.877
     - +1.054
   * - Hold WNS, fast (ns)
     - +0.038
     - +0.062
     - +0.038
     - +0.038
   * - Router violations
     - 0
     - 0
     - 1
     - 0

The stage takes 15 to 20 seconds on eight threads, and every clean build of e03 (two here, and those of sign-off runs s10
and s11) gave the same DEF and GDS::

    03196d81b98e80c67b6136bbeffe5ff28abbf96066c1b3bd88f48bad93eb932d  build/jlead/final.def
    57e1eef42267c5a9264f1855a44a6d5fec21e1af959415416891e30a3f35fea4  build/jlead/final.gds
 The ring's four
enable registers joined leaves of 5 to 7 sinks, and the twelve tracker registers leaves of 6 to 8. The chains grew from
1,708 and 1,709 flops to up to 1,718.

A sign-off run of the logic, timing and layout groups on e03 (p01) passed every check but two. equiv and rtl found the last
record's fraction loaded where the RTL did not load it::

    fail registers: 6 of 12817 registers' next states differ from the synthesised netlist: u_tracker.last_fraction[0], ...

The patch loads the fraction on every record write, and the RTL did so only outside a walk start, which has priority over a
record write in the same block. The two never meet at the ports, since a walk start clears the valid flag that the fraction is
read with, so the RTL now loads the fraction on every record write (commit b0d5e9c). p02 then passed equiv, rtl and frozen on
the same layout, with the revision's synthesis as reference::

    PASS  equiv        6 of 6 items passed, 104 s
    PASS  frozen       6 of 6 items passed, 184 s
            note: clock_tree: frozen.except allows 16 changes

The loop report on p01's parasitics gives the tracker loop 1.661 ns (1.743 ns on the base layout) and the record check loop
1.393 ns into its registers and 1.632 ns register to register (2.564 and 4.928 ns on the base layout).
