signoff-3: felgueiras4 from a clean checkout of 716d3e4
=======================================================

After the bench gained the ``product_clip`` lives (``40bbc59``), this run
built the derivative once more from a clean checkout, so that its whole run
stands on the commit that the README's figures name. A clean checkout of
``716d3e4`` in an empty folder, with the locked limits beside it, ran::

    make felgueiras4-signoff

from 08:33 to 10:08 UTC, alone on the 15-core machine apart from ``make
model-checks`` runs of a few seconds. Every stage from synthesis to the
views took about 20 minutes, and the sign-off the rest. The final DEF has
the same SHA-256 as signoff-2's, so the layout is that of release 1.2. The
run ended::

    PASS  lock, size, structure, design, bench, crossings, coverage, equiv, placement,
          grid, lvs, power, mutants, macros, electrical, parasitics, corners, gatesim,
          drc, rtl, ir, exceptions, constrained, clocks, sdc, routing, goals, record
    OPEN  slack        32 of 36 items passed
            fail output_setup/func/SS: -0.009269 ns, dac_clk to dac1_frame; 18 of 61 endpoints miss
            fail output_hold/func/SS: -0.007634 ns, dac_clk to dac0_lane[4]; 18 of 61 endpoints miss
            fail output_setup/func/TT: -0.002966 ns, dac_clk to dac1_frame; 18 of 61 endpoints miss
            fail output_hold/func/TT: -0.001909 ns, dac_clk to dac0_lane[4]; 18 of 61 endpoints miss
    N/A   frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN felgueiras4 (not signed off): 28 passed; open: slack

The four open items are felgueiras4's four rows of ``signoff/pending``, at
signoff-2's figures. ``record`` matched all 17 figures that signoff-2
recorded, exactly. ``lock`` compared both locked limits files and passed.
The bench passed all twelve runs (89.6 s of simulation as sign-off counts
it); coverage was 99.37% of lines and 98.19% of branches; the mutant check
caught 28 of 30 drawn over all modules, the multiplier's clamp value among
them, and 20 of 20 in control logic, as in bench-3; all 24 gate-level runs
passed within the tripled time-outs.

Every own check passed, and the lane and clock tables are line for line
those of signoff-2: lanes within ±50 ps at SS (-46.9 to -2.2 ps) and FF
(-39.0 to -11.9 ps), duty cycle 48.9 to 50.9% (SS) and 49.4 to 50.6% (FF);
core_clk skew 67.5 ps and insertion 313.3 ps at SS, 50.1 and 208.3 ps at FF;
dac_clk insertion 124.3 and 76.5 ps; utilization 54.00%; SLVT 10.0% of
cells; no unknown control output after any reset; all eight scan chains
shift.

Not run: ``signoff run --release`` on this build. Figures that rest on the
SRAMs' typical-only views (paths into the banks, power 111.2 mW, IR drop)
are estimates.
