final-2: NAND2 output stage, M7 grid and the electrical misses of signoff-1
===========================================================================

This build takes the three-slot block from synthesis to the hand-off views
with the NAND2 output stage of the converter lanes, the power grid with M7
straps (pdn-1), and the ECO fixes for the electrical and shift-mode misses
that signoff-1 found. The command was ``make views TOOL_THREADS=8``. The
stages of the final database are cts-61d0aa5fe4, route-6cb728aeeb,
eco-ffe9eada8b and final-ea6d936a24. An earlier pass of the same build with
71 um of forwarded clock wire (cts-618093338d to final-816291d10a) is kept
in the run table and described below.

Converter outputs
-----------------

The clock tree stage now sources ``flow/lanes_place.tcl`` for the converter
outputs, and its own converter section is gone. ``CONVERTER_MASTERS`` names
the five cells of the new stage, the port buffers and the launch flops'
tree buffer are BUFx4f, and ``SELECT_BUFFER`` is empty, which the recipe
checks. The functional constraints find the select paths through the
outputs of the select phase cells.

In the first pass the router drew ``fwd_clk[1]`` out to 71 um but gave
``fwd_clk[0]`` no extra wire at all::

    [WARNING DRT-9860] 1 net(s) miss the layers or lengths of set_net_routing (first: fwd_clk[0])
    fwd_clk[0] M2-M3 0.000 1.272 71.000 - - short

Its pin, its port buffer and the launch cells in the row below all lay in
one gcell, and routing that net again on the routed block gave 35 um but
not 50. The forwarded clocks' launch cells now start below the west end of
their own cells. Both forwarded clocks then got their turns, and they reach
their pins within a picosecond of each other at SS (119.8 and 119.8 ps on
the rising edge). The first pass left antenna 1 at +2.2 ps setup and
-2.0 ps hold at FF, so the wire was cut to 65 um, at about a third of a
picosecond per micron. FF is now centred::

    lanes at corner fast: worst setup -0.3, worst hold 0.0, 4 of 18 lanes outside the window
    lanes at corner slow: worst setup -8.4, worst hold -9.3, 18 of 18 lanes outside the window

SS stays open for the reason that the lane study gives.

Scan enable and scan inputs
---------------------------

Both modes hold ``scan_en`` and ``scan_in`` by case analysis, and the timer
gives a constant net no slew. With the SDC loaded, ``report_check_types``
found no violator on the signoff-1 database. With the case analysis lifted
on those ports it found the same 38 pins that sign-off did::

    rebuffer796/A   320.0000  460.3780 -140.3780 (VIOLATED)
    rebuffer768/Y   320.0000  450.9399 -130.9399 (VIOLATED)

The ECO stage now lifts that case analysis for its ``repair_design``, with a
5% slew margin, and counts limit violations the same way. Placement gives a
buffer to every scan input that meets logic, because ``buffer_ports`` leaves
out ports under case analysis. ``scan_in[7]`` and five others now enter
through a BUFx2, and ``scan_in[5]`` and ``scan_in[6]`` through the BUFx3 of
the placement repair.

Results
-------

Timing is from the stage reports (both corners in one session, extracted
wires) unless noted. Lanes are from ``flow/lanes.tcl`` against the design
review's window of 11 to 40 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - before (final-623164305a and signoff-1)
     - after (final-ea6d936a24)
   * - core_clk setup SS, hold FF
     - +18.1, +7.2 ps
     - +9.4, +11.6 ps
   * - hclk setup SS, hold FF
     - +1184.4, +15.7 ps
     - +1228.2, +14.9 ps
   * - dac_clk setup SS, hold FF
     - +513.2, +15.2 ps
     - +529.9, +17.6 ps
   * - shift setup SS, hold SS and FF
     - +1411.5, +16.7, +5.0 ps (sign-off: -1.6 ps at FF)
     - +1481.5, +11.8, +5.1 ps
   * - shift hold FF, ``u_regs.u_host.req`` to ``u_sync_link.stage1_q[0]``
     - -1.6 ps (sign-off)
     - +16.9 ps (FF alone in its session)
   * - core_clk insertion, skew at SS
     - 279.9, 67.0 ps
     - 274.1, 65.3 ps
   * - core_clk insertion, skew at FF
     - 186.0, 47.7 ps
     - 183.0, 42.3 ps
   * - dac_clk insertion at SS, FF
     - 114.8, 72.9 ps
     - 153.0, 95.0 ps
   * - SRAM lead at SS, FF
     - 41.5 to 49.5, 28.0 to 35.2 ps
     - 40.6 to 54.7, 27.4 to 34.5 ps
   * - lanes at SS, worst setup and hold
     - -54.6, -16.6 ps (AO222 stage)
     - -8.4, -9.3 ps
   * - lanes at FF, worst setup and hold
     - -27.1, +4.1 ps (AO222 stage)
     - -0.3, 0.0 ps
   * - slew and capacitance misses, func and shift at SS
     - 38 pins, worst 0.45 ns (sign-off)
     - none (worst 303.7 ps against 320 ps)
   * - scan inputs without a buffer
     - ``scan_in[7]``
     - none
   * - cells (no fill or taps), utilization
     - 68,848, 56.1%
     - 68,025, 56.0%
   * - overflow, router markers
     - 0, 0
     - 0, 0

dac_clk's insertion grew by 38 ps at SS, because its tree buffer is now a
BUFx4f and the launch flops sit in the east column beside their muxes. Its
slacks did not suffer.

The slew and capacitance figures come from a session of each mode at SS on
the final DEF and parasitics, with the SDC loaded and then with the case
analysis lifted on ``scan_en`` and ``scan_in``. The worst pin is an SE pin
of ``u_regs.u_core.answer`` at 303.7 ps in both modes.

Own checks and equivalence
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clocks``
     - fails on 2 of 20 figures: the banks of slot 1 lead their flops by
       27.4 and 27.8 ps at FF (at least 30)
   * - ``make check-utilization``
     - passes, 54.94% (53 to 55)
   * - ``make check-vt``
     - passes, 9.6% SLVT cells (at most 25%)
   * - ``make check-lanes``
     - passes, all 76 figures inside the SDC's window of 50 ps either side
   * - ``make equiv EQUIV_NETLIST=build/flow/final/felgueiras.v``
     - equivalent (exit 0)

``scripts/bump_sources.py`` was run on the final DEF. It writes 144 VDD and
120 VSS feed points, and ``signoff/felgueiras.power.toml`` came out the same
as before, since M9 and the outline did not change.

Not run
-------

The sign-off command was not run on this database, so its IR drop, DRC,
LVS, parasitics and timing against its own extraction are still to be
seen. The lanes miss the design review's window at SS by 8.4 ps of setup
and 9.3 ps of hold, and four lanes of antenna 1 miss it at FF by up to
0.3 ps. The SRAM lead of slot 1 at FF is below its window, as in
final-623164305a.
