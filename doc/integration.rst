Integration notes
=================

Arenaria-LTL is delivered as one hard block, ``ltl``, with its GDS, LEF, Liberty views at the slow, typical and fast corners,
the routed netlist, SPEF and the constraints of both modes. ``make handoff`` rebuilds all of them from this repository.

Placement and pins
------------------

The block is 2,738.88 um wide and 1,611.54 um tall. Its pins lie on the die edge at a 2.52 um pitch, in the order below, each
group centred on the given point.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Centre
     - Order (first to last, west to east or south to north)
   * - west
     - Metal3
     - mid-height
     - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tdata[0]`` to ``[15]``
   * - east
     - Metal3
     - mid-height
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdata[0]`` to ``[63]``
   * - north
     - Metal2
     - channel between ``u_line1`` and ``u_profile0``
     - ``scan_in[0]`` to ``[7]``, ``scan_en``, ``scan_mode``, ``ring_rst_n``, ``ring_clk``, ``ring_si``, ``ring_shift``,
       ``ring_capture``, ``ring_update``, ``ring_so``, ``clk``, ``rst_n``, ``scan_out[0]`` to ``[7]``

The exact coordinates are in the LEF. The pixel source should abut the west edge, since the input budget is 3.4 ns of the
8.51 ns period. The result receiver may stand farther away, with 4.3 ns of output budget.

Clocks and resets
-----------------

``clk`` (117.5 MHz) and ``ring_clk`` (25 MHz) are asynchronous to each other. Both resets are asserted asynchronously and
released inside the block, so the chip may drive them from any source. Each needs three periods of its own clock, with the
clock running. The block's Liberty gives the clock latency to the registers at the ports, which the chip's tree must allow for.

Power
-----

The block's supply pins (``VDD``, ``VSS``) are its TopMetal1 straps at a 75.6 um pitch. The chip's TopMetal2 grid crosses them and
connects through TopVia2 at each crossing; the block draws nothing on TopMetal2. The static drop inside the block is held within
3% of the supply from those crossings, which were the feed points of the block's own analysis, and the chip grid's drop adds to
it.

Test
----

In scan shift, ``scan_mode`` and ``scan_en`` are high and both clocks run at 25 MHz. Chains 0 to 6 shift on ``clk`` and chain 7
on ``ring_clk``. Their lengths are in ``build/ltl/chains.txt`` of a build. ``scan_out`` is low while ``scan_mode`` is low, and
the SRAMs are disabled while it is high.

Fill and density
----------------

The rows carry filler cells without decoupling capacitance, and the block has no metal fill. The kit's density rules were not
checked on the block, so the chip's metal fill must cover its area, TopMetal1 included, and the density check belongs to the
chip. The kit's extra rules, latch-up included, passed on the layout of the frozen RTL (``runs/s04-signoff.rst``).
