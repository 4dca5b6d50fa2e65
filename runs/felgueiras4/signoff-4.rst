signoff-4: felgueiras4 and its ECO 1 layout from a clean checkout
=================================================================

The derivative's whole run with ECO 1 (plan, ECO 1): every stage from
synthesis to release 1.2's layout, its sign-off and own checks, then the
ECO on that layout, the sign-off of the ECO's layout, its own checks and
the comparison of the two layouts.

What was run
------------

A clone of commit ``c81ccc9`` in an empty folder, with the locked limits
beside the checkout, ran::

    make felgueiras4-signoff SIGNOFF_ARGS="-j 7" ECO1_SIGNOFF_ARGS="-j 7 --record"

from 14:09 UTC, every stage at eight threads and each sign-off run at
seven jobs. felgueiras's whole run (``runs/signoff-6.rst``) shared the
machine until 17:24, CI the first 20 minutes, and from 17:24 felgueiras's
release run (``runs/release-1.3.rst``), at a load average of 9 to 19 on 15
cores. The run did not end: its sign-off of the ECO's layout was killed at
17:56 (below), and ``make`` exited 2.

.. list-table::
   :header-rows: 1

   * - step
     - UTC
   * - synthesis to the final DEF
     - 14:09 to 14:29
   * - hand-off views and their read-back check
     - to 14:32
   * - sign-off of the released layout (``signoff/felgueiras4.toml``)
     - 14:32 to 16:13 (6,107 s)
   * - own checks on its parasitics
     - to 16:16
   * - synthesis of the patched copy, the ECO stage, its GDS and views
     - 16:16 to 16:20
   * - sign-off of the ECO's layout (``signoff/felgueiras4_eco1.toml``)
     - 16:20 to 17:56, killed after 5,211 s
   * - own checks on its parasitics, and the comparison of the layouts
     - 17:56 to 17:58, on the parasitics that the killed run had written

The released layout
-------------------

The final DEF is byte for byte that of the release 1.2 build and of
signoff-3 (SHA-256 ``09bd748b…``). Its sign-off ended::

    PASS  lock, size, design, structure, bench, coverage, crossings, equiv, lvs,
          placement, grid, electrical, parasitics, corners, rtl, macros, exceptions,
          constrained, clocks, sdc, power, gatesim, ir, routing, drc, mutants, goals, record
    OPEN  slack        32 of 36 items passed, 2500 s
            fail output_setup/func/SS: -0.009269 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss
            fail output_hold/func/SS: -0.007634 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss
            fail output_setup/func/TT: -0.002966 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss
            fail output_hold/func/TT: -0.001909 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss
    N/A   frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN felgueiras4 (not signed off): 28 passed; open: slack

The four open items are felgueiras4's four rows of ``signoff/pending``, at
signoff-3's figures, and ``record`` matched all 17 recorded figures.
``gatesim`` passed its 24 runs within the tripled time-outs, ending 4,282 s
into the run. Every own check passed with signoff-3's figures.

The ECO's layout
----------------

The ECO stage added 25 cells and routed 65 nets again, with core_clk setup
at +0.1 ps and hold at +5.3 ps as released (its own extraction,
``runs/felgueiras4/runs.csv`` row ``eco1-a16f962cfd``), and the new ends
had at least 687 ps of setup and 32 ps of hold.

At 17:48 the release run of this ECO layout was started beside the two
sign-off runs already on the machine, three at once where the machine's
notes allow one. At 17:56 the kernel's out-of-memory killer ended the ECO
sign-off (12.5 GB resident), and the release run was then stopped too.
The checks that had ended by then, as printed::

    PASS  lock, design, size, structure, bench, crossings, coverage, equiv, placement,
          frozen, grid, lvs, parasitics, corners, power, macros, ir, gatesim,
          exceptions, constrained, clocks, sdc, rtl
    FAIL  electrical   11 of 13 items passed, 2259 s
            fail slew/func/SS: 4 pins over; worst eco1_toggle/A 0.3223 ns (at most 0.32), u_felgueiras.u_regs.u_host.data_active_q$_DFFE_PP_/SI 0.3209 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; worst eco1_toggle/A 0.3223 ns (at most 0.32), u_felgueiras.u_regs.u_host.data_active_q$_DFFE_PP_/SI 0.3209 ns (at most 0.32)
    OPEN  slack        32 of 36 items passed, 2269 s (the four felgueiras4_eco1 lane rows, at the released figures)

``routing``, ``drc``, ``mutants``, ``goals`` and ``record`` never ran, and
the run gave no verdict. ``electrical`` is a fault of the ECO's layout,
not of the machine: every pin over the limit is on the net from the new
toggle's QN. In felgueiras4 the flag in the east column lies 141 um from
the register file's anchor (felgueiras: about 11 um), and the stage had
put the inverter that feeds the synchronizer beside the flag, so the
SDFHx1's QN drove the whole crossing wire, and at SS its slew came to
0.3223 ns against 0.32 ns. The stage's own timing, with its own
extraction, had counted no slew violation before or after the ECO.

The own checks that ``make`` then ran on the parasitics that the killed
run had extracted all passed: the 76 lane figures, 42 clock figures, Vt,
the four-state resets and the eight scan chains, chain 6 now 485 flops
and chain 7 143, both inverting. The comparison of the layouts passed:
the 215 nets of the output stage keep their released wires, two clock
leaves gained three and one sinks, 49 other nets were drawn again, and
the 152 lane figures at SS and FF moved by under 0.005 ps.

The stage then changed (``flow/eco1.tcl``): where the flag lies more than
50 um from the register file's anchor (``ECO1_FAR_CROSSING_UM``), an INVx2
beside the toggle drives the crossing wire, and the QN net stays local.
felgueiras, at about 11 um, keeps its layout. Run on this build, the stage
put the INVx2 at (257.634, 191.430) um and kept every released cell in
place, the touched ends at 698 ps of setup or more and 30 ps of hold, and
the lanes of its own extraction as released.

The same checkout, pulled to commit ``06b18ca`` (the changed stage), then
ran ``make felgueiras4-eco1-signoff ECO1_SIGNOFF_ARGS="-j 8 --record"``
from 18:22 UTC: the stage again, its GDS and views, and the ECO sign-off,
own checks and comparison. The stage wrote the layout described above
(``runs/felgueiras4/runs.csv`` row ``eco1-45128a47b6``). Its sign-off started at 18:27 UTC. By 19:15
these checks had ended, as printed::

    PASS  lock, design, size, structure, bench, coverage, crossings, equiv, frozen,
          grid, lvs, placement, electrical, parasitics, corners, power
    PASS  electrical   13 of 13 items passed, 2634 s
    OPEN  slack        32 of 36 items passed, 2661 s (the four felgueiras4_eco1 lane rows, at the released figures)

so the changed layout is within the slew and capacitance limits. By 19:51
these had passed too: ``rtl``, ``macros``, ``gatesim`` (24 of 24, within
the tripled time-outs), ``ir``, ``exceptions``, ``constrained``, ``clocks``,
``sdc`` and ``mutants`` (its one printed survivor, 28, is
``dac_release_q``, one of release 1.2's two). ``routing``, ``drc``,
``goals`` and ``record`` had not ended, nor had the own checks and the
comparison after them, when this record was written, so that run has no
verdict here.

Not done in this run: a whole sign-off of the changed ECO layout, its own
checks and comparison, and its release run. They ran afterwards, from a
clean checkout of ``70f6022`` (``runs/felgueiras4/signoff-5.rst``,
``runs/release-1.3.rst``).
