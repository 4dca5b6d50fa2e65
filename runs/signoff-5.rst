signoff-5: felgueiras from a clean checkout with the doubled time-outs
======================================================================

Release 1.2's ``make signoff`` of felgueiras ended SIGNOFF FAIL on
``gatesim``, whose gate-level runs of ``disable`` had no verdict within
sign-off's time-outs while two whole runs shared the machine
(``runs/release-1.2.rst``). Commit ``21bef10`` then doubled those time-outs
in ``signoff/felgueiras.toml``, and commit ``40bbc59`` added the
``product_clip`` lives to the bench's ``extended`` run (testbench notes,
Clamped twiddle products). This run shows both from a clean checkout.

It cloned ``40bbc59`` into an empty folder, with the locked limits beside
the checkout, and ran ``make signoff SIGNOFF_JOBS=8`` there: every stage from
synthesis to the hand-off views at eight threads, the sign-off with eight
jobs, and the project's own checks. It took 76 minutes (06:53 to 08:09 UTC)
beside one other sign-off run of four jobs (``runs/felgueiras4/bench-3.rst``),
at a load average of about 20 on 15 cores.

The stages rebuilt the layout of signoff-4 and of release 1.2: cts to final
read the same inputs (the hashes of their input lists match those of the
release 1.2 build), the trim centred the forwarded clocks' wires at
84.12 and 68.76 um as before, and the final DEF is byte for byte that of the
release 1.2 build. The verdict::

    PASS  lock, size, structure, design, bench, crossings, equiv, coverage, placement,
          lvs, parasitics, electrical, corners, grid, power, macros, ir, rtl, drc,
          exceptions, constrained, clocks, sdc, gatesim, mutants, routing, goals, record
    OPEN  slack        32 of 36 items passed
            fail output_setup/func/SS: -0.010225 ns, dac_clk to dac0_frame; 18 of 61 endpoints miss
            fail output_hold/func/SS: -0.007643 ns, dac_clk to dac1_lane[4]; 18 of 61 endpoints miss
            fail output_setup/func/TT: -0.003206 ns, dac_clk to dac0_frame; 18 of 61 endpoints miss
            fail output_hold/func/TT: -0.002181 ns, dac_clk to dac1_lane[4]; 18 of 61 endpoints miss
    N/A   frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN felgueiras (not signed off): 28 passed; open: slack

The four open items are the four rows of ``signoff/pending`` for felgueiras,
with the same figures as signoff-4. ``gatesim`` passed all 24 gate-level
runs, ``disable`` among them, and ended 2,990 s into the run. ``record``
matched all 17 recorded figures of ``runs/signoff.csv`` exactly. ``lock``
compared both locked limits files and passed.

The bench passed all twelve runs (80.5 s of simulation as sign-off counts
it, ``extended`` 5.6 s with its ``product_clip`` lives). Coverage was 99.65%
of lines and 98.94% of branches, and the mutant check caught 29 of 30 drawn
over all modules and 19 of 20 in control logic, the same survivors as in
the record mutants-assert (testbench notes, Known misses).

Every own check passed on the same database, with the figures of signoff-4:
lanes within ±50 ps at SS (-46.8 to -1.8 ps) and FF (-39.2 to -12.1 ps),
duty cycle 48.9 to 50.9% (SS) and 49.4 to 50.6% (FF); core_clk skew 68.1 ps
and insertion 286.0 ps at SS, 47.5 and 188.9 ps at FF; dac_clk insertion
153.2 ps (SS) and 97.5 ps (FF); every SRAM lead and hold within the plan's
limits; utilization 54.21% at 1.300 to 1; SLVT 11.3% of cells; no unknown
control output after any reset; all eight scan chains shift.

Not run: ``signoff run --release`` on this build. Figures that rest on the
SRAMs' typical-only views (paths into the banks, power 87.1 mW, IR drop) are
estimates.
