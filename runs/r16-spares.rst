r16 to r18, e04 to e06: spare cells and the J-lead change of the metal layers
==============================================================================

Release 1.1 gives the base layout spare cells and makes the J-lead revision a change of the metal layers of that base. The
spare stage (``flow/spares.tcl``) runs in the detailed placement step, and the change stage (``flow/jlead_eco.tcl``) now
wires spares where release 1.0 added cells. Three arrangements were routed. Every run used eight threads.

Release 1.0 first
-----------------

Before any change, b02 rebuilt release 1.0 from its commit 94a930d in a clean clone (``make final REVISION=jlead``, then
``make base-sums``). The base layout matched ``runs/base-layout.sha256`` of that commit, and the J-lead layout gave the sums of
e03 (DEF 03196d81b98e, GDS 57e1eef42267), so release 1.0 stays buildable from its commit.

r16 and e04: a grid and a reserve near the tracker
--------------------------------------------------

The first arrangement put clusters of 20 cells (two of each gate type, a BUF2, a scan flop, ties) on a 150 um grid and on a
60 um grid within 30 um of a tracker register, where no grid cluster stood closer: 152 clusters, 23 of them near the tracker.
The base layout r16 routed clean at +0.997 ns. The change e04, with the patch mapped for area (133 gates), routed clean but
missed setup by 2.77 ns in the record check loop::

    u_tracker.lead_index[5]$_DFF_PP0_/Q     0.590    2.833
    spare_015_buf_2_0/X                     0.319    3.151
    spare_015_a21oi_1_1/Y                   0.324    3.476
    spare_136_o21ai_1_1/Y                   0.381    3.856
    ...                                            (18 more spare gates, from eight clusters)
    spare_140_inv_1_1/Y                     0.134   10.271
    ...
    slack (VIOLATED)                               -2.769

The check stage's registers lie together near 1,440 x 500 um, but the patch's cells were spread over eight clusters up to
150 um apart, 78 um on average from the places that their connections give. Each hop drove 20 to 50 fF through a 1x gate,
with slews of 0.3 to 0.7 ns, and the patch mapped for area was 22 gates deep (2.2 ns at the slow corner without wires). Two
fixes followed together. The patch is mapped for a period of 3 ns, with a fifth of it at each port, which makes it 1.2 ns
deep. The reserve near the tracker gives way to a bank of 6 x 4 clusters at a 30 um pitch centred on the check stage's
register groups.

r17 and e05: the bank
---------------------

With the bank and clusters of 22 cells (three NAND2 and NOR2, as the patch now needs most of them), r17 routed clean at
+0.650 ns and +0.054 ns. The worst path is the pixel stream's valid into the intake, where repair left a 1x AOI21 driving
500 um, since repair acts only below its 0.05 ns margin. e05 took 171 spares, 153 patch cells 58 um from their ideal places on
average, routed 362 nets again and met timing at +0.650 ns, so the J-lead paths were no longer the worst.

A first sign-off of the logic group on r17 stopped in netlist reading: each tie cell and its net had the same name, which a
Verilog netlist can't hold. The nets are now named apart (``spare_NNN_low_K``), and structure, equivalence, crossings and
frozen then passed on both revisions.

r18 and e06: buffer and delay cell, renamed flops
-------------------------------------------------

The review of the spare plan (``doc/design_review.rst``, S-1 to S-14) found that 1x gates and one BUF2 a cluster leave no hold
or drive fix after the masks. Each cluster now holds a BUF4 and a delay cell (23 cells, 268.5 um2). With this mix the clock
tree builder, left to choose its cells, built the ``clk`` tree of inverters, and the memory clock step, which walks the tree's
buffers, found none::

    Error: cts.tcl, 262 invalid command name ""
    debug: u_line0.u_macro/A_CLK root clk loads clkbuf_0_clk:sg13g2_inv_8:1

The tree is now given a list of buffers. r18 routed clean at +1.105 ns and +0.067 ns. The change e06 takes 166 spares (146
patch gates, 16 flops, 4 buffers), routes 354 nets again and meets timing at +0.759 ns and +0.068 ns, now the worst path of
the J-lead layout.

Two checks needed care on e06. The floorplan check counted 15 broken scan links in the J-lead layout, where timing repair had
split a scan net with an inverter pair. A link may now pass an even number of inverters, and the bad case gained a single
inverter, on which the check fails. After the taken flops were renamed as the revision's synthesis names its registers, the
frozen check saw 16 spare names leave the clock tree and 16 register names join it. Both names are now listed::

    FAIL  frozen       5 of 6 items passed, 155 s
            fail clock_tree: 16 changes: spare_014_sdfrbpq_1_0 (removed), spare_015_sdfrbpq_1_0 (removed), ...
    PASS  frozen       6 of 6 items passed, 138 s
            note: clock_tree: frozen.except allows 32 changes

The change stage's own guard, which stops when any base cell is added, removed, moved or changed, was run once on a copy of
the stage that removes one spare inverter first, and failed as it should::

    Error: eco_guard.tcl, 506 eco: the base layers changed: 1 cells removed

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 / e03 (release 1.0)
     - r16 / e04
     - r17 / e05
     - r18 / e06
   * - Spare clusters (cells)
     - none
     - 152 (3,040)
     - 153 (3,366)
     - 153 (3,519)
   * - Base setup WNS, func, slow (ns)
     - +1.074
     - +0.997
     - +0.650
     - +1.105
   * - Base hold WNS, fast (ns)
     - +0.038
     - +0.063
     - +0.054
     - +0.067
   * - J-lead setup WNS (ns)
     - +1.054
     - -2.769
     - +0.650
     - +0.759
   * - J-lead cells added / spares taken
     - 125 / none
     - 0 / 153
     - 0 / 171
     - 0 / 166
   * - Nets routed again
     - 
     - 345
     - 362
     - 354
   * - Router violations (base, J-lead)
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

b03 built both layouts again in a clean clone of commit 6dc5ec4, whose settings gained the bank picture's window, and gave
the sums of s12 to s14 (``runs/base-layout.sha256``; J-lead DEF 6b2617b3a4a8, GDS 406ea8f6b93f).

Slack here is the flow's, with one nominal extraction for both corners and no OCV. The sign-off figures of r18 and e06 are in
``s12-signoff.rst``.
