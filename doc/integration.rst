Integration notes
=================

``felgueiras`` is a hard block with its own power grid up to M9, four clock
inputs and no analog pins. The baseband die holds four of them, one per
antenna pair, each with its own converter pins. This page lists what the chip
level must provide and what it can rely on. Ports, registers and reset
behaviour are in :doc:`interface`, and the floorplan and clocking in
:doc:`plan`.

Hand-off views
--------------

``make views`` writes them into ``build/flow/views/`` from the signed-off
database. Nothing below is committed, because every view is rebuilt from the
scripts.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``felgueiras.gds``
     - merged with the standard cells and SRAMs
   * - abstract
     - ``felgueiras.lef``
     - pins on their edges, obstructions up to M7, supply pins on M9
   * - timing
     - ``felgueiras_CORNER.lib``
     - one file for each corner, each written in a session with that corner
       alone
   * - netlist
     - ``felgueiras.v``
     - after the ECO stage, scan chains stitched
   * - parasitics
     - ``felgueiras.spef``
     - extracted from the routed database
   * - constraints
     - ``felgueiras_func.sdc``, ``felgueiras_shift.sdc``
     - the block's own constraints, as signed off

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - what the block expects
   * - core_clk
     - ``core_clk``, middle of the south edge
     - 1.0 GHz from the radio-unit PLL; the block's tree adds up to 350 ps
   * - hclk
     - ``hclk``, north edge
     - 250 MHz, asynchronous to the others
   * - dac_clk
     - ``dac_clk``, east edge beside the lanes
     - 491.52 MHz from the converter subsystem, 45 to 55% duty cycle; it
       drives the 20 output multiplexers directly, so its duty cycle shows
       in the lane bit times
   * - scan_clk
     - ``scan_clk``, south edge
     - 100 MHz, used only with ``scan_mode`` high

The forwarded clocks leave on ``fwd_clk[0]`` and ``fwd_clk[1]`` with their
lanes and should be routed to the converter as matched pairs with the lanes.
The block meets its lane budget at its own pins. Whatever the package and
board add between lanes and clock comes on top.

Resets
------

``core_rst_n``, ``hresetn`` and ``dac_rst_n`` are asynchronous and may be
applied in any order. Each is held for at least four cycles of its clock
with the clock running. The block needs no reset sequence: each domain
waits for the others through its own synchronizers, as :doc:`interface`
describes.

Port timing
-----------

The subcarrier input and ``sc_ready`` are timed at the pin against core_clk
as it arrives at the pin. The precoder's clock is taken as arriving 350 ps
after ours, with its data 650 ps after that, so the top must keep its own
skew between the two clock trees within what that allows. The stream crosses
from the precoder with no register on the way, so its route should be kept
short and on the west edge's middle.

AHB-Lite allows 1.8 ns for the fabric on each side of the block in the
4 ns hclk period.

Test
----

In test, ``scan_mode`` and ``scan_en`` are high and ``scan_clk`` drives every
flop through the clock muxes at the clock roots. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``: six on core_clk, one on hclk and one on
dac_clk. ASAP7's scan flops have an inverting output, so a chain may invert
its data; ``scripts/scan_shift.py`` finds the polarity from the netlist.

Power
-----

The block has one supply pair, VDD and VSS, on M9 straps. Its static IR drop
is held to 2% of the supply with feed points on a 50 um bump array, so the
chip grid above it must be given a budget of its own: the two drops add. The
SRAMs are assumed to draw 4 mW for each 256x256 bank and 1.5 mW for the
twiddle RAM.
