signoff-1: first whole sign-off of felgueiras4
==============================================

``make felgueiras4-signoff`` ran on the working build of flow-1, whose
layout inputs are those of commit ``01a5ee2``, with the bench as it stood
while its tests for the mutant survivors were still being written. It ended::

    SIGNOFF FAIL felgueiras4 (not signed off): 25 passed; failed: mutants, gatesim, slack, record

and the project's own checks (lanes, clocks, utilization, Vt, four-state,
scan shift) all passed on its parasitics.

What failed
-----------

* ``slack``: only the lane window at SS and TT, as in felgueiras, with the
  same output stage, trim and cause. At FF the window is met.

  .. code-block:: text

     fail output_setup/func/SS: -0.009269 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss
     fail output_hold/func/SS: -0.007634 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss
     fail output_setup/func/TT: -0.002966 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss
     fail output_hold/func/TT: -0.001909 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss
     pass output_setup/func/FF 0.000531 ns (at least 0), dac_clk to dac1_frame
     pass output_hold/func/FF 0.000695 ns (at least 0), dac_clk to dac0_lane[4]

  These are now rows of ``signoff/pending``.
* ``gatesim``: the four gate-level runs of ``disable`` on the final netlist
  had no verdict after 20 minutes. The same runs on the synthesized netlist
  passed in 15.5 minutes each with the machine shared. The derivative's
  configuration now sets ``patience = 3``.
* ``mutants``: 25 of 30 and 18 of 20, on the bench before its tests for the
  survivors were in. With them the derivative's bench catches 27 of 30 and
  20 of 20 (testbench notes, Four slots).
* ``record``: ``runs/signoff.csv`` had no row for felgueiras4 yet. The next
  whole run records them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, functional, outside the lanes
     - +6.9 ps, ``sc_data[29]`` into the input packer
   * - hold at FF, functional
     - +6.8 ps; shift +3.8 ps
   * - setup and hold in shift at SS
     - +1,421 ps and +17.7 ps
   * - lanes against the specification's ±50 ps
     - -46.9 to -2.2 ps (SS), -39.0 to -11.9 ps (FF), all pass
   * - duty cycle of both forwarded clocks
     - 48.9 to 50.9% (SS), 49.4 to 50.6% (FF)
   * - core_clk skew and insertion (own check)
     - 67.5 and 313.3 ps (SS), 50.1 and 208.3 ps (FF)
   * - dac_clk insertion (own check)
     - 124.3 ps (SS), 76.5 ps (FF)
   * - SRAM clock lead, hold into the SRAMs
     - 43.8 to 52.2 ps (SS), 28.0 to 35.9 ps (FF); hold 16.3 ps or more
   * - static drop (estimate)
     - VDD 0.94%, VSS 1.34%
   * - power, workload at TT (estimate)
     - 111.2 mW, 57.0 mW of it in the macros
   * - cells
     - 74,575 synthesized (sign-off's count), 81,949 placed
   * - die, utilization
     - 303.048 x 233.010 um (70,613 um², goal at most 70,648), 54.5%
   * - SLVT share
     - 10.0% of cells
   * - DRC, LVS, routing
     - no marker beyond stock blocks', LVS clean, M2 to M7
   * - coverage
     - 99.37% of lines, 98.19% of branches

The setup at SS outside the lanes is thinner than felgueiras's +29.2 ps.
The subcarrier inputs bind, whose budget counts from the clock at the pin,
behind the hold cells that the shift repair puts on them (plan, Four-slot
derivative). The drop stays under the plan's estimate of 1.3 to 1.8%, with
VSS binding at an SRAM clock buffer beside the twiddle RAM.

Not run: gate-level runs of ``disable`` on the final netlist to a verdict,
and the release bars.
