r19 to r22: the layout of the area recovery
===========================================

Each run rebuilt the base layout and the J-lead change with ``make final REVISION=jlead`` in the working build at eight
threads, from the stage that its change touched. Cell area is the flow's figure of the final database (fill excepted),
which the sign-off figure ``cell_area_um2`` matches. Slack is the worst of both modes at both corners, in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Base area (um2)
     - Base setup, hold
     - J-lead setup, hold
   * - b04
     - release 1.1 rebuilt from e66ffe6, same sums as r18 and e06
     - 1,449,443
     - as r18
     - +0.759, +0.068
   * - r19a
     - scan enable and reset trees in full groups of eight, scan enable leaves 1x, spare grid 200 um
     - 1,415,660
     - +1.074, +0.043
     - +0.962, +0.044
   * - r19b
     - ties grouped by place, eight pins a tie, kept from repair
     - 1,405,861
     - +0.998, +0.034
     - +0.998, +0.034
   * - r19c
     - reset trees kept from repair, leaves of seven
     - 1,409,811
     - +1.017, +0.049
     - failed, see below
   * - r20a
     - fit RTL of run a02
     - 1,380,332
     - +1.223, +0.066
     - -2.585, +0.066
   * - r20b
     - spare bank centred on the mean of the check stage's registers
     - 1,376,783
     - +1.176, +0.022
     - +0.203, +0.009
   * - r21
     - RTL of run a03, clock leaves of 2x or 4x buffers
     - 1,321,242
     - +0.336, +0.076
     - +0.336, +0.076
   * - r22
     - reset leaves 2x and branches 4x, synthesis at high effort, outline of the new netlist (413 rows of 5,555 sites)
     - 1,299,593
     - +0.866, +0.025
     - +0.776, +0.025

r19: trees, ties and spares
---------------------------

The tree builder halved each group of loads until it held at most eight, so 13,107 scan enable loads came out in groups of 3
to 7 behind 2,341 buffers. Cutting each group so that every part but the last holds whole groups gives 1,875. With the
leaves of 1x buffers the scan enable tree fell from 36,638 to 15,321 um2. The synthesized netlist holds two ties behind 457
buffers and inverters, and the layout's repair had given each of 1,498 constant pins its own tie. Grouping the pins by
place, at most eight to a tie, gave 191 ties, but repair split them again (``RSZ-9912``, 1,321 ties added) until the tie
nets and cells were made dont-touch. Ties fell from 10,872 to 1,386 um2.

In r19c the reset trees were made dont-touch too, since repair had put 590 buffers on their leaves, and the leaves of all
three trees were cut to seven loads, so that each keeps a place for a later flop. The J-lead change then stopped::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net core_reset_tree_0_443

The change's script now opens a dont-touch net for the new pin alone and marks it again.

r20: the fit RTL and the bank
-----------------------------

With the fit engine's RTL of run a02 the placement moved, and the J-lead change missed setup by 2.585 ns. Its patch cells
stood 161 um from their ideal places on average, on grid spares, because the bank's centre, the mean of four groups'
centres, had moved 200 um away from the lead index registers (987, 411 um) toward the two single enable registers beside
the fit store (1871, 1036 um and 1833, 824 um). Taking the mean over the registers of the groups put the bank at 1124, 497
um, the patch cells 68 um from their ideal places, and the J-lead setup at +0.203 ns.

r21: the other units, and clock leaves of seven
-----------------------------------------------

A first r21 built the clock tree with leaves of up to seven sinks, keeping six near the tracker, and stopped at the tree::

    Error: cts.tcl, 348 cts: leaf clknet_leaf_73__000659_ near the tracker has 7 sinks, and its driver can't be twinned

The leaf's parent was full, so the leaf could not be split. Clock leaves stay at six. Leaves driven by 2x or 4x buffers,
where the builder had taken 8x and 16x for 521 leaves, and the RTL of run a03 gave 1,321,242 um2. The floorplan check
failed twice: on the starting utilization (50.19%, since the outline was still release 1.1's) and on the scan-out links,
because repair had put an inverter pair on ``scan_mode`` before the scan-out gates. The check now follows an even number
of inverters there, as it does on the scan links, and still fails on the bad case's single inverter.

r22: the freeze
---------------

The review's finding R-1 showed that dont-touch reset trees of 4x leaves and 8x branches cost more than the trees that
repair had sized in release 1.1. Leaves of 2x and branches of 4x buffers keep the recovery checks with over 4 ns in hand.
Synthesis at high effort took 8,677 um2 off the logic. The frozen netlist (commit bd668c0) gives 413 rows of 5,555 sites at
the 52% starting utilization, and the floorplan fits with channels of 153.60 um. The base layout places 1,299,593 um2, 10.3%
under release 1.1 and 4,407 um2 under the limit.

Tried and not kept
------------------

Power and area recovery by setup repair (``repair_timing -recover_power 100``) on the clock tree database of r19c gave
12,000 um2 (1,404,271 to 1,392,305 um2) and took the worst slack from +0.999 to +0.198 ns, which the tracker loop's reserve of
1.5 ns does not allow; with a setup margin of 1.6 ns it recovered nothing. Synthesis with the goal set to area gave the
same netlist as the balanced goal.
