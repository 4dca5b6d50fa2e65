signoff-4: whole sign-off run from a clean checkout
===================================================

This run cloned commit ``44e265b`` into an empty folder and ran
``make signoff SIGNOFF_ARGS=--record`` there: every stage from synthesis to
the hand-off views at eight threads, the sign-off, and the project's own
checks on the parasitics that the sign-off extracted. It took 66 minutes
(21:03 to 22:09 UTC). The stages rebuilt the layout of final-4 exactly: the
same run names (cts-fc4144294e to final-e1cdea1498), the same five trim
rounds and the same cell count. The verdict::

    PASS  size, structure, design, bench, crossings, coverage, equiv, placement, grid,
          lvs, electrical, parasitics, corners, macros, gatesim, exceptions, constrained,
          clocks, sdc, rtl, drc, power, mutants, routing, ir, goals
    OPEN  slack        32 of 36 items passed
            fail output_setup/func/SS: -0.010225 ns, dac_clk to dac0_frame; 18 of 61 endpoints miss
            fail output_hold/func/SS: -0.007643 ns, dac_clk to dac1_lane[4]; 18 of 61 endpoints miss
            fail output_setup/func/TT: -0.003206 ns, dac_clk to dac0_frame; 18 of 61 endpoints miss
            fail output_hold/func/TT: -0.002181 ns, dac_clk to dac1_lane[4]; 18 of 61 endpoints miss
    N/A   lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN felgueiras (not signed off): 26 passed; open: slack

Every failing item is a converter lane at SS or TT against the window that
the clocks' uncertainties leave, and each is a row of ``signoff/pending``
with its figure and cause. At FF the lanes now keep that window:
output_setup/func/FF +0.58 ps, output_hold/func/FF +0.39 ps. The own checks
passed: lanes within the specification's ±50 ps at SS and FF, clocks,
utilization, Vt, four-state and scan shift. ``record`` wrote the run's
figures to ``runs/signoff.csv`` instead of comparing them, since
``--record`` was given.

Against signoff-3
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
   * - verdict
     - OPEN on slack, six lane items
     - OPEN on slack, four lane items
   * - lanes against the window, setup and hold at SS
     - -10.5, -8.6 ps
     - -10.2, -7.6 ps
   * - the same at TT
     - -3.7, -3.0 ps
     - -3.2, -2.2 ps
   * - the same at FF
     - -0.5, -0.15 ps
     - +0.58, +0.39 ps (met)
   * - lanes against ±50 ps (own check), SS and FF
     - -48.0 to -0.9, -39.8 to -10.7 ps
     - -46.8 to -1.8, -39.2 to -12.1 ps
   * - forwarded-clock duty cycle, SS and FF
     - 49.0 to 51.0%, 49.5 to 50.7%
     - 48.9 to 50.9%, 49.4 to 50.6%
   * - worst functional setup at SS, hold at FF
     - +29.6, +7.0 ps
     - +29.2, +7.0 ps
   * - shift hold at SS and FF
     - +21.5, +2.3 ps
     - +19.6, +2.8 ps
   * - IR drop VDD, VSS
     - 1.15%, 1.23%
     - 1.15%, 1.23%
   * - power at the typical corner (estimate)
     - 87.1 mW
     - 87.1 mW
   * - cells placed at the end
     - 65,837
     - 65,802
   * - lines and branches covered, mutants caught
     - 99.7%, 98.9%, 29 of 30 and 19 of 20
     - 99.7%, 98.9%, 29 of 30 and 19 of 20
   * - core_clk skew and insertion at SS (own check)
     - 68.6, 287.2 ps
     - 68.1, 286.0 ps
   * - SRAM lead over channel flops at FF (own check)
     - 25.9 to 33.7 ps, hold into every SRAM 14.6 ps or more
     - 25.8 to 33.8 ps, hold into every SRAM 14.8 ps or more

Cause and fix
-------------

At FF the lanes' windows at the two dac_clk edges sat 3.3 ps apart, because
a lane falls later than it rises while the forwarded clock takes one path,
so setup bound at one edge and hold at the other. Each forwarded clock's
first NAND2 now takes its select on pin B, whose faster rising arc brings
the clock's falling edge 1.9 ps earlier against its rising one
(``runs/final-4.rst``). The FF items pass and their pending rows are gone.
SS and TT still miss for the cause of ``runs/lanes-study.rst``: at SS the
path from the dac_clk pin to a lane pin takes about 85 ps, and its derates
and pin-capacitance ranges alone spread more than the 29 ps window. With
the window centred at FF, the SS miss is split -10.2 ps setup and -7.6 ps
hold, and every lane stays within ±50 ps.

What was not checked
--------------------

The clean checkout stood in a folder without the locked limits beside it,
so the lock check had nothing to compare (N/A); ``make test`` in the working
copy compares them. The notes of the run say what its checks left out: the
DRC deck ran on 114 of the die's 567 windows, 644 of 55,753 compare points
of the RTL check rest on 20,000 random cycles, the fakerams have typical
timing views only and no layout, ASAP7 has no LVS deck, the shift mode was
not searched for crossings, and activity comes from a run without cell
delays. The bench runs took 100 s in all, over the 40 s that keeps gatesim
and mutants quick. Two mutants survive, each changing nothing at a port
(``tb/README.rst``). The lane report of this run is
``runs/lanes-final.rst``.
