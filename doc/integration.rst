Integration notes
=================

``felgueiras`` is a hard block of 266.49 by 204.93 um with its own power
grid up to M9, one supply pair, four clock inputs and no analog pins. The
baseband die holds four of them, one per antenna pair, and each block has its
own subcarrier stream, AHB-Lite port, converter pins and supply bumps. What
the ports do, the registers and the behaviour under reset are in
:doc:`interface`. The floorplan and the clocking are in :doc:`plan`. The
four-slot derivative ``felgueiras4`` has notes of its own in the last
section.

The block is not signed off. Its layout is that of the build final-4, on the
outline frozen with the RTL, and every figure on this page comes from it
unless another run is named. On this layout sign-off's timing check misses
only the converter lanes at SS and TT, against the narrower window that the
clocks' uncertainties leave (section "Converter interface" below). The whole
sign-off run of the same commit is signoff-4, which builds the layout again
from a clean checkout and gave exactly the layout of final-4. The slack
figures here are those of sign-off's timing check in signoff-4, and the
power and IR drop figures are signoff-4's as well.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views/`` from the final
database. The layout comes from ``make final``, which also builds the
database, the DEF and the parasitics that the views start from. None of the
views is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner and mode
     - contents
   * - layout
     - ``felgueiras.gds``
     - none
     - the routed block merged with the ASAP7 cell layouts. The two SRAM
       masters are empty cells, because the kit ships no layout for its
       fakerams, so the chip's merge must supply them.
   * - abstract
     - ``felgueiras.lef``
     - none
     - outline, 207 signal pins on M4 and M5 at the edges, the VDD and VSS
       pins on M9, and the obstructions of section "Keep-outs"
   * - timing models
     - ``felgueiras_SS.lib``, ``felgueiras_FF.lib``
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), functional mode
     - one cell, ``felgueiras``, with setup and hold at the inputs,
       clock-to-output arcs, combinational arcs from ``dac_clk`` to every
       lane, frame and forwarded clock, and the clock tree delay of
       ``core_clk``, ``hclk`` and ``dac_clk``
   * - netlist
     - ``felgueiras.v``
     - none
     - the final netlist with the scan chains stitched. Fill and tap cells
       have no signal pins and are left out.
   * - parasitics
     - ``felgueiras_SS.spef``, ``felgueiras_FF.spef``
     - SS, FF
     - one extraction of the routed block under both names, because ASAP7
       has a single set of extraction rules
   * - constraints
     - ``felgueiras_func.sdc``, ``felgueiras_shift.sdc``
     - functional and scan shift
     - the block's constraints as they time the built layout (next section)

Each timing model and each mode's constraints is written in a session of its
own with only that corner's libraries loaded. With both corners loaded, the
fast model would take the slow clock-to-output and hide hold misses at the
top. The models are written from the functional constraints without their
driving cells, since the model would otherwise count the clock port's driver
into every arc. Their setup and hold tables carry the block's own 5% derates,
while the delay arcs and the clock tree tables carry none, so the chip
derates the instance like any other cell. The models hold no generated clock
and leave out the multicycle paths through the select cells, which name
inner pins.

The written constraints are flat, with the clocks propagated. Where the
project's constraints count a port budget from the mean arrival of a clock at
the block's registers, the written file names the register that the extracted
tree gives. They keep the generated clocks ``fwd_clk0`` and ``fwd_clk1`` on
``fwd_clk[0]`` and ``fwd_clk[1]``, the lanes' output delays on both edges,
the multicycle paths through the select cells, and every crossing's
``set_max_delay -ignore_clock_latency`` with its ``set_false_path -hold``.
The driving cells (``BUFx4_ASAP7_75t_L``) and the 10 fF loads are the
block's assumptions, which the chip replaces with its own. Each written file
is read back in a mode of its own, and every path group must show the worst
slack that the project's constraints give.

The parasitics are the file that ``FINAL_SPEF`` names. By default this is the
final stage's extraction made the way sign-off makes it, with the via
resistances, where the flow has one (``FINAL_RCX_SPEF``), and else the final
stage's own. For final-4 this file and sign-off's own extraction of the same
layout differ only in their date line. Sign-off's file can still be handed
off with::

    make views FINAL_SPEF=build/signoff/felgueiras/parasitics/SS.spef

The via resistances matter on the converter lanes. On the final stage's own
extraction, which has none, the worst lane of final-4 reads -6.4 ps setup
and -11.1 ps hold at SS, and its earliest edge falls 51.1 ps ahead of its
forwarded clock, outside the specification's 50 ps. With them, the flow
reads -10.2 and -7.7 ps and sign-off -10.2 and -7.6 ps.

``make views`` then reads every view back with ``scripts/check_views.py``:
each port of the interface on its edge and layer in the abstract, the
supply pins on M9 and the obstructions, the arcs of the lanes, frames and
forwarded clocks in both models and the FF model faster than the SS one,
every clock and generated clock of the project's constraints, the lanes'
output delays, the multicycle paths and the crossings' bounds, the ports of
the netlist, and both parasitic files. Any miss stops the target.

At the chip, each forwarded clock is a generated clock on the instance's
``fwd_clk`` pin, combinational and divided by one. Its ``-source`` must be
the chip's own ``dac_clk`` source, such as its port, and not the instance's
``dac_clk`` pin. With the instance pin as the source, OpenSTA never returns
from timing (seen with ``sta`` 3.1.0 and OpenROAD 26Q2 on these models).
Every lane arc in the model starts at ``dac_clk``, so the multicycle paths of
the block become clock-to-clock ones from ``dac_clk`` to each forwarded
clock, 0 for setup and -1 for hold, rising to rising and falling to falling.
Timed through the models of final-4 with these constraints, the block's
driving cell on ``dac_clk`` and 10 fF loads, the worst lane reads -10.5 ps
setup and -7.6 ps hold at SS, and +0.28 ps and +0.34 ps at FF. That is within
0.3 ps of sign-off's timing of the block itself (section "Converter
interface").

Pins
----

All signal pins are 0.024 by 0.084 um, flush with the outline, on M4 at the
west and east edges and on M5 at the north and south edges. Positions are pin
centres along the edge, from the lower left corner of the block, as the
abstract of final-4 gives them.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position (um)
   * - west
     - M4
     - ``sc_data[63:0]`` in, not in bit order
     - y = 87.084 to 117.804
   * - west
     - M4
     - ``sc_valid`` in, ``sc_ready`` out, ``sc_slot[1:0]`` in
     - y = 105.708, 104.268, 106.860 ([1]) and 106.668 ([0])
   * - west
     - M4
     - ``sc_sos`` in
     - y = 98.028
   * - north
     - M5
     - ``ahb_haddr[11:0]`` in
     - x = 235.788 to 236.652 ([11:2]), 241.452 ([1]), 241.548 ([0])
   * - north
     - M5
     - ``ahb_hwdata[31:0]`` in, ``ahb_hrdata[31:0]`` out
     - x = 240.012 to 243.756, 236.748 to 239.724
   * - north
     - M5
     - ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[1:0]``, ``ahb_hsize[2:0]``,
       ``ahb_hwrite`` in
     - x = 241.164, 241.068, 241.260 ([1]) and 264.396 ([0]), 241.644 to
       241.836, 243.852
   * - north
     - M5
     - ``ahb_hprot[3:0]``, ``ahb_hburst[2:0]`` in (not read)
     - x = 264.492 to 265.164, 265.260 to 265.452
   * - north
     - M5
     - ``ahb_hreadyout``, ``ahb_hresp`` out
     - x = 239.820, 239.916
   * - north
     - M5
     - ``hclk``, ``hresetn`` in
     - x = 243.948, 244.044
   * - east
     - M4
     - ``dac_rst_n`` in, then the converter pins in the order given below
     - y = 89.964, then 92.844 to 112.044 at 0.96 um pitch
   * - south
     - M5
     - ``scan_in[7:0]`` in
     - x = 128.460 to 131.820, 0.48 um pitch
   * - south
     - M5
     - ``core_rst_n``, ``scan_clk``, ``core_clk``, ``scan_mode``,
       ``scan_en`` in
     - x = 132.300, 132.780, 133.260, 133.740, 134.220
   * - south
     - M5
     - ``scan_out[7:0]`` out
     - x = 134.700 to 138.060, 0.48 um pitch
   * - top
     - M9
     - ``VDD``, ``VSS``
     - section "Power"

The east edge carries, from south to north: ``dac_rst_n``,
``dac1_lane[7:4]``, ``fwd_clk[1]``, ``dac1_lane[3:0]``, ``dac1_frame``,
``dac_clk``, ``dac0_frame``, ``dac0_lane[0:3]``, ``fwd_clk[0]``,
``dac0_lane[4:7]``. Each forwarded clock sits in the middle of its own
lanes, and ``dac_clk`` enters between the two antennas.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - source
     - period
     - uncertainty, setup and hold
     - insertion in the block, SS and FF
   * - core_clk
     - ``core_clk``, south
     - radio-unit PLL
     - 1,000 ps
     - 30 ps, 10 ps
     - 286.0 ps, 188.9 ps (skew 68.1 ps, 47.5 ps)
   * - hclk
     - ``hclk``, north
     - bus fabric, asynchronous to the rest
     - 4,000 ps
     - 120 ps, 10 ps
     - 128.2 ps, 83.5 ps
   * - dac_clk
     - ``dac_clk``, east
     - converter subsystem, asynchronous to the rest
     - 2,034.5 ps
     - 61 ps, 10 ps
     - 153.2 ps, 97.5 ps
   * - fwd_clk0, fwd_clk1
     - generated at ``fwd_clk[0]``, ``fwd_clk[1]``
     - ``dac_clk``, combinational, divided by one
     - 2,034.5 ps
     - 61 ps, 10 ps
     -
   * - scan_clk
     - ``scan_clk``, south
     - tester, scan shift only
     - 10,000 ps
     - 300 ps, 10 ps
     -

The insertion delays are the latest arrival at the flops of each clock, and
the skew the spread of all arrivals. For core_clk and dac_clk they come from
the project's clock check (``make check-clocks``) on final-4 with sign-off's
extraction, and for hclk, which that check leaves out, from the final stage's
report. The timing models give these delays in their clock tree tables, so
the chip can balance its own tree to them.

The 20 output multiplexers of the converter interface take their select
straight from the ``dac_clk`` pin, ahead of the scan multiplexer, so the duty
cycle of ``dac_clk`` at the pin becomes the bit times at the converter pins.
With an ideal 50% ``dac_clk`` the forwarded clocks leave with 48.85 to
50.92% at SS, so ``dac_clk`` must reach the pin with 46.2 to 54.0% to keep
the forwarded clocks within the specification's 45 to 55%.

In functional operation ``scan_mode``, ``scan_en``, ``scan_clk`` and
``scan_in[7:0]`` must be held low. The functional constraints and the timing
models assume them low.

Resets
------

Each domain has its own reset, low active and asynchronous. Each is taken
through two flops of its own domain, so it may be asserted and released at
any time and in any order, and the block needs no reset sequence. A reset
must be held low for at least four cycles of its own clock with that clock
running. The constraints bound each reset input to 1 ns from the port to the
first synchronizer flop and check no hold on it, so the chip must deliver a
clean level and nothing more.

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - what a reset of this domain alone does
   * - ``core_rst_n``
     - core_clk
     - empties the slots, the interpolators and the FIFO and holds
       ``sc_ready`` low. The lanes and frame lanes go low while the forwarded
       clocks keep running. AHB accesses to core status and to the twiddle
       table end with ERROR.
   * - ``hresetn``
     - hclk
     - returns the registers to their reset values, which disable every
       slot after its current period. The AHB port answers OKAY without a
       wait state and acts on no transfer while in reset and for two hclk
       cycles after.
   * - ``dac_rst_n``
     - dac_clk
     - drives the lanes, frame lanes and forwarded clocks low and empties
       the FIFO. The core stops its frames until both sides are out of reset.

Subcarrier input
----------------

The stream crosses the die from the precoder with no register on the way,
and the capture and ready flops sit at the west pins. The constraints time
it against ``core_clk`` as it arrives at the block's ``core_clk`` pin. The
precoder's flops are taken as clocked 350 ps after that edge, and its data
as leaving 650 ps after their clock.

.. list-table::
   :header-rows: 1

   * - ports
     - budget at the block pins, from the core_clk edge at the block pin
     - slack in the block, SS and FF (final-4)
   * - ``sc_data[63:0]``, ``sc_slot[1:0]``, ``sc_sos``, ``sc_valid``
     - arrive no later than 1,000 ps (input delay -max 1000) and no earlier
       than 350 ps (-min 350)
     - setup +29.2 ps and +40.6 ps, hold +184.1 ps and +213.7 ps
   * - ``sc_ready``
     - leaves no later than 700 ps (output delay -max 300) and no earlier
       than 350 ps (-min -350)
     - setup +18.6 ps and +241.9 ps, hold +186.0 ps and +3.2 ps

The slacks were read by sign-off's timing check in signoff-4 on the layout
of final-4 with sign-off's parasitics, one corner a session, with the
project's constraints. The ready flop and the capture flops of the stream
hold the block's worst core_clk setup ends, and ``sc_ready`` keeps only
3.2 ps of hold at FF, so the chip must keep to the budget exactly. It must
clock the precoder 350 ps after ``core_clk`` reaches the block pin, and the
precoder's clock-to-output and the route across the die must together stay
within 650 ps at SS. ``sc_ready`` reaches the precoder with 650 ps, less
the precoder's setup time, for its route. Where the chip's tree cannot hold
the 350 ps, the chip times the stream itself with the timing model, whose
setup and hold tables at these pins count from the clock at the block pin.

The AHB-Lite port has 1.8 ns for the fabric on each side of the 4 ns hclk
period, for inputs and outputs alike, with hold at 0 ps. These budgets count
from the mean arrival of hclk at the block's registers, and the written
constraints name the register. The block leaves them more than 1.2 ns of
setup slack at SS (1,235 ps at ``ahb_hrdata[0]``).

Converter interface
-------------------

Each antenna has eight data lanes, a frame lane and a forwarded clock, all
double data rate and edge aligned, with a bit time of half a dac_clk period
(1,017 ps). A sample ``{Q[15:0], I[15:0]}`` takes four bit times, and both
antennas send the same frame in the same bit times:

.. list-table::
   :header-rows: 1

   * - bit time
     - forwarded clock
     - lane k
     - frame
   * - 0
     - high
     - I[8+k]
     - 1
   * - 1
     - low
     - I[k]
     - 1
   * - 2
     - high
     - Q[8+k]
     - 0
   * - 3
     - low
     - Q[k]
     - 0

Every lane and frame changes with its forwarded clock, on both edges, and
the receiver samples a quarter bit time after each edge. After
``dac_rst_n`` or ``core_rst_n`` the lanes and frame lanes stay low until
four frames are in the FIFO. The forwarded clocks run whenever the dac_clk
domain is out of reset. An empty FIFO sends an all-zero sample with the
frame lane as usual and sets ``STATUS.UNDERFLOW``.

The figures below are those of the project's lane report
(``make check-lanes``) on the layout of final-4, with sign-off's parasitics
for SS and FF. Skew is the lane's edge at its pin less its forwarded clock's
edge, earliest and latest over the lanes and frame of the antenna, with the
5% derates and an ideal ``dac_clk``. The specification allows ±50 ps. The
clocks' 61 ps setup and 10 ps hold uncertainty leave a window of -40 to
-11 ps, which the sign-off timing check judges.

.. list-table::
   :header-rows: 1

   * - corner
     - antenna
     - edge
     - skew (ps)
     - ±50 ps
     - -40 to -11 ps
   * - SS
     - 0
     - rising
     - -45.2 to -1.8
     - met
     - missed at both ends
   * - SS
     - 0
     - falling
     - -45.4 to -2.0
     - met
     - missed at both ends
   * - SS
     - 1
     - rising
     - -46.8 to -3.1
     - met
     - missed at both ends
   * - SS
     - 1
     - falling
     - -46.6 to -3.5
     - met
     - missed at both ends
   * - FF
     - 0
     - rising
     - -36.7 to -12.1
     - met
     - met
   * - FF
     - 0
     - falling
     - -39.0 to -12.2
     - met
     - met
   * - FF
     - 1
     - rising
     - -37.2 to -12.1
     - met
     - met
   * - FF
     - 1
     - falling
     - -39.2 to -12.5
     - met
     - met

The forwarded clocks' duty cycle at the pins is 48.9 to 50.9% at SS and 49.4
to 50.6% at FF, within the specification's 45 to 55%. Sign-off's timing
check in signoff-4 reads the window as slack of -10.2 ps for setup and
-7.6 ps for hold at SS, -3.2 ps and -2.2 ps at TT, and +0.58 ps and
+0.39 ps at FF, where the window is met. At SS and TT the misses stay open
for the cause that the run record lanes-study gives. The path from the
``dac_clk`` pin to a lane pin takes about 85 ps at SS, and its derates and
pin-capacitance ranges alone spread more than the 29 ps window. At FF the
lane trim stage centres each antenna's window by the drawn length of its
forwarded clock's port net, 84.12 um for ``fwd_clk[0]`` and 68.76 um for
``fwd_clk[1]`` in final-4. Each forwarded clock's first NAND2 takes its
select on pin B, which brings the clock's falling edge earlier against its
rising one, so the centred windows hold at both edges (run record final-4).

The converter's receiver can rely on the following at the block pins. No
lane or frame changes after its forwarded clock's edge, and none more than
46.8 ps before it at SS or 39.2 ps before it at FF. A bit lasts at least
993 ps at SS (48.85% of 2,034.5 ps) and 1,004 ps at FF (49.35%). Sampling a
quarter bit time (254 ps) after each edge therefore leaves at least 255 ps
before the sample and 692 ps after it at SS, and 266 ps and 710 ps at FF. The
chip's routes, the package and the board spend from these margins, so the
lanes of each antenna should be routed as a matched group with their
forwarded clock.

Power
-----

The block has one supply pair, on its M9 straps. M8 carries horizontal
straps of the same width and pitch beneath them, joined to M9 at every
crossing of the same net.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - straps
     - width, pitch
     - first strap (left edge)
     - extent
   * - ``VDD``
     - M9
     - 21, vertical
     - 1.6 um, 12.5 um
     - x = 8.53 um
     - y = 1.071 to 203.859 um
   * - ``VSS``
     - M9
     - 21, vertical
     - 1.6 um, 12.5 um
     - x = 2.28 um
     - y = 1.071 to 203.880 um

The static drop was judged with each rail fed from bumps on a 50 um array.
Each bump is a 16 um pad over two straps of its rail, fed at three points
6 um apart on each strap. These are the feed points of the sign-off
configuration. Written again from the DEF of final-4, they are the same as
for the layouts of final-3 and signoff-2, and the chip's bump map must put
its bumps there, or the drop figures below no longer hold.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres, x (um)
     - bump centres, y (um)
     - bumps
   * - VDD
     - 15.58, 65.58, 115.58, 165.58, 215.58, 253.08
     - 12.5, 62.5, 112.5, 162.5
     - 24
   * - VSS
     - 34.33, 84.33, 134.33, 184.33, 234.33
     - 37.5, 87.5, 137.5, 187.5
     - 20

The drops of the block and of the levels above it add, and the
specification allows 2% per rail in all. The block's own static drop, at the
workload's power and the 0.7 V typical supply, leaves the rest for the
bumps, the package and the chip's grid. The drops below are signoff-4's:

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop (signoff-4, estimate)
     - specification
     - left for the levels above
   * - VDD
     - 1.15% (8.05 mV)
     - 2% (14 mV)
     - 0.85% (5.95 mV)
   * - VSS
     - 1.23% (8.6 mV)
     - 2% (14 mV)
     - 0.77% (5.4 mV)

VSS binds. Its first bump row lies 37.5 um from the south edge (pdn-1).

The block draws 87.1 mW at the typical corner on the testbench's workload
run at 1.0 GHz (signoff-4). It is an estimate, because the SRAMs
have typical-only views and their power is assumed: the specification's
4 mW for each of the six 256x256 banks and 1.5 mW for the twiddle RAM, with
what their Liberty views state, 43.8 mW of the total in sign-off's count. Four blocks draw about 348 mW on the same estimate.
The drop figures rest on the same assumption.

Keep-outs
---------

The abstract has no halo. The block's own cells stop 1.08 um inside its
outline, and its pins are flush with it.

.. list-table::
   :header-rows: 1

   * - layers
     - over the block
   * - Vt implant layers, M1 to M7
     - blocked over the whole outline. The block routes its signals, its
       clock trees and the lower grid here, so the chip places and routes
       nothing over it on these layers.
   * - M8
     - blocked under the block's 33 horizontal straps (1.6 um wide, VDD and
       VSS alternating 6.25 um apart). The 4.65 um gaps between them are
       free.
   * - M9
     - the VDD and VSS pins, 42 vertical straps alternating 6.25 um apart.
       The 4.65 um gaps between them are free.
   * - Pad
     - free. The supply bumps land here on the M9 pins.

The chip may route over the block in the gaps on M8 and M9 and on the pad
layer. Its supply must reach the block through the M9 pins at the bump
points above.

Test
----

In scan shift, ``scan_mode`` and ``scan_en`` are high and ``scan_clk``
drives every flop through the clock multiplexers at the clock roots. The
eight chains run from ``scan_in[i]`` to ``scan_out[i]``: six on core_clk,
one on hclk and one on dac_clk. ASAP7's scan flops have an inverting output,
so a chain may invert its data. ``scripts/scan_shift.py`` finds each chain's
polarity from the netlist. The shift constraints give every other port 3 ns
of tester delay on each side of the 10 ns period.

Four-slot derivative
--------------------

``felgueiras4`` is the block built with four slots (:doc:`plan`, section
"Four-slot derivative"). Its top holds ``felgueiras`` with four slots as
``u_felgueiras`` and has the same ports. What the ports do, the resets, the
frame format on the lanes, the clock definitions and the chip's constraints
for the forwarded clocks are therefore those of the sections above. The
block contains nine macros, the eight symbol banks and the twiddle RAM, and
its outline, pin positions, clock trunk, supply bumps and power differ from
those of felgueiras. This section gives them.

The derivative is not signed off either. Every figure below comes from
felgueiras4 signoff-1 unless another run is named. That is the derivative's
whole sign-off run: its build through the views, sign-off, and the
project's own checks on the same database with sign-off's parasitics. The
figures of felgueiras quoted beside them are those of the sections above. On
this layout sign-off's timing check misses only the converter lanes at SS
and TT, for the cause given in section "Converter interface". The power and
IR drop figures are estimates, because the SRAM views are typical-only and
their power is assumed.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - felgueiras4
   * - die
     - 303.048 x 233.010 um (70,613 um²), 1.30 wide to 1 high, against
       266.49 x 204.93 um for felgueiras
   * - core
     - 300.888 x 230.850 um, 1.08 um inside the die on every side
   * - cells, taps and macros in the core
     - 54.0% placed (``make felgueiras4-check-utilization``), 54.5% routed
       with the clock tree and hold cells (sign-off)

Hand-off views
~~~~~~~~~~~~~~

``make felgueiras4-views`` writes the views into
``build/felgueiras4/flow/views/`` from the database that
``make felgueiras4-final`` builds. They are written and read back as for
felgueiras, one corner or mode a session, and in felgueiras4 signoff-1
``scripts/check_views.py`` passed all nine. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner and mode
     - contents
   * - layout
     - ``felgueiras4.gds``
     - none
     - the routed block merged with the ASAP7 cell layouts. The nine SRAM
       instances use the two masters of felgueiras, which are empty cells,
       so the chip's merge must supply them.
   * - abstract
     - ``felgueiras4.lef``
     - none
     - outline, 207 signal pins on M4 and M5 at the edges, the VDD and VSS
       pins on M9, and the obstructions of section "Keep-outs" below
   * - timing models
     - ``felgueiras4_SS.lib``, ``felgueiras4_FF.lib``
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), functional mode
     - one cell, ``felgueiras4``, with the same kinds of arc and clock tree
       tables as the models of felgueiras
   * - netlist
     - ``felgueiras4.v``
     - none
     - the final netlist, flat, with the scan chains stitched. Instance
       names keep the ``u_felgueiras.`` prefix. Fill and tap cells are left
       out.
   * - parasitics
     - ``felgueiras4_SS.spef``, ``felgueiras4_FF.spef``
     - SS, FF
     - one extraction under both names, made the way sign-off makes it,
       with the via resistances. It differs from sign-off's own extraction
       of the layout only in its date line.
   * - constraints
     - ``felgueiras4_func.sdc``, ``felgueiras4_shift.sdc``
     - functional and scan shift
     - the block's constraints as they time the built layout. The AHB
       budgets count from the clock pin of
       ``u_felgueiras.u_regs.u_host.host_cfg[313]$_DFFE_PP_``.

The chip times the derivative's lanes with the constraints given for
felgueiras in section "Hand-off views". Timed that way through the models
of felgueiras4 signoff-1, with the block's driving cell on ``dac_clk`` and
10 fF loads, in one OpenSTA 3.1.0 session for each corner, the worst lane
reads -9.56 ps setup (``dac1_frame``) and -7.65 ps hold (``dac0_lane[4]``)
at SS, and +0.24 ps and +0.64 ps at FF. That is within 0.3 ps of sign-off's
timing of the block itself (section "Converter timing" below).

Pins
~~~~

Pin size, layers and edges are those of felgueiras: 0.024 by 0.084 um,
flush with the outline, on M4 at the west and east edges and on M5 at the
north and south edges. Positions are pin centres along the edge from the
lower left corner, as the final DEF of felgueiras4 signoff-1 gives them.
The abstract gives the same positions.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - felgueiras4 (um)
     - felgueiras (um)
   * - west
     - ``sc_data[63:0]`` in, not in bit order
     - y = 87.084 to 99.852 (26 bits), 110.892 (``[55]``), 135.180 to
       145.836 (37 bits)
     - y = 87.084 to 117.804
   * - west
     - ``sc_valid`` in, ``sc_ready`` out, ``sc_slot[1:0]`` in
     - y = 137.292, 137.100, 137.484 ([1]) and 137.196 ([0])
     - y = 105.708, 104.268, 106.860 and 106.668
   * - west
     - ``sc_sos`` in
     - y = 144.684
     - y = 98.028
   * - north
     - ``ahb_haddr[11:0]`` in
     - x = 254.028 to 254.892 ([11:2]), 259.692 ([1]), 259.884 ([0])
     - x = 235.788 to 236.652, 241.452, 241.548
   * - north
     - ``ahb_hwdata[31:0]`` in, ``ahb_hrdata[31:0]`` out
     - x = 258.252 to 261.996, 254.988 to 257.964
     - x = 240.012 to 243.756, 236.748 to 239.724
   * - north
     - ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[1:0]``,
       ``ahb_hsize[2:0]``, ``ahb_hwrite`` in
     - x = 259.500, 259.404, 259.308 ([1]) and 301.164 ([0]), 259.788 to
       260.076, 262.092
     - x = 241.164, 241.068, 241.260 and 264.396, 241.644 to 241.836,
       243.852
   * - north
     - ``ahb_hprot[3:0]``, ``ahb_hburst[2:0]`` in (not read)
     - x = 301.260 to 301.548, 301.644 to 302.028
     - x = 264.492 to 265.164, 265.260 to 265.452
   * - north
     - ``ahb_hreadyout``, ``ahb_hresp`` out
     - x = 258.060, 258.156
     - x = 239.820, 239.916
   * - north
     - ``hclk``, ``hresetn`` in
     - x = 262.188, 262.284
     - x = 243.948, 244.044
   * - east
     - ``dac_rst_n`` in, then the converter pins in the order of
       felgueiras
     - y = 104.028, then 106.908 to 126.108 at 0.96 um pitch
     - y = 89.964, then 92.844 to 112.044
   * - south
     - ``scan_in[7:0]`` in
     - x = 146.748 to 150.108, 0.48 um pitch
     - x = 128.460 to 131.820
   * - south
     - ``core_rst_n``, ``scan_clk``, ``core_clk``, ``scan_mode``,
       ``scan_en`` in
     - x = 150.588, 151.068, 151.548, 152.028, 152.508
     - x = 132.300 to 134.220
   * - south
     - ``scan_out[7:0]`` out
     - x = 152.988 to 156.348, 0.48 um pitch
     - x = 134.700 to 138.060
   * - top
     - ``VDD``, ``VSS`` on M9
     - section "Supply" below
     - section "Power"

The east and south groups keep their order and pitch and are centred on
their edges as in felgueiras. ``dac_clk`` is at the middle of the east edge
and ``core_clk`` at the middle of the south edge. The AHB group lies 18.24 um
further east, over the east column, with ``ahb_htrans[0]``, ``ahb_hprot``
and ``ahb_hburst`` next to the north-east corner. The subcarrier pins spread
over the whole middle band, 58.8 um against 30.7 um in felgueiras, in two
groups with ``sc_data[55]`` between them. The route from the precoder must
reach both groups within the budget of section "Subcarrier input".

Clocks
~~~~~~

Periods, uncertainties and sources are those of felgueiras.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion in felgueiras4, SS and FF
     - insertion in felgueiras, SS and FF
   * - core_clk
     - 313.3 ps, 208.3 ps (skew 67.5 ps, 50.1 ps)
     - 286.0 ps, 188.9 ps (skew 68.1 ps, 47.5 ps)
   * - hclk
     - 132.3 ps, 86.0 ps
     - 128.2 ps, 83.5 ps
   * - dac_clk
     - 124.3 ps, 76.5 ps
     - 153.2 ps, 97.5 ps

The core_clk and dac_clk figures come from ``make felgueiras4-check-clocks``
with sign-off's extraction, and those of hclk from the final stage's report,
as for felgueiras. core_clk and dac_clk are within the specification's
350 ps insertion and 80 ps core_clk skew. The timing models carry these
delays in their clock tree tables.

core_clk enters at x = 151.548 um on the south edge. Its root, the core_clk
scan multiplexer ``u_felgueiras.u_clocks.u_mux_core.u_mux``, is placed at
the centre of the die, 112.6 um above the pin. Because the gap between the
south tiles has no rows, the first buffer of the tree
(``clkbuf_0_core_clk``, a BUFx24) is placed in slot 3's channel at (195.0,
23.0) um. The port net runs 43.4 um east on M6 and 22.8 um up on M7 to it,
66.5 um in all. The buffer's net runs 7.6 um up, 43.0 um back west on M6 and
81.7 um up the centre line on M7 to the root, 134.3 um in all. This trunk of
201 um is about twice that of felgueiras (:doc:`plan`, section "Four-slot
derivative"), and it is why core_clk reaches the flops 27 ps later than in
felgueiras with about the same skew.

With an ideal 50% ``dac_clk`` the forwarded clocks leave with 48.86 to
50.91% at SS, so ``dac_clk`` must again reach its pin with 46.2 to 54.0%.

Subcarrier input
~~~~~~~~~~~~~~~~

The budgets are those of felgueiras. The slacks were read by sign-off's
timing check in felgueiras4 signoff-1, one corner a session with sign-off's
parasitics and the project's constraints.

.. list-table::
   :header-rows: 1

   * - ports
     - slack in felgueiras4, SS and FF
     - slack in felgueiras, SS and FF
   * - ``sc_data[63:0]``, ``sc_slot[1:0]``, ``sc_sos``, ``sc_valid``
     - setup +6.9 ps and +36.7 ps, hold +189.0 ps and +213.4 ps
     - setup +29.2 ps and +40.6 ps, hold +184.1 ps and +213.7 ps
   * - ``sc_ready``
     - setup +27.6 ps and +238.8 ps, hold +180.0 ps and +4.5 ps
     - setup +18.6 ps and +241.9 ps, hold +186.0 ps and +3.2 ps

The capture flop of ``sc_data[29]`` is the block's worst core_clk setup end
at SS. Its path runs through the input buffer and five hold buffers that
the scan shift repair put there. The chip must therefore keep to the budget
exactly, as for felgueiras. The AHB port leaves the fabric more than 1.2 ns
of setup slack at SS (1,290 ps at ``ahb_hrdata[0]``).

Converter timing
~~~~~~~~~~~~~~~~

The figures below are those of the project's lane report
(``make felgueiras4-check-lanes``) on the layout of felgueiras4 signoff-1,
with sign-off's parasitics for SS and FF. Skew is defined as in section
"Converter interface", and the window is again -40 to -11 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - antenna
     - edge
     - skew (ps)
     - ±50 ps
     - -40 to -11 ps
   * - SS
     - 0
     - rising
     - -46.9 to -3.4
     - met
     - missed at both ends
   * - SS
     - 0
     - falling
     - -46.5 to -2.8
     - met
     - missed at both ends
   * - SS
     - 1
     - rising
     - -45.8 to -2.5
     - met
     - missed at both ends
   * - SS
     - 1
     - falling
     - -45.7 to -2.2
     - met
     - missed at both ends
   * - FF
     - 0
     - rising
     - -36.8 to -12.2
     - met
     - met
   * - FF
     - 0
     - falling
     - -39.0 to -12.0
     - met
     - met
   * - FF
     - 1
     - rising
     - -36.6 to -12.0
     - met
     - met
   * - FF
     - 1
     - falling
     - -38.8 to -11.9
     - met
     - met

The forwarded clocks' duty cycle at the pins is 48.9 to 50.9% at SS and 49.4
to 50.6% at FF, within the specification's 45 to 55%. Sign-off's timing
check reads the window as slack of -9.3 ps for setup and -7.6 ps for hold at
SS, -3.0 ps and -1.9 ps at TT, and +0.53 ps and +0.70 ps at FF, where the
window is met. The output stage and the lane trim are those of felgueiras,
and the SS and TT misses stay open for the same cause. The trim stage
centred both windows at FF in its second round, with port nets of
71.22 um for ``fwd_clk[0]`` and 77.04 um for ``fwd_clk[1]``.

The converter's receiver can rely on the following at the block pins. No
lane or frame changes after its forwarded clock's edge, and none more than
46.9 ps before it at SS or 39.0 ps before it at FF. A bit lasts at least
994 ps at SS (48.86% of 2,034.5 ps) and 1,004 ps at FF (49.36%). Sampling a
quarter bit time (254 ps) after each edge therefore leaves at least 256 ps
before the sample and 692 ps after it at SS, and 266 ps and 710 ps at FF.
These are within 1 ps of the margins of felgueiras, and a receiver set up
for one block suits the other.

Supply
~~~~~~

The grid is that of felgueiras over the larger outline. M8 carries 37
horizontal straps beneath the M9 pins (18 of VDD, 19 of VSS) of the same
width and pitch, joined to M9 at every crossing of the same net.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - straps
     - width, pitch
     - first strap (left edge)
     - extent
   * - ``VDD``
     - M9
     - 24, vertical
     - 1.6 um, 12.5 um
     - x = 8.53 um
     - y = 1.071 to 231.939 um
   * - ``VSS``
     - M9
     - 24, vertical
     - 1.6 um, 12.5 um
     - x = 2.28 um
     - y = 1.071 to 231.939 um

The static drop was judged with the bump scheme of felgueiras: a 50 um
array for each rail, each bump a 16 um pad over two straps of its rail, fed
at three points 6 um apart on each strap. The larger outline takes 30 VDD
bumps (180 feed points) and 24 VSS bumps (144). These are the feed points of
the derivative's sign-off configuration. Written again from the final DEF of
felgueiras4 signoff-1 by ``scripts/bump_sources.py``, they come out the
same. The chip's bump map must put its bumps there, or the drop figures
below no longer hold.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres, x (um)
     - bump centres, y (um)
     - bumps
   * - VDD
     - 15.58, 65.58, 115.58, 165.58, 215.58, 265.58
     - 12.5, 62.5, 112.5, 162.5, 212.5
     - 30
   * - VSS
     - 34.33, 84.33, 134.33, 184.33, 234.33, 284.33
     - 37.5, 87.5, 137.5, 187.5
     - 24

The block's static drop at the workload's power and the 0.7 V typical
supply is as follows, with what it leaves of the specification's 2% for the
bumps, the package and the chip's grid:

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop (felgueiras4 signoff-1, estimate)
     - specification
     - left for the levels above
   * - VDD
     - 0.94% (6.58 mV)
     - 2% (14 mV)
     - 1.06% (7.42 mV)
   * - VSS
     - 1.34% (9.37 mV)
     - 2% (14 mV)
     - 0.66% (4.63 mV)

VSS binds, and it leaves the levels above 0.11% less than in felgueiras.
Its worst point is an SRAM clock buffer at (191.9, 84.8) um. The worst
point of VDD is the twiddle RAM.

The block draws 111.2 mW at the typical corner on the testbench's workload
run at 1.0 GHz with all four slots active (felgueiras4 signoff-1). It is an
estimate, because the SRAMs have typical-only views and their power is
assumed: the specification's 4 mW for each of the eight 256x256 banks and
1.5 mW for the twiddle RAM, 33.5 mW, with what their Liberty views state,
57.0 mW of the total in sign-off's count. The activity comes from a
simulation without cell delays, which leaves glitch power out. Four blocks
draw about 445 mW on the same estimate. The drop figures rest on the same
assumptions.

Keep-outs
~~~~~~~~~

The abstract has no halo, and the block's cells stop 1.08 um inside its
outline, as in felgueiras. Only the strap counts differ.

.. list-table::
   :header-rows: 1

   * - layers
     - over the block
   * - Vt implant layers, M1 to M7
     - blocked over the whole outline
   * - M8
     - blocked under the 37 horizontal straps (1.6 um wide, VDD and VSS
       alternating 6.25 um apart). The 4.65 um gaps between them are free.
   * - M9
     - the VDD and VSS pins, 48 vertical straps alternating 6.25 um apart.
       The 4.65 um gaps between them are free.
   * - Pad
     - free. The supply bumps land here on the M9 pins.

Test
~~~~

Scan shift works as in felgueiras, with the same eight chains from
``scan_in[i]`` to ``scan_out[i]``. Their lengths in the final netlist are:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - inverts its data
   * - 0 to 5
     - core_clk
     - 3,681 each
     - yes
   * - 6
     - hclk
     - 484
     - no
   * - 7
     - dac_clk
     - 140, of which 20 on the falling edge
     - no

``make felgueiras4-check-scan`` shifted through every chain of the final
netlist without a mismatch. Sign-off's timing check met scan shift at SS,
TT and FF, with at least 1.4 ns of setup slack and 3.8 ps of hold slack (at
FF).

ECO 1: layout revision 1
------------------------

Release 1.3 is release 1.2 of both blocks with ECO 1 made on their routed
databases (:doc:`plan`, section "ECO 1"). For the chip, only two register
fields change: ``STATUS.UNDERFLOW`` (bit 16) is W1C, and ``ID`` shows the
layout revision, 1, in bits 15:8, so ``ID`` reads 0x4647_0103 for
felgueiras and 0x4647_0104 for felgueiras4 (:doc:`interface`, sections
"AHB-Lite target", "Resets" and "Layout revisions"). Software that never
writes bit 16 of ``STATUS`` sees no other difference.

Each block gains 25 cells: four scan flops (an hclk toggle in the register
file, and a two-flop synchronizer and a last-value flop in dac_clk beside
the underflow flag in the east column) and 21 gates. No released cell moved
or was removed, and the clock trees keep their cells and places with the
four flops as new sinks. The outline, the pins, the pin order and the
abstract are unchanged: the ECO's LEF is that of release 1.2 byte for byte.
The converter output stage, the lane trim and the forwarded clocks' wires
are those of release 1.2, so the converter timing above stands.

.. list-table::
   :header-rows: 1

   * - view
     - change from release 1.2
   * - abstract (LEF)
     - none
   * - GDS, netlist, parasitics
     - written again from the ECO's layout
   * - timing models
     - written again. ``ahb_hrdata[8]`` now passes an OR gate, which adds
       about 25 ps to its clock-to-output arc at SS (felgueiras: 369.8 to
       394.8 ps at the smallest load)
   * - functional constraints
     - one bound more: hclk to dac_clk joins the crossing directions held
       to 1 ns without clock latency, with hold dropped. The reference pins
       of the port budgets may name other flops of the same clock
   * - shift constraints
     - only the reference pins

Scan changes in both blocks. The hclk chain (chain 6) and the dac_clk
chain (chain 7) each gain their domain's new flops, so their lengths and
polarities differ from release 1.2:

.. list-table::
   :header-rows: 1

   * - chain
     - felgueiras, release 1.2
     - felgueiras, ECO 1
     - felgueiras4, release 1.2
     - felgueiras4, ECO 1
   * - 6 (hclk)
     - 392 flops, not inverting
     - 393 flops, inverting
     - 484 flops, not inverting
     - 485 flops, inverting
   * - 7 (dac_clk)
     - 140 flops, 20 on the falling edge, not inverting
     - 143 flops, 20 on the falling edge, inverting
     - 140 flops, 20 on the falling edge, not inverting
     - 143 flops, 20 on the falling edge, inverting

The core_clk chains are unchanged. ``make eco1-own-checks`` shifts through
every chain of the ECO's netlist.

Both ECO layouts have passed their whole sign-off with only the lane rows
open, which the chip can take as released. The inverter that drives the
crossing wire from the register file's toggle to the synchronizer stands
beside the flag in felgueiras, about 43 um from the toggle, and is an
INVx2 beside the toggle in felgueiras4, whose flag lies 141 um away; the
cell count is the same. felgueiras4's first ECO layout, with the inverter
beside the flag, was over the slew limit at SS on that wire and is not
the one handed off.

ECO 2: layout revision 2
------------------------

Layout revision 2 is revision 1 of both blocks with ECO 2 made on its
database (:doc:`plan`, section "ECO 2"). In revisions 0 and 1 a core reset
during playout could send the converter one sample of a later frame
before the lanes went low. In revision 2 the samples after a core reset are
the next frames in order, the last possibly cut (:doc:`interface`, sections
"Converter interface" and "Layout revisions"). ``ID`` reads 0x4647_0203 for
felgueiras and 0x4647_0204 for felgueiras4. Nothing else changes at the
ports.

Each block gains 16 tie cells beside the FIFO entries' enable gates and an
OR gate on ``ahb_hrdata[9]``, and loses ECO 1's OR gate on
``ahb_hrdata[8]``. No flop is added, so the scan chains and the clock trees
are those of revision 1, and no other cell moved.

.. list-table::
   :header-rows: 1

   * - view
     - change from revision 1
   * - abstract (LEF)
     - none, in both blocks byte for byte
   * - GDS, netlist, parasitics
     - written again from the ECO's layout
   * - timing models
     - written again. The OR gate moves from ``ahb_hrdata[8]`` to
       ``ahb_hrdata[9]``. In felgueiras at SS and the smallest load, bit 8's
       clock-to-output arc falls from 394.8 to 367.3 ps (rising) and bit 9's
       falling arc grows from 341.1 to 356.3 ps
   * - constraints (SDC views)
     - none in felgueiras, whose views are those of revision 1 byte for
       byte. In felgueiras4 the functional view names another hclk flop as
       the reference pin of the AHB port budgets, with the same values
