signoff-7: felgueiras's ECO 2 layout from a clean checkout of daeec2c
=====================================================================

The first whole run of ECO 2 (plan, ECO 2) on felgueiras: every stage
from synthesis to release 1.2's layout, ECO 1 and ECO 2 on it, ECO 2's
views, its sign-off with ``--record``, its own checks and the comparison
with ECO 1's layout. The released and ECO 1 layouts were built but not
signed off in this run.

What was run
------------

A clone of commit ``daeec2c`` in an empty folder, with the locked limits
beside the checkout, ran::

    make eco2-signoff ECO2_SIGNOFF_ARGS="-j 7 --record"

from 17:26 to 18:16 UTC (2,993 s), every stage at eight threads and the
sign-off at seven jobs, beside felgueiras4's run (felgueiras4 signoff-6).
The stages took until 17:37 and the sign-off 2,284 s. ``make`` exited 0.

Layouts
-------

The final DEF is that of release 1.2 byte for byte (``6641335f…``) and
the ECO 1 DEF that of signoff-6 (``0b72cd65…``). The ECO 2 stage added
the 16 tie cells and the OR on ``ahb_hrdata[9]``, removed ``eco1_read_8``,
drew 21 nets again with no router violation, and left the worst core_clk
setup and hold at +14.1 and +6.3 ps (its own extraction). Its DEF
(``70ba0bc5…``) is that of the development run f2 (``runs/eco2-dev.rst``).

Sign-off
--------

::

    PASS  lock, size, structure, design, equiv, frozen, crossings, coverage, grid, lvs,
          parasitics, electrical, corners, bench, placement, macros, power, ir,
          exceptions, clocks, constrained, sdc, routing, rtl, gatesim, drc, mutants, goals
    OPEN  slack        32 of 36 items passed, 501 s
            fail output_setup/func/SS: -0.010225 ns (at least 0), dac_clk to dac0_frame; 18 of 61 endpoints miss
            fail output_hold/func/SS: -0.007644 ns (at least 0), dac_clk to dac1_lane[4]; 18 of 61 endpoints miss
            fail output_setup/func/TT: -0.003206 ns (at least 0), dac_clk to dac0_frame; 18 of 61 endpoints miss
            fail output_hold/func/TT: -0.002181 ns (at least 0), dac_clk to dac1_lane[4]; 18 of 61 endpoints miss
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    N/A   antenna, rebuilt, levels, faults
    SIGNOFF OPEN felgueiras_eco2 (not signed off): 28 passed; open: slack

The four open items are the ``felgueiras_eco2`` rows of
``signoff/pending``, at ECO 1's figures. Among the checks that passed:

* ``frozen``: ports, pins, pin order, outline, placement and clock tree
  unchanged from ECO 1's layout but for ``eco1_read_8``; goals 17 cells
  added (at most 20), 1 removed (1), 0 moved (0), 22 nets rerouted (100).
* ``equiv``: 18,005 register next states, 55 outputs and 1,677 macro
  inputs proved equal to the synthesis of ECO 2's copy.
* ``electrical``: 13 of 13, worst slew 0.2994 ns at SS (limit 0.32).
* ``bench``, ``coverage``, ``mutants`` on ECO 2's copy: the twelve runs
  pass, ``core_reset`` with its twelve stream resets; lines 99.65%,
  branches 98.95%; 29 of 30 mutants and 19 of 20 in control logic. The
  survivors are 16 and 101, as in every draw of this design
  (``tb/README.rst``).
* ``gatesim``: 24 of 24 runs on the synthesized and final netlists.

Own checks and comparison
-------------------------

Every own check passed on ECO 2's layout with its sign-off parasitics:
76 lane figures, 34 clock figures, utilization 54.21% placed, SLVT 11.3%
of cells, no control output unknown after any reset, and all eight scan
chains shift. ``eco2-compare`` found the 218 nets of the output stage with
ECO 1's wiring (4 other nets drawn again, 17 new) and the 152 lane figures
of the two layouts, each on its own extraction, unchanged at two decimals.

Before and after
----------------

ECO 1's recorded figures (``runs/signoff.csv``, from signoff-6) against
this run's. Power is an estimate on the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 layout
     - ECO 2 layout
   * - setup slack, worst (the lanes at SS)
     - -10.225 ps
     - -10.225 ps
   * - hold slack, worst (the lanes at SS)
     - -7.644 ps
     - -7.644 ps
   * - cell area
     - 11,724.4 um²
     - 11,725.1 um²
   * - wire length
     - 442,625 um
     - 442,634 um
   * - power
     - 87.071 mW
     - 87.080 mW
   * - timed endpoints, exceptions
     - 75,488, 13
     - 75,488, 13

Apart from the lanes, the worst functional ends are those of ECO 1's
layout: setup +29.2 ps at SS, hold +21.7 ps at SS and +7.0 ps at FF. In
shift mode hold at SS is +16.3 ps (``dac_rst_n`` into its synchronizer),
against +19.8 ps in signoff-6's ECO 1 run, and +2.8 ps at FF as before.

What was not run
----------------

The released and ECO 1 layouts were rebuilt but not signed off here.
felgueiras's full ``make signoff`` at the following commit, with the
bench change below, is signoff-8.
