signoff-6: felgueiras and its ECO 1 layout from a clean checkout
================================================================

This is the whole run of felgueiras with ECO 1 (plan, ECO 1): every stage
from synthesis to the released layout of release 1.2, its sign-off and own
checks, then the ECO on that layout, the sign-off of the ECO's layout, its
own checks and the comparison of the two layouts.

What was run
------------

A clone of commit ``c81ccc9`` in an empty folder, with the locked limits
beside the checkout so that the lock check compared them, ran::

    make signoff SIGNOFF_ARGS="-j 7" ECO1_SIGNOFF_ARGS="-j 7 --record"

from 14:09 to 17:24 UTC, with every stage at eight threads and each sign-off
run at seven jobs. felgueiras4's whole run shared the machine from start to
end (``runs/felgueiras4/signoff-4.rst``), and CI for the first 20 minutes,
at a load average of 9 to 19 on 15 cores.

.. list-table::
   :header-rows: 1

   * - step
     - UTC
   * - synthesis to the final DEF
     - 14:09 to 14:28
   * - hand-off views and their read-back check
     - to 14:31
   * - sign-off of the released layout (``signoff/felgueiras.toml``)
     - 14:31 to 15:53 (4,923 s)
   * - own checks on its parasitics
     - to 15:55
   * - synthesis of the patched copy, the ECO stage, its GDS and views
     - 15:55 to 15:58
   * - sign-off of the ECO's layout (``signoff/felgueiras_eco1.toml``)
     - 15:58 to 17:23 (5,079 s)
   * - own checks on its parasitics, and the comparison of the layouts
     - to 17:24

The released layout
-------------------

The final DEF is byte for byte that of the release 1.2 build and of
signoff-5 (SHA-256 ``6641335f…``), and the stage rows in ``runs/runs.csv``
came out as before. Its sign-off ended::

    PASS  lock, size, structure, design, bench, coverage, crossings, grid, equiv, lvs,
          placement, electrical, parasitics, corners, macros, rtl, exceptions,
          constrained, clocks, sdc, power, ir, routing, gatesim, drc, mutants, goals, record
    OPEN  slack        32 of 36 items passed, 1431 s
            fail output_setup/func/SS: -0.010225 ns (at least 0), dac_clk to dac0_frame; 18 of 61 endpoints miss
            fail output_hold/func/SS: -0.007643 ns (at least 0), dac_clk to dac1_lane[4]; 18 of 61 endpoints miss
            fail output_setup/func/TT: -0.003206 ns (at least 0), dac_clk to dac0_frame; 18 of 61 endpoints miss
            fail output_hold/func/TT: -0.002181 ns (at least 0), dac_clk to dac1_lane[4]; 18 of 61 endpoints miss
    N/A   frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN felgueiras (not signed off): 28 passed; open: slack

The four open items are felgueiras's four rows of ``signoff/pending``.
``record`` matched all 17 figures of ``runs/signoff.csv``, and ``gatesim``
passed its 24 runs, ending 4,043 s into the run. Every own check passed
with the figures of signoff-5 (lanes, clocks, utilization, Vt, four-state
resets, scan).

The ECO's layout
----------------

The ECO stage added 25 cells and routed 65 nets again, with setup at
+14.1 ps and hold at +6.3 ps on core_clk as released (the stage's own
extraction, ``runs/runs.csv`` row ``eco1-6bb0f380f9``). The new ends had at
least 778 ps of setup and 35 ps of hold. Its sign-off ended::

    PASS  lock, size, design, structure, bench, coverage, equiv, placement, frozen,
          grid, lvs, electrical, parasitics, corners, power, macros, crossings, rtl,
          ir, exceptions, constrained, clocks, sdc, gatesim, routing, drc, mutants, goals
    OPEN  slack        32 of 36 items passed, 1307 s
            fail output_setup/func/SS: -0.010225 ns (at least 0), dac_clk to dac0_frame; 18 of 61 endpoints miss [open: converter lanes -10.2 ps as released ...]
            fail output_hold/func/SS: -0.007644 ns (at least 0), dac_clk to dac1_lane[4]; 18 of 61 endpoints miss [open: ...]
            fail output_setup/func/TT: -0.003206 ns (at least 0), dac_clk to dac0_frame; 18 of 61 endpoints miss [open: ...]
            fail output_hold/func/TT: -0.002181 ns (at least 0), dac_clk to dac1_lane[4]; 18 of 61 endpoints miss [open: ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    N/A   antenna, rebuilt, levels, faults
    SIGNOFF OPEN felgueiras_eco1 (not signed off): 28 passed; open: slack

Its only open items are the four rows ``felgueiras_eco1:slack:*`` of
``signoff/pending``, with the released figures (hold at SS reads
-7.644 ps against -7.643 ps released). Among the checks that passed:

* ``frozen``: ports, pins, pin order, outline, placement and clock tree
  each with 0 changes outside ``except``; the clock tree's four changes
  are the four new flops, which ``except`` lists. Its goals: cells added
  25 (at most 25), removed 0, moved 0, nets rerouted 76 (at most 100). The
  development run f3 (``runs/eco1-dev.rst``) had counted 77 nets rerouted;
  where the one net of difference comes from was not looked into.
* ``equiv``: 18,005 register next states, 55 outputs and 1,677 macro inputs
  proved equal to the patched copy's synthesis, with ``scan_en`` at 0.
* ``crossings``: 14 items, among them the new synchronizer
  ``u_regs.u_host.underflow_clear_toggle`` with one crossing.
* ``bench``, ``coverage`` and ``mutants`` on the patched copy: the twelve
  runs pass; lines 99.65% (1,432 of 1,437), branches 98.95% (659 of 666);
  29 of 30 mutants over all modules and 19 of 20 in control logic, the
  survivors being release 1.2's two (16, ``~ram_we``; 101,
  ``interp_live``).
* ``gatesim`` 24 of 24 runs of the patched bench on the ECO's netlists.

With ``--record`` the run wrote its 15 main figures to ``runs/signoff.csv``
under ``felgueiras_eco1``, which later runs compare with.

Every own check passed on the ECO's layout with its sign-off parasitics:
the 76 lane figures, the 34 clock figures, Vt, the four-state resets and
all eight scan chains, chain 6 now 393 flops and chain 7 143, both
inverting. The comparison with the released layout found the 218 nets of
the output stage with their released wires and the 152 lane figures at SS
and FF within 0.01 ps of the released ones (tolerance 0.1 ps). Besides the
ECO's own nets, four clock leaves were drawn again: two that gained one and
three sinks, and two beside them that kept theirs.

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
     - 65,802 (17,998)
     - 65,827 (18,002)
   * - cell area
     - 11,720.3 um²
     - 11,724.4 um²
   * - die, core
     - 266.49 x 204.93 um, 264.33 x 202.77 um
     - the same
   * - setup, functional, SS / FF (worst internal end)
     - +29.2 / +40.6 ps
     - +29.2 / +40.6 ps
   * - hold, functional, SS / FF
     - +21.7 / +7.0 ps
     - +21.7 / +7.0 ps
   * - setup, hold in shift mode at SS
     - +1,493.8 / +19.6 ps
     - +1,494.5 / +19.8 ps
   * - hold in shift mode at FF
     - +2.8 ps
     - +2.8 ps
   * - lanes with uncertainty, SS setup / hold
     - -10.225 / -7.643 ps
     - -10.225 / -7.644 ps
   * - lanes with uncertainty, FF setup / hold
     - +0.575 / +0.393 ps
     - +0.575 / +0.392 ps
   * - lanes against ±50 ps, SS / FF
     - -46.8 to -1.8 / -39.2 to -12.1 ps
     - the same
   * - forwarded-clock duty cycle, SS / FF
     - 48.9 to 50.9 / 49.4 to 50.6%
     - the same
   * - core_clk skew and insertion, SS
     - 68.1 and 286.0 ps
     - the same
   * - core_clk skew and insertion, FF
     - 47.5 and 188.9 ps
     - the same
   * - dac_clk insertion, SS / FF (flops)
     - 153.2 / 97.5 ps (140)
     - 153.2 / 97.5 ps (143)
   * - SRAM clock lead, SS / FF
     - 35.3 to 54.8 / 25.8 to 33.8 ps
     - the same
   * - static IR drop, VDD / VSS (estimate)
     - 1.15 / 1.23%
     - 1.15 / 1.23%
   * - power (estimate)
     - 87.06 mW
     - 87.07 mW
   * - wire length (M7)
     - 440,561 um (22,414 um)
     - 442,625 um (23,929 um)
   * - router and DRC violations
     - 0 and 0
     - 0 and 0

Of the 2,064 um of new wire, 1,514 um is on M7. Which of the routed nets
took it was not looked into.
