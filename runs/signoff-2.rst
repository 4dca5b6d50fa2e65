signoff-2: whole sign-off run on the final build
================================================

This run took the layout of final-2 (``build/flow/final``, built by
``make views`` from commit ``7f39a82`` with the frozen RTL) through every
check, with ``--record``. It took 50 minutes at eight threads::

    PASS  size, structure, design, bench, crossings, coverage, equiv, placement,
          lvs, grid, electrical, parasitics, macros, corners, power, exceptions,
          constrained, clocks, routing, ir, gatesim, rtl, mutants, drc, goals
    FAIL  slack        31 of 36 items passed
            fail output_setup/func/SS: -0.010927 ns (at least 0), dac_clk to dac1_lane[0]; 18 of 61 endpoints miss
            fail output_hold/func/SS: -0.007813 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss
            fail output_setup/func/TT: -0.005007 ns (at least 0), dac_clk to dac1_lane[0]; 18 of 61 endpoints miss
            fail output_hold/func/TT: -0.001778 ns (at least 0), dac_clk to dac0_lane[4]; 9 of 61 endpoints miss
            fail output_setup/func/FF: -0.00209 ns (at least 0), dac_clk to dac1_lane[0]; 16 of 61 endpoints miss
    FAIL  sdc          21 of 23 items passed
            fail output_delay/func: scan_out[0] ...: no [[timing.port]] gives output_ns
            fail load/func: fwd_clk[0], fwd_clk[1], scan_out[0] and 7 more: no [[timing.port]] gives load_ff
    SIGNOFF FAIL felgueiras (not signed off): 26 passed; failed: slack, sdc

Against signoff-1, the M7 straps of pdn-1 took the IR drop from 2.69% and
2.66% to 1.10% (VDD) and 1.47% (VSS), and cleared both grid DRC rules. The
ECO stage cleared the electrical misses, the shift-mode hold and the
register-path slack, and the rebuilt netlist matches the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - failing checks
     - rtl, structure, ir, drc, slack, electrical, sdc, record
     - slack, sdc
   * - worst lane setup, hold at SS
     - -48.2, -9.7 ps
     - -10.9, -7.8 ps
   * - worst register setup at SS, hold at FF
     - met
     - +12.4, +13.4 ps
   * - IR drop VDD, VSS
     - 2.69%, 2.66%
     - 1.10%, 1.47%
   * - DRC rules beyond stock blocks
     - M7.W.2, V6.S.1-2-3
     - none
   * - power at the typical corner
     - 87.2 mW
     - 86.8 mW

The two failing checks are in ``signoff/pending``. The rows were written
while the run was going, so this run still ended FAIL rather than OPEN. The
lanes are the cause of every slack item (``runs/lanes-study.rst``), and the
sdc items come from port entries that the locked limits lack. The run wrote
its figures to ``runs/signoff.csv``. The project's own checks ran on the same
database: lanes, utilization, Vt, four-state and scan shift pass, and the
clock check misses only the SRAM lead of slot 1 at FF (27.4 and 27.8 ps
against 30).
