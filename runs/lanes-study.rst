lanes-study: output stage of the converter lanes
================================================

Each of the 20 converter outputs shows its falling-edge flop while dac_clk
is high and its rising-edge flop while it is low, through a mux whose select
is dac_clk straight from its pin. A lane must reach its pin between 11 and
40 ps ahead of its forwarded clock, on both edges, at SS and FF, with the 5%
derates and no credit for the shared path from the dac_clk pin (design
review, row 9). With the AO222 mux and its select inverter, every lane of
the routed four-slot layout missed that window::

    lanes at corner slow:  worst setup -51.5, worst hold -20.1, 18 of 18 lanes outside the window
    lanes at corner fast:  worst setup -24.3, worst hold -0.2, 18 of 18 lanes outside the window

The forwarded clock changes one way at each edge, through the select pin of
its mux, while a lane that falls at a rising edge goes through the select
inverter and the slow falling output of the AO222. We rebuilt the output
stage three ways in a small layout of its own and timed each at both
corners. NAND2-NAND2 muxes with their select phases made once per antenna
came out best, and the RTL now uses them. On the routed block the worst SS
slacks go from -54.6 and -16.6 ps to -8.2 and -10.1 ps, and FF comes to the
edge of its window. SS still misses by about 9 ps on each side, for a
reason that no choice of cells removes (see below).

Test layout
-----------

The test layout holds only the converter outputs: the 40 launch flops fed by
an LFSR, the dac_clk scan mux ahead of them, the 20 output stages, a dac_clk
pin and the 21 east pins in the order and at the 0.96 um pitch of the
block's pin script, on a core of 40 x 40 um with taps and end caps. It was
synthesized and laid out with the block's tools, with ``flow/lanes_place.tcl``
placing the outputs, a tree for the launch flops, and the forwarded clocks'
wire drawn out by the router. Parasitics were extracted with the kit's RC
rules. Each corner was timed in a session of its own with the converter
section of the functional constraints. The only change to that section was
the query for the select pins, which now names the outputs of the select
phase cells.

The figures below are the setup and hold slacks of the lane ports on the
paths through the select, as ``flow/lanes.tcl`` reads them, worst over the 18
lanes, for each edge of dac_clk. Setup slack is the lead over 11 ps and hold
slack is the room under 40 ps. A longer forwarded clock wire raises setup
and lowers hold by about the same amount, so the sum of the worst setup and
the worst hold at a corner (room below) does not depend on it. A corner can
be met only where its room is positive, and both corners with one wire only
where the smaller setup and the smaller hold of the two corners add up to
more than zero.

Structures
----------

Every structure but the first uses SLVT cells and places each antenna's
select buffer and select inverter beside its forwarded clock, so that each
phase drives the ten muxes of one antenna. The forwarded clocks have 40 um
of wire in these runs, and the branch to the scan mux a BUFx2.

.. list-table::
   :header-rows: 1

   * - structure
     - SS rising
     - SS falling
     - FF rising
     - FF falling
     - room SS, FF
   * - AO222x2 and select inverter per output, one BUFx12f on all 40 select
       pins, LVT (today's RTL)
     - -56.6 / +2.9
     - -43.2 / -13.1
     - -28.2 / +13.8
     - -22.6 / +6.0
     - -69.7, -22.2
   * - AO22x2 per output, select on A1 and B1, phases BUFx6f and INVx2
     - -24.0 / +8.2
     - -22.7 / +5.7
     - -13.6 / +15.9
     - -12.7 / +14.9
     - -18.3, +1.3
   * - three NAND2x1 per output, select on pin A, phases BUFx6f and INVx3
     - -20.2 / +7.2
     - -19.4 / +5.3
     - -12.0 / +17.8
     - -10.9 / +14.0
     - -14.9, +2.0
   * - AOI22x1 per output with inverted data, select on A1 and B1, phases
       BUFx6f and INVx3
     - -26.6 / +3.8
     - -28.9 / +6.4
     - -15.4 / +14.1
     - -17.8 / +14.9
     - -25.1, -3.7

Slacks are setup / hold in ps. Each row is the best of a sweep over the
phase cells (BUFx3 to BUFx12f, INVx2 to INVx5), the mux drive, the select
pins and the port buffer (BUFx4f to BUFx12f), 230 layouts in all. The
baseline row matches the routed four-slot figures above within 7 ps.

The AO22 and AOI22 timing arcs depend on the state of the other inputs, and
the timer takes the fastest and the slowest of them on the early and the
late path. One AO22x1 arc took 17 ps on the early path and 32 ps on the late one.
The NAND2 arcs have a single table each, and every output edge passes one
two-high pull-down and one single pull-up whichever way it goes. An
AOI22 with inverted data saves a level but its rising output goes through a
two-high pull-up whose delay depends on the other pins, and it did worst. We
also timed per-output phase cells in an unplaced netlist. They add about
20 ps to every path, so we dropped them. An XOR output fed by two flops was
not built, because its edges would start at the launch flops and so carry
the scan mux and the dac_clk tree, about twice the path of a mux.

Why SS cannot close
-------------------

The path from the dac_clk pin to a lane pin is about 85 ps at SS, and the
timer sees it between 75 and 93 ps. Half of that spread is the derate. The
other half comes from the Liberty pin capacitance ranges (rise and fall
ranges about 25 to 35% wide on these cells), which the timer takes at their
least on the early path and at their most on the late one, and from the
slews that follow. The clock path spreads as much, so lane and clock
together use about 37 ps of the 29 ps window before any mismatch. A few lines
of the chosen stage at SS show it, the late path of a lane falling at a
rising edge and the early path of a lane rising at a falling edge::

       8.2   32.9   13.1   13.1 ^ dac_clk (in)
      10.9   36.2   23.0   36.0 v u_out0.u_select_n/Y (INVx3_ASAP7_75t_SL)
    ...
       6.4   24.5    8.8 1026.1 v dac_clk (in)
       8.6   35.5   20.0 1046.1 ^ u_out0.u_select_n/Y (INVx3_ASAP7_75t_SL)

The port net carries 8.2 fF on the late path and 6.4 fF on the early one,
with the same wire. The window holds only where the path is below about
60 ps at SS, and the port, one select phase, a two-level mux and the port
buffer that every output needs come to more than that in this library at
0.63 V. At FF the same path is about 50 ps and its room is positive.

Choice
------

We keep the NAND2-NAND2 stage with BUFx6f and INVx3 phases, BUFx4f port
buffers and BUFx4f on the branch to the scan mux, which costs about half a
picosecond against the BUFx2 of the sweep. It has the most room at both
corners and no state-dependent arcs. The forwarded clocks' wire sets
where the window falls. In the test layout each extra micron of wire delays
the clock by about a third of a picosecond at both corners, and 71 um
centres FF:

.. list-table::
   :header-rows: 1

   * - forwarded clock wire
     - SS rising
     - SS falling
     - FF rising
     - FF falling
   * - none
     - -31.2 / +18.7
     - -29.7 / +16.3
     - -22.8 / +29.6
     - -21.6 / +25.7
   * - 40 um
     - -20.7 / +7.0
     - -19.6 / +5.0
     - -12.2 / +17.7
     - -11.0 / +13.8
   * - 70 um
     - -10.0 / -5.0
     - -8.7 / -7.1
     - -1.2 / +5.4
     - +0.1 / +1.4
   * - 71 um
     - -8.7 / -6.5
     - -7.4 / -8.5
     - +0.1 / +4.0
     - +1.3 / +0.1

The router draws the wire in turns on M2 and M3, so the length moves the
delay in steps of about a picosecond. The east column of the block has
other wiring near the pins, so the length must be set again on the routed
block from its lane report.

Block
-----

The same change was built on the three-slot block in a build folder of its
own, from synthesis to routing, with the functional constraints' select
query as above and ``flow/lanes_place.tcl`` in the clock tree stage in place
of its converter section. The first routed run had lanes 7 ps apart at SS
although their cells sat on the same sites. The late lanes had their launch
flops far away, and the timer carried the slow slew of the long data net
into the select path at the first NAND2::

    lane 3: B net _028767_ driver _073526_/Y INVx1_ASAP7_75t_R slew 179.821671
       1.0   47.7    9.6   49.6 v u_dac.u_out0.g_out[3].u_nand_fall/Y (NAND2x1_ASAP7_75t_SL)

The recipe now also places each output's two launch flops and the
inverters that make Q from their QN in the row below its mux, which brought
the 18 lanes of each corner within a picosecond of each other. The block's
lane report on the routed database:

.. list-table::
   :header-rows: 1

   * - figure
     - AO222x2 stage (latest route of the block)
     - NAND2 stage, 71 um, launch flops where placed
     - NAND2 stage, 71 um, launch flops beside the muxes
     - NAND2 stage, 65 um, launch flops beside the muxes
   * - worst setup, hold at SS (ps)
     - -54.6, -16.6
     - -12.6, -14.2
     - -6.5, -12.1
     - -8.2, -10.1
   * - worst setup, hold at FF (ps)
     - -27.1, +4.1
     - +1.2, -2.3
     - +1.9, -2.1
     - +0.2, -0.0
   * - lanes outside the window, SS and FF
     - 18, 18
     - 18, 18
     - 18, 18
     - 18, 1
   * - forwarded clock at its pin, SS rise and fall (ps)
     - 126.6, 145.6
     - 124.7, 122.2
     - 121.5, 122.1
     - 119.6, 120.2
   * - forwarded clock duty cycle, SS
     - 50.9%
     - 49.9%
     - 50.0%
     - 50.0%

The block wants a little less wire than the test layout. With 65 um, 17 of
the 18 lanes meet the window at FF and the last one misses its hold by less
than 0.05 ps (dac1_lane[4]).

The rising and falling edges of the forwarded clock now leave within two
picoseconds of each other. The rest of the block's timing and routing
figures came out as in its own latest route, with its one core_clk hold
miss at FF, no overflow and no DRC marker.

Glitches
--------

The data pins of a mux change only while their NAND is closed, which the
half-cycle checks from the launch flops hold, so the output can only move
at a select edge. Where both bits are 1, the output is the OR of the two
phases and dips while neither is high. The select inverter is faster than
the buffer, so at a rising edge sel_n falls 4.3 ps before sel_p rises. At FF
the gap is 2.7 ps. A transistor-level simulation of one antenna (the kit's
cell netlists with their parasitics, the other loads as their pin
capacitance, 10 fF at each pin) gave these least voltages for a lane held
at 1:

.. list-table::
   :header-rows: 1

   * - node
     - SS (0.63 V) rising edge
     - SS falling edge
     - FF (0.77 V) rising edge
     - FF falling edge
   * - mux output
     - 0.590 V
     - 0.603 V
     - 0.710 V
     - 0.737 V
   * - pin
     - 0.6298 V
     - 0.6299 V
     - 0.7697 V
     - 0.7699 V

The port buffer takes the dip out, so the pins carry no glitch at the bit
boundary either. A lane held at 0 stays below 0.2 mV at both corners.

Function
--------

The stage still gives ``q = sel ? d_fall : d_rise`` for every output. A
simulation of the converter interface with the old and the new output stage
side by side (12 us, random frames, five dac_clk resets) compared the 20
outputs at every change and every quarter bit time: 47,561 comparisons,
11,803 output changes, no mismatch. A copy with the frame lane and forwarded
clock of antenna 0 swapped gave 29,515 mismatches. The bench runs
``lte_single`` and ``dac_reset`` pass on the new RTL with their lane
receivers checking every frame, and the equivalence checker proves the
block's placed netlist equal to the new RTL.

Open
----

With 65 um of forwarded clock wire the routed block misses the window at SS
by 8.2 ps of setup and 10.1 ps of hold on every lane, and meets it at FF
with no margin on either side. The wire only moves setup and hold against
each other, so this stays open with its cause, the early-to-late spread of
the path from the dac_clk pin at SS. The block's constraints, the lane
scripts and the clock tree stage still name the AO222 and have to follow
the RTL before the flow runs again. The sign-off command was not run on the
new layout.
