signoff-3: whole sign-off run from a clean checkout
===================================================

This run cloned commit ``dd8c9f6`` into an empty folder and ran
``make signoff SIGNOFF_ARGS=--record`` there: every stage from synthesis to
the hand-off views at eight threads, the sign-off, and the project's own
checks on the parasitics that the sign-off extracted. It took 59 minutes
(17:28 to 18:27 UTC), on a machine that ran other jobs at the same time.
The stages rebuilt the layout of final-3 exactly: the same run names
(cts-b22ac7af9b to final-d47b8d9037), the same trim rounds and the same
cell count. The verdict::

    PASS  size, structure, design, bench, crossings, equiv, coverage, placement, grid,
          lvs, electrical, parasitics, corners, power, macros, gatesim, mutants, drc,
          exceptions, constrained, clocks, sdc, ir, routing, rtl, goals
    OPEN  slack        30 of 36 items passed
            fail output_setup/func/SS: -0.010529 ns, dac_clk to dac0_frame; 18 of 61 endpoints miss
            fail output_hold/func/SS: -0.008637 ns, dac_clk to dac1_lane[4]; 18 of 61 endpoints miss
            fail output_setup/func/TT: -0.003728 ns, dac_clk to dac0_frame; 18 of 61 endpoints miss
            fail output_hold/func/TT: -0.002953 ns, dac_clk to dac1_lane[4]; 18 of 61 endpoints miss
            fail output_setup/func/FF: -0.000515 ns, dac_clk to dac1_frame; 15 of 61 endpoints miss
            fail output_hold/func/FF: -0.000149 ns, dac_clk to dac0_lane[4]; 8 of 61 endpoints miss
    N/A   lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN felgueiras (not signed off): 26 passed; open: slack

Every failing item is a converter lane against the window that the clocks'
uncertainties leave, and each is a row of ``signoff/pending`` with its
figure and cause. The own checks passed: lanes within the specification's
±50 ps at SS and FF, clocks, utilization, Vt, four-state and scan shift.
``record`` wrote the run's figures to ``runs/signoff.csv`` instead of
comparing them, since ``--record`` was given.

Against signoff-2
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - verdict
     - FAIL on slack and sdc
     - OPEN on slack
   * - lanes against the window, setup and hold at SS
     - -10.9, -7.8 ps
     - -10.5, -8.6 ps
   * - the same at TT
     - -5.0, -1.8 ps
     - -3.7, -3.0 ps
   * - the same at FF
     - -2.1 ps setup, hold met
     - -0.5, -0.15 ps
   * - lanes against ±50 ps (own check), SS and FF
     - -47.5 to -0.3, -38.6 to -9.1 ps
     - -48.0 to -0.9, -39.8 to -10.7 ps
   * - worst functional setup at SS, hold at FF
     - +12.4, +13.4 ps
     - +29.6, +7.0 ps
   * - shift hold at SS and FF
     - +11.9, +1.7 ps
     - +21.5, +2.3 ps
   * - IR drop VDD, VSS
     - 1.10%, 1.47%
     - 1.15%, 1.23%
   * - power at the typical corner (estimate)
     - 86.8 mW
     - 87.1 mW
   * - die, utilization of the placement
     - 264.3 x 203.3 um, 54.9%
     - 266.5 x 204.9 um, 54.2%
   * - cells placed at the end
     - 68,025
     - 65,837
   * - lines and branches covered, mutants caught
     - 99.5%, 98.3%, 27 of 30 and 19 of 20
     - 99.7%, 98.9%, 29 of 30 and 19 of 20
   * - SRAM lead over channel flops at FF (own check)
     - 27.4 to 34.5 ps against 30 to 60
     - 25.9 to 33.7 ps against 20 to 60, hold into every SRAM 14.6 ps or more

Cause and fix
-------------

The sdc items of signoff-2 came from port entries that the locked limits
lacked. The limits now have them, and the check passes. The worst
functional setup at SS is now a subcarrier input (``sc_data[32]``) and the
worst hold at FF a scan input in functional mode, 7.0 ps. The lanes'
windows at FF were centred by the new trim stage on the extraction that
sign-off runs, and each is 0.3 and 0.6 ps short once centred, for the
cause that ``runs/final-3.rst`` gives. SS and TT miss for the cause of
``runs/lanes-study.rst``. The SS miss is now split -10.5 and -8.6 ps, so
that every lane keeps within ±50 ps. The clock check judges the SRAM lead
against the band that the plan now states (30 to 60 ps at SS, 20 to 60 ps
at FF) and the hold into every SRAM input, which is 14.6 ps or more at FF.

What was not checked
--------------------

The clean checkout stood in a folder without the locked limits beside it,
so the lock check had nothing to compare (N/A); ``make test`` in the working
copy compared them and passed. The notes of the run say what its checks
left out: the DRC deck ran on 114
of the die's 567 windows, 644 of 55,753 compare points of the RTL check rest
on 20,000 random cycles, the fakerams have typical timing views only and no
layout, ASAP7 has no LVS deck, the shift mode was not searched for
crossings, and activity comes from a run without cell delays. Two mutants
survive, each changing nothing at a port (``tb/README.rst``). The lane
report of this run is ``runs/lanes-final.rst``.
