signoff-6: felgueiras4's ECO 2 layout from a clean checkout of daeec2c
======================================================================

The first whole run of ECO 2 on felgueiras4, as felgueiras's signoff-7:
every stage to release 1.2's layout, ECO 1 and ECO 2, ECO 2's views, its
sign-off with ``--record``, own checks and the comparison with ECO 1's
layout.

What was run
------------

A clone of commit ``daeec2c`` with the locked limits beside it ran::

    make felgueiras4-eco2-signoff ECO2_SIGNOFF_ARGS="-j 7 --record"

from 17:26 to 18:24 UTC (3,501 s), beside felgueiras's run. ``make``
exited 0.

Layouts
-------

The final DEF is release 1.2's (``09bd748b…``) and the ECO 1 DEF that of
signoff-5 (``615fac03…``). The ECO 2 stage traced the core reset through
an inverter pair to the 16 enables, added 17 cells, removed
``eco1_read_8``, drew 21 nets again with no router violation and left the
worst setup and hold at +0.1 and +5.3 ps. Its DEF (``f065f14c…``) is that
of the development run g2 (``runs/eco2-dev.rst``).

Sign-off
--------

::

    PASS  lock, size, structure, design, bench, crossings, coverage, equiv, frozen, lvs,
          grid, placement, electrical, parasitics, corners, power, rtl, gatesim, macros,
          ir, exceptions, constrained, clocks, sdc, routing, mutants, drc, goals
    OPEN  slack        32 of 36 items passed, 1158 s
            fail output_setup/func/SS: -0.009269 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss
            fail output_hold/func/SS: -0.007634 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss
            fail output_setup/func/TT: -0.002966 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss
            fail output_hold/func/TT: -0.001909 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    N/A   antenna, rebuilt, levels, faults
    SIGNOFF OPEN felgueiras4_eco2 (not signed off): 28 passed; open: slack

The open items are the four ``felgueiras4_eco2`` rows of
``signoff/pending``. ``frozen`` passed with 17 cells added, 1 removed,
0 moved and 22 nets rerouted; ``equiv`` proved 22,718 register next
states, 55 outputs and 2,211 macro inputs; ``electrical`` passed 13 of 13
(worst slew 0.2953 ns at SS); ``gatesim`` 24 of 24; coverage 99.37% of
lines and 98.20% of branches.

``mutants`` passed its bars with 28 of 30 and 20 of 20, but with two
survivors::

    survivor 11 (all): felg_regs_host.sv:204: u_felgueiras.u_regs.u_host.link_ok stuck at 1 in 'link_ok & (req ^ ack_s)'
    survivor 28 (all): felg_fifo.sv:126: the value after 'if (!dac_ack_seen) begin' stuck at 0, in the logic of dac_release_q

Survivor 28 survived every draw of this design since signoff-2. Mutant 11
was caught on ECO 1's copy (signoff-5) by the UNDERFLOW clear in the first
cycle after a core reset in ``core_reset``, which must complete at once.
After a core reset the mutant holds a write while req has returned to 0
and the hclk end still sees ack at 1, which happens only when the reset
finds both at 1. With the twelve stream resets now in front of it, that
reset found them at 0. In a build of the bench with the mutant applied
by hand, the ECO 1 bench failed ``core_reset`` on it and the ECO 2 bench
passed. The bench now makes the clear after two core resets one request
apart (``tb/README.rst``, Layout revision 2), and with the mutant the run
fails ("clear in the first cycle after a second core reset took 1 wait
states"), while the unmutated RTL passes ``core_reset`` in both designs.
signoff-7 is the whole run with that bench.

Own checks and comparison
-------------------------

Every own check passed: 76 lane figures, 42 clock figures, utilization
54.00% placed, SLVT 10.0%, the four-state resets and all eight scan
chains. ``eco2-compare`` found the 215 nets of the output stage with ECO
1's wiring and the 152 lane figures unchanged at two decimals.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 layout (signoff-5)
     - ECO 2 layout
   * - setup slack, worst (the lanes at SS)
     - -9.269 ps
     - -9.269 ps
   * - hold slack, worst (the lanes at SS)
     - -7.634 ps
     - -7.634 ps
   * - cell area
     - 14,596.0 um²
     - 14,596.7 um²
   * - wire length
     - 553,186 um
     - 553,186 um
   * - power (estimate)
     - 111.245 mW
     - 111.237 mW
   * - timed endpoints, exceptions
     - 95,402, 13
     - 95,402, 13

Apart from the lanes, the worst functional ends are setup +6.9 ps at SS
(a subcarrier input), hold +21.3 ps at SS and +6.8 ps at FF, and in shift
mode hold +16.9 ps at SS and +3.9 ps at FF.
