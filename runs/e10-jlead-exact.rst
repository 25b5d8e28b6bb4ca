r23, r24, e10 and e11: the exact J-lead filter on a bank of 63 clusters
=======================================================================

The exact filter compares the run's lead sum with the last record's below the 1/64 lead position, which takes 42 flops and
359 cells of patch logic where the floored filter took 16 and 146. The bank beside the check stage grows from 6 x 4 to
9 x 7 clusters to hold it by the rule of the settings (2.6 times the cells, 1.5 times the flops). Each run is ``make final
REVISION=jlead`` at 4 threads in the working build on the frozen RTL of commit c24d50d, then the sign-off command's slack
check alone (``--only slack -j 4``) on each revision, ``make loops-check`` on both, and ``--only equiv,frozen`` on e11.
Figures are the sign-off command's unless the table says flow. r24 is the control: the same flow with the bank of 6 x 4
clusters, in a copy of the tree, which rebuilt release 1.4's base layout to the sums in ``runs/base-layout.sha256`` at 4
threads as well, so the differences between r24 and r23 are the bank's.

r23 is the base layout with the new bank. The spare stage put the bank at 1,308 x 1,148 um, clear of every keep-out::

    spares: 137 clusters of 23 cells, 74 on the 200 um grid and 63 in the bank at 1308 1148 um

e10 laid the change on r23 with the stage as it was, which gives each patch cell the nearest free spare of its type to the
mean place of the cells it connects to. The centre product's cells connect to the slots' pitch inverse registers, about
300 um east of the bank, and to the product stage's centre2 registers, up to 660 um east of it by the records memory, so
many of them took grid spares on the way there, and the stage took 122 spare buffers for the patch's ports and long nets.
Setup failed by 5.975 ns on the path from the walk's slot register into a centre product register, which passes 20 spare
cells, 11 of them buffers, in clusters of both the grid and the bank::

    summary 8_jlead func_slow setup_wns -5.975 tns -20.917 hold_wns 0.252
    14.483   data arrival time   (u_tracker.walk_slot to u_tracker.lead_centre_product[4], required 8.508)

e11 gives the patch cells the bank's spares first and a grid spare only where the bank has none of the type left. All 359
patch cells stand in the bank, 46 um from their ideal places on average, and 7 port buffers and 23 long-net buffers are
taken (431 spares in all, 42 of them flops). The worst setup path of both revisions is the same base path in the
projection (``u_projection.partial_init`` to ``product_sum[51]``), and the change's own paths keep 2.353 ns into the lead
stage's new registers and 1.208 ns into the last record's. equiv proves the final netlist equal to the revision's
synthesis, and frozen finds every base cell in place::

    PASS  equiv        6 of 6 items passed, 70 s
    PASS  frozen       6 of 6 items passed, 138 s
            note: clock_tree: frozen.except allows 84 changes
    figures: cells_added 42, cells_removed 42, cells_resized 0, cells_moved 0, nets_rerouted 902

.. list-table::
   :header-rows: 1

   * - Figure
     - r24 (base, bank 6 x 4)
     - r23 (base, bank 9 x 7)
     - e10
     - e11
   * - Setup, func, slow (ns)
     - +0.280 (flow +0.301)
     - +0.186 (flow +0.261)
     - flow -5.975
     - +0.186 (flow +0.261)
   * - Hold, fast (ns)
     - +0.055
     - +0.056
     - flow +0.056
     - +0.056
   * - Setup, shift, slow (ns)
     - +2.181
     - +2.777
     - not run
     - +2.777
   * - Tracker loop, margin 0.3 ns
     - +1.057
     - +0.967
     - not run
     - +0.732
   * - Accumulator loop, margin 0.3 ns
     - +0.888
     - +0.963
     - not run
     - +0.963
   * - Record check, base reserve 1.8 ns from the lead index, J-lead margin 0.15 ns
     - +3.034
     - +3.106
     - not run
     - +1.066
   * - Standard-cell area (um2, flow)
     - 1,309,474
     - 1,318,806
     - 1,318,806
     - 1,318,806
   * - Spares taken (flops), patch cells outside the bank
     -
     -
     - 523 (42), not counted
     - 431 (42), 0
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

With the larger bank the base revision loses 0.094 ns of setup slack on a path of the projection's product sum, 350 um
west of the bank (``u_projection.partial_init`` to ``product_sum[25]`` in r24 and to ``product_sum[51]`` in r23), which
the spares reach only through the placement and repair that follow them, and 0.090 ns of the tracker loop, whose worst
path starts at the walk's slot register in both. Both stay over their margins.

The record check's worst J-lead path runs from the last lead through the 13-bit difference (``last_lead[3]`` to
``walk_dropped[9]``), 2.04 ns behind the base's +3.106 ns from the lead index, as the floored filter was 2.03 ns behind
on release 1.4's layout (s22, s23). The compare of the sums' lower bits keeps +1.618 ns. The tracker loop's worst path
starts at the walk's slot register, whose patch load through a spare buffer costs it 0.235 ns.

Not run on these layouts: the other sign-off checks, hand-off views, the scan shift and four-state checks, power and IR drop.
The bench of the J-lead revision passed on a copy of its cases written by a model with the exact rule, since the committed
``jlead`` cases still expect the floored filter.
