h01: hand-off views of layout r15
=================================

The hand-off folder held copies of the constraint files, and these source the sign-off command's helper by an absolute path of
the build machine, so a timer outside it stopped at that line. The parasitics and timing views of the folder came from the
layout tool's own extraction, and the pin order was given only by the LEF and the integration notes.

Timed as sign-off times the layout (one corner in each session, 5% early and late derates, propagated clocks, parasitics of
the slow corner 12% above nominal and of the fast corner 12% below), the old hand-off parasitics read the functional setup
60 ps better and the hold 13.5 ps better than sign-off run s08 read on the same ``final.def``. The layout tool's extraction
gives the nets about a sixth of the resistance that sign-off's gives them (``tools/README.rst``). The layout step's own
summary is further off (+1.074 ns and +0.038 ns), because it times one nominal extraction at both corners and keeps a
0.15 ns hold margin at the memory clocks.

The hand-off step now extracts each corner from the routed DEF as sign-off does, which gives the same parasitics net for net,
writes each corner's timing view from them, and writes the SDC of each mode as the timer holds the project's constraints once
it has read them on the routed layout with the parasitics of all three corners. Each port budget then counts from one
register's clock pin, the one nearest the mean arrival at every corner. The step also writes the pin order file.
``make handoff-check`` times the views in OpenSTA and compares them with the report of sign-off run s08, whose ``final.def``
has the same SHA-256 (68bce665c853). Its output on layout r15::

    PASS func setup slow: views +0.7658 ns, sign-off +0.7658 ns at slow_1p08V_125C, difference +0.0 ps
    PASS func output setup slow: views +1.8532 ns, sign-off +1.8548 ns at slow_1p08V_125C, difference -1.6 ps
    PASS func hold fast: views +0.0658 ns, sign-off +0.0658 ns at fast_1p32V_m40C, difference +0.0 ps
    PASS func output hold fast: views +0.2548 ns, sign-off +0.2562 ns at fast_1p32V_m40C, difference -1.4 ps
    HANDOFF TIMING PASS: 8 figures within 5 ps of sign-off, final.def sha256 68bce665c853

.. list-table::
   :header-rows: 1

   * - Figure, functional mode
     - Old views
     - New views
     - Sign-off s08
     - Layout step
   * - Setup WNS, slow corner
     - +0.826 ns
     - +0.766 ns
     - +0.766 ns
     - +1.074 ns
   * - Hold WNS, fast corner
     - +0.079 ns
     - +0.066 ns
     - +0.066 ns
     - +0.038 ns
   * - Constraints read outside the build machine
     - no
     - yes
     - 
     - 

The pin order check failed once on the real layout: the notes gave one 2.52 um pitch for every edge, and the north pins, which
sit on the Metal2 tracks, are 2.40 or 2.88 um apart. The notes now give each edge's steps. With that, all 17 findings pass.
The bad cases fail as they should: a copy of ``ltl_func.sdc`` that gives ``s_axis_tvalid`` 4.4 ns of input budget fails on
the functional setup (+0.034 ns, 731 ps from sign-off's), and a copy of the pin order file with two pixel pins swapped and one
result pin on Metal2 fails on exactly the west order, the west steps and the east layer.

``make handoff REVISION=jlead`` was run on a copy of the base layout in ``build/jlead``, since no J-lead layout exists yet. It
wrote its own folder, identical to the base revision's but for the dates of the parasitics, which are now left empty. Not run:
``make signoff`` end to end with the new steps (the comparison used the report of s08), a check of the hand-off SDC in a timer
other than OpenSTA, and a comparison of the Liberty views with flat timing at a chip.
