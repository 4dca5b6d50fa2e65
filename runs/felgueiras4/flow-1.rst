flow-1: first build of felgueiras4
==================================

This is the derivative's first build, from synthesis to the views, in the
working build folder on commits ``df1a915`` to ``8eb42d4`` and the two flow
fixes below. Each stage's row is in ``runs/felgueiras4/runs.csv``.

Synthesis and outline
---------------------

Synthesis of the ``felgueiras4`` top gave 74,682 cells and 34,893 um² with
the nine macros (``make felgueiras4-synth``). The first placement used the
core that the floorplan sizes from the synthesized cells, with their scan
twins, and the macros at 54%: a 300.51 x 231.12 um die. It met core_clk by
+83.8 ps. ``make felgueiras4-check-utilization`` on it gave::

    standard cells (um2)        14241.2
    taps (um2)                  239.5
    macros (um2)                23046.2
    utilization (%)             54.94         53 to 55        pass

From these the outline was fixed at a 303.048 x 233.010 um die (plan,
Four-slot derivative). Placed again on it, with the core_clk root at the
die centre, the design met core_clk by +71.0 ps, filled 54.0% of the core
and passed all ten floorplan targets (``make felgueiras4-check-floorplan``).

Clock tree
----------

The tree stage met setup at SS by +10.6 ps and left one hold end at FF
(-21.2 ps), which routing and the ECO round take. Its estimated core_clk
insertion was 354.5 ps at SS, over the 350 ps target, with 76.6 ps of skew.
The trunk is the cause: the port net's buffer went into slot 3's channel,
44 um east of the gap (design review, row 23). Routed, insertion came to
306.9 ps and skew to 66.8 ps, as in the three-slot block, where the stage's
estimate also read about 25 ps high.

Shift ECO
---------

The first ECO round stopped in its shift session::

    eco: the lanes still fail hold in shift after 24 delay cells at the dac_clk scan mux

The worst lane hold in shift was a path from the dac_clk port, which in
shift is data, through a select and an output stage to a lane, at +2.4 ps
at FF. Delay cells at the dac_clk scan mux move only the launch flops'
clock, so no number of them could lift it to the 7 ps aim. The lanes'
round now aims only at paths from the launch flops (commit ``92b38b7``),
and the padding rounds report the port paths. In felgueiras these paths
stood over the aim, so its result does not change. The round then took
two delay cells at the mux and the lanes' worst flop path from -16.3 to
+11.1 ps at FF, and 274 cells on 222 ends brought shift hold to +15.2 ps
(SS) and +2.7 ps (FF).

Routed result
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup SS (ps)
     - hold FF (ps)
     - note
   * - placement
     - 79,186
     - +71.0
     -
     - 54.0% of the core
   * - clock tree
     - 80,856
     - +10.6
     - -21.2
     - 700 hold cells, 678 of them at bank inputs
   * - route
     - 81,414
     - +0.1
     - -49.0
     - no overflow, no DRC
   * - ECO
     - 81,949
     - +0.1
     - +5.3
     - 10 hold cells on the one end
   * - final
     - 81,949
     - +0.1
     - +5.3
     - lanes centred at FF in trim round 2

The worst setup path at SS in the flow's own extraction is a subcarrier
input, ``sc_data[9]`` into the input packer, behind five hold buffers that
the shift repair put on it. Its budget counts from the clock at the pin, so
the 199 um trunk is setup time for it (plan, Four-slot derivative).
