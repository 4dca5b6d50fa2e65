signoff-2: whole run of felgueiras4 from a clean checkout
=========================================================

A clean checkout of ``01a5ee2``, the release 1.2 commit, in an empty
folder, with the locked limits beside it, ran::

    make felgueiras4-signoff SIGNOFF_ARGS=--record

from 02:36 to 04:50 UTC. It built every stage from synthesis to the views
in about 20 minutes, ran ``signoff run signoff/felgueiras4.toml --record``
and then the project's own checks on the parasitics of that run. The
machine was shared with the whole run of felgueiras from its own checkout
throughout, with a load average of 18 to 32 on 15 cores. The run ended::

    OPEN  slack        32 of 36 items passed, 4105 s
            fail output_setup/func/SS: -0.009269 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss [open: converter lanes -9.3 ps ...]
            fail output_hold/func/SS: -0.007634 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss [open: converter lanes -7.6 ps ...]
            fail output_setup/func/TT: -0.002966 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss [open: converter lanes -3.0 ps ...]
            fail output_hold/func/TT: -0.001909 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss [open: converter lanes -1.9 ps ...]
    PASS  gatesim      24 of 24 items passed, 4839 s
    PASS  mutants      2 of 2 items passed, 3669 s
    PASS  routing      5 of 5 items passed, 6424 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN felgueiras4 (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed::

    lanes: all 76 figures within their limits
    clocks: all 42 figures within their limits
    utilization: the placed design meets its outline targets
    vt: SLVT is 10.0% of the cells
    xcheck: no control output is unknown after any reset
    scan: all 8 chains shift

The only open items are the four lane-window rows of ``signoff/pending``,
at the figures they give. At FF the window is met (+0.53 ps setup,
+0.70 ps hold). This is the derivative's whole run that its issue asks for:
it ended OPEN with only listed rows.

Against signoff-1
-----------------

The layout is the same as signoff-1's: the stages gave the same rows in
``runs/felgueiras4/runs.csv``, and every figure of sign-off's report came
out the same but three. The final DEF is the same, line for line outside
its header, and the lane table is the same byte for byte
(``runs/felgueiras4/lanes-final.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - mutants, all and control logic
     - 25 of 30, 18 of 20 (earlier bench)
     - 27 of 30, 20 of 20
   * - gate-level runs
     - 23 of 24 items passed (the four runs of ``disable`` on the final
       netlist timed out)
     - 24 of 24, with ``patience = 3``
   * - bench runs, all together
     - 79.4 s
     - 76.6 s

The figures of signoff-1's record (``runs/felgueiras4/signoff-1.rst``)
therefore stand for this run, and the README and the integration notes
quote them. ``runs/signoff.csv`` holds the 15 figures this run recorded.

Not run here: the release bars, which the release run on this build
applies (``runs/release-1.2.rst``).
