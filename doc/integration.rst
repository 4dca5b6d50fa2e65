Integration notes
=================

``felgueiras`` is a hard block of 264.222 by 203.310 um with its own power
grid up to M9, one supply pair, four clock inputs and no analog pins. The
baseband die holds four of them, one per antenna pair, and each block has its
own subcarrier stream, AHB-Lite port, converter pins and supply bumps. What
the ports do, the registers and the behaviour under reset are in
:doc:`interface`. The floorplan and the clocking are in :doc:`plan`.

The block is not signed off. The last whole sign-off run, signoff-2, failed
on the converter lanes against the narrower window that the clocks'
uncertainties leave (section "Converter interface" below) and on port
entries that the locked limits lacked at the time. Every figure on this page
comes from the layout of that run (stage run final-2) unless another run is
named, and the figures will move when the block is built again.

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
stage's own. Sign-off's own extraction of the same layout is handed off
with::

    make views FINAL_SPEF=build/signoff/felgueiras/parasitics/SS.spef

The difference matters on the converter lanes. Without the via resistances
the final stage read the worst lane setup at SS as -8.4 ps (final-2), where
sign-off read -10.9 ps (signoff-2).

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
Timed through the SS model with these constraints, the worst lane reads a
few picoseconds better than in the block's own timing, so the lane figures
below are the reference.

Pins
----

All signal pins are 0.024 by 0.084 um, flush with the outline, on M4 at the
west and east edges and on M5 at the north and south edges. Positions are pin
centres along the edge, from the lower left corner of the block.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position (um)
   * - west
     - M4
     - ``sc_data[63:0]`` in
     - y = 87.084 to 116.172
   * - west
     - M4
     - ``sc_valid`` in, ``sc_ready`` out, ``sc_slot[1:0]`` in
     - y = 101.868, 101.964, 102.060 to 102.156
   * - west
     - M4
     - ``sc_sos`` in
     - y = 109.740
   * - north
     - M5
     - ``ahb_haddr[11:0]`` in
     - x = 234.636 to 240.396
   * - north
     - M5
     - ``ahb_hwdata[31:0]`` in, ``ahb_hrdata[31:0]`` out
     - x = 238.860 to 242.604, 235.596 to 238.572
   * - north
     - M5
     - ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[1:0]``, ``ahb_hsize[2:0]``,
       ``ahb_hwrite`` in
     - x = 240.012, 239.916, 240.108 and 261.324, 240.492 to 240.684,
       242.700
   * - north
     - M5
     - ``ahb_hprot[3:0]``, ``ahb_hburst[2:0]`` in (not read)
     - x = 261.420 to 262.860, 262.956 to 263.148
   * - north
     - M5
     - ``ahb_hreadyout``, ``ahb_hresp`` out
     - x = 238.668, 238.764
   * - north
     - M5
     - ``hclk``, ``hresetn`` in
     - x = 242.796, 242.892
   * - east
     - M4
     - ``dac_rst_n`` in, then the converter pins in the order given below
     - y = 89.196, then 92.076 to 111.276 at 0.96 um pitch
   * - south
     - M5
     - ``scan_in[7:0]`` in
     - x = 127.308 to 130.668, 0.48 um pitch
   * - south
     - M5
     - ``core_rst_n``, ``scan_clk``, ``core_clk``, ``scan_mode``,
       ``scan_en`` in
     - x = 131.148, 131.628, 132.108, 132.588, 133.068
   * - south
     - M5
     - ``scan_out[7:0]`` out
     - x = 133.548 to 136.908, 0.48 um pitch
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
     - 274.1 ps, 183.0 ps (skew 65.3 ps, 42.3 ps)
   * - hclk
     - ``hclk``, north
     - bus fabric, asynchronous to the rest
     - 4,000 ps
     - 120 ps, 10 ps
     - 128.1 ps, 83.1 ps
   * - dac_clk
     - ``dac_clk``, east
     - converter subsystem, asynchronous to the rest
     - 2,034.5 ps
     - 61 ps, 10 ps
     - 153.0 ps, 95.0 ps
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
the skew the spread of all arrivals (signoff-2 for core_clk and dac_clk,
final-2 for hclk). The timing models give these delays in their clock tree
tables, so the chip can balance its own tree to them.

The 20 output multiplexers of the converter interface take their select
straight from the ``dac_clk`` pin, ahead of the scan multiplexer, so the duty
cycle of ``dac_clk`` at the pin becomes the bit times at the converter pins.
With an ideal 50% ``dac_clk`` the forwarded clocks leave with 49.0 to 51.0%
at SS, so ``dac_clk`` must reach the pin with 46 to 54% to keep the
forwarded clocks within the specification's 45 to 55%.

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
     - slack in the block, SS and FF (signoff-2)
   * - ``sc_data[63:0]``, ``sc_slot[1:0]``, ``sc_sos``, ``sc_valid``
     - arrive no later than 1,000 ps (input delay -max 1000) and no earlier
       than 350 ps (-min 350)
     - setup +12.4 ps and +34.3 ps, hold +200.2 ps and +219.6 ps
   * - ``sc_ready``
     - leaves no later than 700 ps (output delay -max 300) and no earlier
       than 350 ps (-min -350)
     - setup +18.3 ps and +233.1 ps, hold +189.3 ps and +8.8 ps

The slacks were read on the layout of signoff-2 with sign-off's parasitics,
one corner a session, with the project's constraints. The capture flops of
``sc_data`` hold the block's worst setup path, so the chip must keep to the
budget exactly. It must clock the precoder 350 ps after ``core_clk``
reaches the block pin, and the precoder's clock-to-output and the route
across the die must together stay within 650 ps at SS. ``sc_ready`` reaches
the precoder with 650 ps, less the precoder's setup time, for its route. Where
the chip's tree cannot hold the 350 ps, the chip times the stream itself with
the timing model, whose setup and hold tables at these pins count from the
clock at the block pin.

The AHB-Lite port has 1.8 ns for the fabric on each side of the 4 ns hclk
period, for inputs and outputs alike, with hold at 0 ps. These budgets count
from the mean arrival of hclk at the block's registers, and the written
constraints name the register. The block leaves them more than 1.2 ns of
setup slack.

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

The figures below are those of the lane report of the signed-off database,
made on the layout of signoff-2 with sign-off's parasitics for SS and FF.
Skew is the lane's edge at its pin less its forwarded clock's edge, earliest
and latest over the lanes and frame of the antenna, with the 5% derates and
an ideal ``dac_clk``. The specification allows ±50 ps. The clocks' 61 ps
setup and 10 ps hold uncertainty leave a window of -40 to -11 ps, which the
sign-off timing check judges.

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
     - -44.6 to -2.1
     - met
     - missed at both ends
   * - SS
     - 0
     - falling
     - -47.5 to -3.5
     - met
     - missed at both ends
   * - SS
     - 1
     - rising
     - -42.6 to -0.3
     - met
     - missed at both ends
   * - SS
     - 1
     - falling
     - -45.6 to -1.8
     - met
     - missed at both ends
   * - FF
     - 0
     - rising
     - -34.6 to -10.8
     - met
     - missed by 0.2 ps at the late end
   * - FF
     - 0
     - falling
     - -38.6 to -11.7
     - met
     - met
   * - FF
     - 1
     - rising
     - -32.7 to -9.1
     - met
     - missed by 1.9 ps at the late end
   * - FF
     - 1
     - falling
     - -36.8 to -10.1
     - met
     - missed by 0.9 ps at the late end

The forwarded clocks' duty cycle at the pins is 49.0 to 51.0% at SS and 49.5
to 50.6% at FF, within the specification's 45 to 55%. Sign-off reads the
window misses as slack of -10.9 ps for setup and -7.8 ps for hold at SS, and
-2.1 ps for setup at FF (signoff-2). They stay open for the cause that the
run record lanes-study gives. The path from the ``dac_clk`` pin to a lane pin
takes about 85 ps at SS, and its derates and pin-capacitance ranges alone
spread more than the 29 ps window.

The converter's receiver can rely on the following at the block pins. No
lane or frame changes after its forwarded clock's edge, and none more than
47.5 ps before it at SS or 38.6 ps before it at FF. A bit lasts at least
997 ps at SS (49.0% of 2,034.5 ps) and 1,007 ps at FF. Sampling a quarter
bit time (254 ps) after each edge therefore leaves at least 254 ps before
the sample and 695 ps after it at SS, and 263 ps and 714 ps at FF. The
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
     - y = 1.071 to 202.239 um
   * - ``VSS``
     - M9
     - 21, vertical
     - 1.6 um, 12.5 um
     - x = 2.28 um
     - y = 1.071 to 202.239 um

The static drop was judged with each rail fed from bumps on a 50 um array.
Each bump is a 16 um pad over two straps of its rail, fed at three points
6 um apart on each strap. These are the feed points of the sign-off
configuration for the layout of signoff-2, and the chip's bump map must put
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
bumps, the package and the chip's grid:

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop (signoff-2)
     - specification
     - left for the levels above
   * - VDD
     - 1.10% (7.7 mV)
     - 2% (14 mV)
     - 0.90% (6.3 mV)
   * - VSS
     - 1.47% (10.3 mV)
     - 2% (14 mV)
     - 0.53% (3.7 mV)

VSS binds. Its first bump row lies 37.5 um from the south edge (pdn-1).

The block draws 86.8 mW at the typical corner on the testbench's workload
run at 1.0 GHz (signoff-2). This is an estimate, because the SRAMs have
typical-only views and their power is assumed as the specification gives
it: 4 mW for each of the six 256x256 banks and 1.5 mW for the twiddle RAM,
25.5 mW of the total. Four blocks draw about 347 mW on the same estimate.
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
     - blocked under the block's 32 horizontal straps (1.6 um wide, VDD and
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
