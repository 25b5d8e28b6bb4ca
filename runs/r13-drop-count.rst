r13 and r14: dropped runs counted at the walk end, and the outline kept
=======================================================================

The bench run ``drop_timing`` places the launch of a frame with cause 5 early in the walk of a row whose lead count is 0, so
that the walk drops a run every second bin on both sides of the launch. On the frozen RTL it failed at the header and at the
status capture that follows it::

    BENCH FAIL: cycle 10294 beat 12: expected 0920000720001000 (... dropped=114 frame=1),
                got 09200008a0001000 (... dropped=138 frame=1)
    capture 1: status dropped-runs field 138, expected 114

The tracker pulsed once for each dropped run and the result output counted the pulses, so the 24 runs that row 3 dropped before
the launch reached the header and the status. The specification counts a walk's runs at its end (*S* + 520). The tracker now
counts the runs of each walk and hands the count over with the frame's tag at *S* + 519, and the result output adds it to the
frame's count and to the status total in that cycle, so a walk that ends in the launch cycle still counts. All twelve bench runs
then matched the model.

Run r13 took the changed RTL through the flow as it stood. The netlist grew by 113 cells, and since the outline was derived from
each netlist the die grew by one pair of sites, to 2,739.84 um. The outline of the RTL freeze is now kept in the flow settings
(421 rows of 5,664 sites), and run r14 placed the new netlist in it at 52.03% starting utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (frozen RTL)
     - r13
     - r14
   * - Cells after synthesis
     - 59,095
     - 59,208
     - 59,208
   * - Die width
     - 2,738.88 um
     - 2,739.84 um
     - 2,738.88 um
   * - Start utilization
     - 51.98%
     - 52.01%
     - 52.03%
   * - Setup WNS, routed (flow)
     - +1.041 ns
     - +0.977 ns
     - +0.994 ns
   * - Hold WNS, routed (flow)
     - +0.066 ns
     - +0.022 ns
     - +0.017 ns
   * - Standard-cell area
     - 1.405 mm2
     - 1.414 mm2
     - 1.414 mm2

The flow's worst hold path runs into the record memory's data pins, where the flow adds 0.15 ns of uncertainty for the SRAMs.
A slack-only sign-off run on r14 read +0.714 ns of setup and +0.065 ns of hold, against +0.788 ns and +0.063 ns on the
frozen layout. The scan shift check (12,801 flops in eight chains), the four-state check, the floorplan check and the tracker
leaf check (240 leaves, the fullest with six sinks) passed on the routed netlist of r13.
