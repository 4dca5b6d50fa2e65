synth-1: first synthesis of the full RTL
=========================================

This is the first synthesis of the whole design with four slots, at SS with
the functional constraints, LVT, RVT and SLVT allowed, every register kept
under its RTL name and the flops without a scan twin barred.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - synth-1
   * - cells
     - 50,000 (placed, with scan and repair)
     - 75,410
   * - registers
     -
     - 22,701
   * - cell area, macros left out
     - 8,000 um²
     - 11,906 um²
   * - macro area
     - 23,050 um²
     - 23,046 um²
   * - SLVT share of cells
     - at most 25%
     - 6.1%

The synthesis estimate met core_clk. It missed dac_clk by 95 ps, but only at
the lanes, where the forwarded clocks count as ideal. We cut the lane paths
from synthesis in ``tools/synth.tcl``, since their cells are fixed by the
RTL and their latency exists only in layout. The next build met every clock
by the estimate (74,787 cells).

Registers by unit, as named in the netlist:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
   * - ``u_slot`` (each of four)
     - 3,200
   * - ``u_interp`` (each of four)
     - 962
   * - ``u_rotator``
     - 1,427
   * - ``u_input``
     - 1,293
   * - ``u_regs``
     - 1,262
   * - ``u_dac``
     - 1,251
   * - ``u_crossbar``
     - 596
   * - ``u_twiddle``
     - 232
   * - ``u_frames``
     - 51

A trial synthesis of ``felg_slot`` alone gave 10,044 cells, against 6,500 in
the plan. The registers (a third of the cells) and the slots' datapaths are
the main reason for the larger count.

Outline
-------

The floorplan sizes the core from this area with the scan twins counted
(13,823 um² of cells and 23,046 um² of macros at 54%), which gives a die of
300.4 by 231.1 um. The middle band is then 61 um tall, so the twiddle RAM
goes into the band 20 um east of the centre, not into the east column.

Open
----

The cell count is 1.5 times the planned 50,000 before scan, clock trees and
repair. The plan sets the number of slots from the first placement, which is
for the RTL owners to decide; the outline follows the synthesized area until
RTL freeze.
