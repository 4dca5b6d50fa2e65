place-5: the register file moves under its pins
===============================================

In place-4 the placer put the hclk side of the register file
(``u_regs.u_host``, 479 cells) into the middle band, about 100 um below its
AHB pins at the north end of the east column, where the plan puts it. Its
cells then sat among the rotator and crossbar::

    u_regs.u_host   479 cells   x 211.7 to 269.4   y 118.0 to 152.3
    u_regs.u_core   783 cells   x 148.4 to 275.6   y 110.2 to 149.6

Fix
---

The floorplan now gives ``u_regs.u_host`` an inclusive region over the east
column, 40 um deep from the north edge of the core (``flow/regions.tcl``,
``REGISTER_FILE_HEIGHT``). The core side of the handshake stays free, since
it talks to the slots. The floorplan check holds every cell of
``u_regs.u_host`` to that area.

.. list-table::
   :header-rows: 1

   * - run
     - ``u_regs.u_host`` rows (y)
     - hclk worst
     - core_clk worst
     - crossings (sign-off, placed netlist)
   * - place-4
     - 118.0 to 152.3 um
     - +976.6 ps
     - +69.6 ps
     - not run
   * - place-5
     - 190.1 to 202.2 um
     - +935.9 ps
     - +96.5 ps
     - 13 of 13 items passed

The RTL also changed between the two runs (74,874 to 74,482 cells), so the
core_clk figures do not compare. hclk lost 41 ps on the handshake paths to
the core side, which has 4 ns.

Lanes
-----

With dac_clk propagated through the still unbuffered select net, the lanes
lie from 24 ps too early to 129 ps too late against their forwarded clocks
(window: 11 to 40 ps ahead)::

    group     worst_ps  total_ps  failing  endpoints
    fwd_clk0  -72.6     -592.4    9        9     (setup)
    fwd_clk1  -128.5    -1043.2   9        9     (setup)
    fwd_clk0  -34.7     -252.7    9        9     (hold)
    fwd_clk1  -24.0     -24.0     1        9     (hold)

This is for the clock tree stage, which builds the balanced branch from the
dac_clk port to the 20 output muxes and the matched delays after the
forwarded clock muxes. Nothing at placement checks it yet.
