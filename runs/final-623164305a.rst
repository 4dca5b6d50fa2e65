final-623164305a: three slots from the clock tree to the hand-off views
=======================================================================

This is the first build of the three-slot placement (place-8) through every
stage after placement: cts-6c21d6298b, route-595646b897, eco-160db7282d,
final-623164305a, then the GDS merge and the views. Each stage's figures are
those of its own report, with extracted wires from routing on. Insertion is
the latest late arrival at a flop and skew that less the earliest early
arrival, as the clock check counts them.

.. list-table::
   :header-rows: 1

   * - figure
     - cts
     - route
     - eco
     - final
   * - core_clk setup, SS (functional)
     - +10.2 ps
     - +18.1 ps
     - +18.1 ps
     - +18.1 ps
   * - worst hold, FF (functional)
     - -31.8 ps
     - -56.0 ps
     - +7.2 ps
     - +7.2 ps
   * - shift hold, SS and FF
     - not timed
     - not timed
     - +16.7, +5.0 ps
     - +16.7, +5.0 ps
   * - core_clk insertion, SS and FF
     - 300.4, 205.2 ps
     - 279.9, 186.0 ps
     - 279.9, 186.0 ps
     - 279.9, 186.0 ps
   * - core_clk skew, SS and FF
     - 65.7, 52.6 ps
     - 67.0, 47.7 ps
     - 67.0, 47.7 ps
     - 67.0, 47.7 ps
   * - dac_clk insertion, SS and FF
     - 120.8, 77.4 ps
     - 114.8, 72.9 ps
     - 114.8, 72.9 ps
     - 114.8, 72.9 ps
   * - overflow, router markers
     -
     - 0, 0
     - 0
     - 0
   * - cells (no fill or taps), utilization
     - 68,001, 56.0%
     - 68,682, 56.1%
     - 68,848, 56.1%
     - 68,848, 56.1%

hclk and dac_clk keep 1,184 ps and 513 ps of setup at SS and 15.7 ps and
16.0 ps of hold at FF. Shift setup has 1,411 ps. No cell is over a slew,
capacitance or fanout limit. ASAP7's technology LEF has no antenna rules, so
the antenna check finds nothing by construction.

Own checks
----------

``make check-clocks`` on the final DEF and parasitics agrees with the stage
to the tenth of a ps and fails on four SRAM leads at FF::

    SS  core_clk skew over flops    17466  67.0   212.9 to 279.9  <= 80     pass
    SS  core_clk insertion delay    17466  279.9  mean 242.9     <= 350    pass
    FF  lead of gen_slot[0].u_slot.u_bank_a.u_ram  266  29.6  27.7 to 30.7  30 to 60  FAIL
    FF  lead of gen_slot[1].u_slot.u_bank_a.u_ram  266  28.0  25.9 to 29.7  30 to 60  FAIL

The banks of slots 0 and 1 lead their flops by 28.0 to 29.8 ps at FF and
45.3 to 46.9 ps at SS, slot 2 and the twiddle RAM by 32.8 to 35.2 ps at FF.
cts-6c21d6298b gives the cause and the structures tried. ``make check-vt``
counts 11.1% SLVT cells (limit 25%).

The lanes stay outside their window, as at placement: at SS they arrive
40.7 to 43.6 ps after their forwarded clock where they should lead by 11 to
40 ps, at FF 13.5 to 16.1 ps after. The forwarded clocks have 50.9% and
50.5% duty cycle at SS and FF.

Rebuild from the current RTL
----------------------------

The commit of the register file after place-8 changed the netlist, so
``make views`` was run once more from a clean copy of the repository with
these scripts, in a build folder of its own, from synthesis on (59,667
synthesized cells). Every stage passed without a change of settings
(cts-53c23b23ac, route-607bf399b3, eco-74bffa0561, final-8380a441a5):

.. list-table::
   :header-rows: 1

   * - figure
     - clean rebuild, final
   * - core_clk setup SS, hold FF
     - +17.2, +7.2 ps (``sc_ready`` 7.2 ps hold, 17.9 ps setup)
   * - shift hold SS, FF
     - +15.5, +5.1 ps
   * - core_clk insertion, skew at SS
     - 273.3, 64.2 ps
   * - core_clk insertion, skew at FF
     - 182.4, 46.1 ps
   * - SRAM lead at SS, FF
     - 39.6 to 52.8 ps, 26.6 to 35.9 ps
   * - overflow, router markers
     - 0, 0
   * - cells, utilization
     - 68,647, 56.1%

Its first try stopped in the shift session, where a converter output was
padded in front of the dont-touch port buffer (RSZ-3017). The padding now
goes in front of the last pin on the path whose cell may change.

After comment edits in the scripts the same placement was built again
(cts-890147f402, route-12531d88a6, eco-54e3bd8863, final-32804598b6). The
final report and clock table came out the same to the tenth of a ps. So did
a last build after the converter code learned the NAND2 output stage and
the shift session learned to leave ends that it may not pad. Its rows were
kept out of the table.

Not run
-------

The sign-off command was not run on this database, because another sign-off
run held the machine. Its timing, electrical, placement, routing, power,
IR drop, DRC and LVS checks, and the equivalence of the final netlist, are
still to be seen. The build from synthesis to views took about 18 minutes
on six threads. From the placement it takes about 10 minutes, of which the
tree stage takes 4 to 5.
