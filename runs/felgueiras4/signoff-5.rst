signoff-5: felgueiras4 and its ECO 1 layout from a clean checkout of 70f6022
============================================================================

The derivative's whole run with ECO 1 (plan, ECO 1) on the ECO stage that
puts a driver of its own on the toggle's crossing wire (design review,
row 36): every stage from synthesis to release 1.2's layout, its sign-off
and own checks, then the ECO on that layout, the sign-off of the ECO's
layout, its own checks and the comparison of the two layouts.

What was run
------------

A clone of commit ``70f6022`` in an empty folder, with the locked limits
beside the checkout so that the lock check compared them, ran::

    make felgueiras4-signoff SIGNOFF_ARGS="-j 7" ECO1_SIGNOFF_ARGS="-j 7 --record"

from 20:11 UTC, every stage at eight threads and each sign-off run at seven
jobs. Until 22:19 it had the 15-core machine to itself (load average 5 to
8); from 22:19 felgueiras4's release run on this build
(``runs/release-1.3.rst``) shared it.

.. list-table::
   :header-rows: 1

   * - step
     - UTC
   * - synthesis to the final DEF
     - 20:11 to 20:27
   * - hand-off views and their read-back check
     - to 20:30
   * - sign-off of the released layout (``signoff/felgueiras4.toml``)
     - 20:30 to 22:02 (5,557 s)
   * - own checks on its parasitics
     - to 22:04
   * - synthesis of the patched copy, the ECO stage, its GDS and views
     - 22:04 to 22:09
   * - sign-off of the ECO's layout (``signoff/felgueiras4_eco1.toml``)
     - 22:09 to 23:47 (5,905 s)
   * - own checks on its parasitics, and the comparison of the layouts
     - to 23:50; ``make`` exited 0

The released layout
-------------------

The final DEF is byte for byte that of release 1.2, signoff-3 and
signoff-4 (SHA-256 ``09bd748b…``), and the stage rows of
``runs/felgueiras4/runs.csv`` came out as before. Its sign-off ended::

    PASS  lock, size, structure, design, bench, coverage, crossings, equiv, lvs, grid,
          placement, electrical, parasitics, corners, power, rtl, macros, exceptions,
          constrained, clocks, sdc, ir, gatesim, routing, drc, mutants, goals, record
    OPEN  slack        32 of 36 items passed, 2493 s
            fail output_setup/func/SS: -0.009269 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss
            fail output_hold/func/SS: -0.007634 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss
            fail output_setup/func/TT: -0.002966 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss
            fail output_hold/func/TT: -0.001909 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss
    N/A   frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN felgueiras4 (not signed off): 28 passed; open: slack

The four open items are felgueiras4's four rows of ``signoff/pending``.
``record`` matched all 17 recorded figures, and ``gatesim`` passed its 24
runs within the tripled time-outs, ending 4,137 s into the run. Every
figure of the report is that of signoff-4 except the simulator's own
time, and the own checks' lane, clock, utilization and Vt tables are
byte for byte signoff-4's.

The ECO's layout
----------------

The ECO stage found the flag 141.4 um from the register file's anchor and
so put the INVx2 that drives the crossing wire beside the toggle. It added
25 cells and routed 65 nets again, with core_clk setup at +0.1 ps and hold
at +5.3 ps as released (its own extraction, ``runs/felgueiras4/runs.csv``
row ``eco1-45128a47b6``, the row of the changed stage's run in signoff-4),
and the touched ends had at least 698 ps of setup and 30 ps of hold. Its
DEF and netlist are byte for byte those of that run (SHA-256
``615fac03…`` and ``d73d9a14…``). Its sign-off ended::

    PASS  lock, size, structure, design, bench, crossings, equiv, coverage, placement,
          frozen, lvs, grid, power, electrical, parasitics, corners, macros, gatesim,
          rtl, ir, exceptions, constrained, clocks, sdc, routing, mutants, drc, goals
    OPEN  slack        32 of 36 items passed, 2941 s
            fail output_setup/func/SS: -0.009269 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss [open: converter lanes -9.3 ps as released ...]
            fail output_hold/func/SS: -0.007634 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss [open: ...]
            fail output_setup/func/TT: -0.002966 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss [open: ...]
            fail output_hold/func/TT: -0.001909 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss [open: ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    N/A   antenna, rebuilt, levels, faults
    SIGNOFF OPEN felgueiras4_eco1 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

Its only open items are the four rows ``felgueiras4_eco1:slack:*`` of
``signoff/pending``, at the released figures to the femtosecond. Among the
checks that passed:

* ``electrical``: 13 of 13 items, no pin over the slew or capacitance
  limit at any corner; the worst slew is 0.2953 ns at SS on a register
  file flop's scan enable, and the crossing wire that went over the limit
  in signoff-4's first ECO layout no longer leads the list.
* ``frozen``: ports, pins, pin order, outline, placement and clock tree
  each with 0 changes outside ``except``, whose four clock-tree entries
  are the four new flops. Its goals: cells added 25 (at most 25), removed
  0, moved 0, nets rerouted 71 (at most 100).
* ``equiv``: 22,718 register next states, 55 outputs and 2,211 macro inputs
  proved equal to the patched copy's synthesis.
* ``crossings``: 14 items, among them the new synchronizer
  ``u_regs.u_host.underflow_clear_toggle`` with one crossing.
* ``bench``, ``coverage`` and ``mutants`` on the patched copy: the twelve
  runs pass; lines 99.37% (1,428 of 1,437), branches 98.20% (654 of 666);
  29 of 30 mutants over all modules and 20 of 20 in control logic. The one
  survivor, 28, holds ``dac_release_q`` at 0 after ``!dac_ack_seen``, one
  of the released layout's two survivors in this run. The other, 11
  (``link_ok`` held at 1 in the request's outstanding term), was drawn on
  the patched copy too and caught there by ``core_reset``, which the
  patch extends with the ECO's reset cases; which access of that run
  shows it was not looked into.
* ``gatesim`` 24 of 24 runs of the patched bench on the ECO's netlists,
  within the tripled time-outs, ending 4,222 s into the run.

With ``--record`` the run wrote its 15 main figures to ``runs/signoff.csv``
under ``felgueiras4_eco1``, which later runs compare with.

Every own check passed on the ECO's layout with its sign-off parasitics:
the 76 lane figures, the 42 clock figures, utilization, Vt (SLVT 10.0% of
cells), the four-state resets and all eight scan chains, chain 6 now 485
flops and chain 7 143, both inverting. The comparison with the released
layout found the 215 nets of the output stage with their released wires
and the 152 lane figures at SS and FF with no change at two decimals
(tolerance 0.1 ps). Besides the ECO's 25 new nets, two clock leaves were
drawn again, one with three sinks more and one with one, and 44 other
nets.

Before and after
----------------

From the two sign-off reports of this run and the own checks on their
parasitics. Figures that rest on the SRAMs' typical-only views (power, IR)
are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 layout
     - ECO 1 layout
   * - placed cells (registers)
     - 81,949 (22,710)
     - 81,974 (22,714)
   * - cell area
     - 14,591.9 um²
     - 14,596.0 um²
   * - die, core
     - 303.05 x 233.01 um, 300.89 x 230.85 um
     - the same
   * - setup, functional, SS / FF (worst internal end)
     - +6.9 / +36.7 ps
     - +6.9 / +36.7 ps
   * - hold, functional, SS / FF
     - +21.3 / +6.8 ps
     - +21.3 / +6.8 ps
   * - setup, hold in shift mode at SS
     - +1,421.2 / +17.7 ps
     - +1,420.8 / +16.9 ps
   * - hold in shift mode at FF
     - +3.8 ps
     - +3.9 ps
   * - lanes with uncertainty, SS setup / hold
     - -9.269 / -7.634 ps
     - -9.269 / -7.634 ps
   * - lanes with uncertainty, TT setup / hold
     - -2.966 / -1.909 ps
     - -2.966 / -1.909 ps
   * - lanes with uncertainty, FF setup / hold
     - +0.531 / +0.695 ps
     - +0.531 / +0.695 ps
   * - lanes against ±50 ps, SS / FF
     - -46.9 to -2.2 / -39.0 to -11.9 ps
     - the same
   * - forwarded-clock duty cycle, SS / FF
     - 48.9 to 50.9 / 49.4 to 50.6%
     - the same
   * - core_clk skew and insertion, SS
     - 67.5 and 313.3 ps
     - the same
   * - core_clk skew and insertion, FF
     - 50.1 and 208.3 ps
     - the same
   * - dac_clk insertion, SS / FF (flops)
     - 124.3 / 76.5 ps (140)
     - 126.3 / 78.2 ps (143)
   * - SRAM clock lead, SS / FF
     - 43.8 to 52.2 / 28.0 to 35.9 ps (means of each SRAM's pins)
     - the same
   * - static IR drop, VDD / VSS (estimate)
     - 0.94 / 1.34%
     - 0.94 / 1.34%
   * - power (estimate)
     - 111.24 mW
     - 111.25 mW
   * - wire length (M7)
     - 552,143 um (25,824 um)
     - 553,186 um (26,177 um)
   * - router and DRC violations
     - 0 and 0
     - 0 and 0

The dac_clk insertion grew by 2.0 ps at SS, at the new flops' leaf
beside the flag, which clocks no launch flop of the converter output
stage. The core_clk figures moved by 0.02 ps or less (the FF minimum
158.25 to 158.27 ps). Of the 1,043 um of new wire, 353 um is on M7.
Which nets took it was not looked into.

With this run, felgueiras4's ECO 1 layout has its whole run from a clean
checkout, ended SIGNOFF OPEN with only its listed rows. Its release run is
in ``runs/release-1.3.rst``.
