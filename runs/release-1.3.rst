release-1.3: the release runs of layout revision 1
==================================================

Release 1.3 is layout revision 1 of both designs, ECO 1 on the routed
databases of release 1.2 (plan, ECO 1). Both designs' whole runs from a
clean checkout and the release runs of both ECO'd builds are recorded here.
Both are released **not signed off**: each release run ended SIGNOFF FAIL
on slack alone, its four failing items being its design's four
``_eco1`` lane rows of ``signoff/pending``. The release is commit
``9250576``, whose design inputs are those of ``70f6022``; it adds these
records and those of the whole runs.

What was run
------------

The whole runs from clean checkouts, with the locked limits beside each
checkout:

.. code-block:: text

    felgueiras   c81ccc9  make signoff SIGNOFF_ARGS="-j 7" ECO1_SIGNOFF_ARGS="-j 7 --record"               14:09 to 17:24 UTC, 2026-12-21
    felgueiras4  70f6022  make felgueiras4-signoff SIGNOFF_ARGS="-j 7" ECO1_SIGNOFF_ARGS="-j 7 --record"  20:11 to 23:50 UTC, 2026-12-21

(``runs/signoff-6.rst``, ``runs/felgueiras4/signoff-5.rst``). Commit
``70f6022`` differs from ``c81ccc9`` in the ECO stage (the crossing wire's
driver, design review row 36), the CI script and the records;
felgueiras's ECO layout is the same under both (below). On each ECO'd
build::

    signoff run signoff/felgueiras_eco1.toml --release -j 7 --out ...     17:25 to 18:50 UTC
    signoff run signoff/felgueiras4_eco1.toml --release -j 7 --out ...    22:19 to 23:57 UTC

each from a clone (``811ac41`` for felgueiras, whose design inputs are
those of ``c81ccc9``; ``70f6022`` for felgueiras4) whose ``build`` was the
whole run's, and whose ``runs/signoff.csv`` was the one that the whole run
had just written, so that ``record`` compared the release run with the ECO
run's figures. felgueiras4's release run started while its whole run's ECO
sign-off was running, and that file was copied in at 23:50, once the ECO
run had recorded, before the release run's ``record`` check. A first
start with ``--record`` as well was refused at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

felgueiras
----------

``make signoff`` rebuilt release 1.2's layout byte for byte and ended
SIGNOFF OPEN with 28 checks passing and its four lane rows open; on the
ECO layout it ended SIGNOFF OPEN with 28 checks passing and only the four
``felgueiras_eco1`` lane rows open, and every own check and the comparison
with the released layout passed (``runs/signoff-6.rst``).

The release run on the ECO's layout ended, as printed::

    PASS  lock, size, structure, design, bench, coverage, equiv, frozen, grid, lvs,
          placement, electrical, parasitics, corners, crossings, exceptions, constrained,
          clocks, sdc, macros, power, ir, routing, gatesim, rtl, drc, mutants, goals
    FAIL  slack        32 of 36 items passed, 1158 s
            fail output_setup/func/SS: -0.010225 ns (at least 0), dac_clk to dac0_frame; 18 of 61 endpoints miss, by 0.1677 ns in all [open: converter lanes -10.2 ps as released ...]
            fail output_hold/func/SS: -0.007644 ns (at least 0), dac_clk to dac1_lane[4]; 18 of 61 endpoints miss, by 0.1218 ns in all [open: ...]
            fail output_setup/func/TT: -0.003206 ns (at least 0), dac_clk to dac0_frame; 18 of 61 endpoints miss, by 0.05081 ns in all [open: ...]
            fail output_hold/func/TT: -0.002181 ns (at least 0), dac_clk to dac1_lane[4]; 18 of 61 endpoints miss, by 0.03273 ns in all [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    N/A   antenna, rebuilt, levels, faults
    SIGNOFF FAIL felgueiras_eco1 (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults

It failed on slack alone: under ``--release`` an open item fails, and its
four failing items are exactly the four ``felgueiras_eco1`` rows of
``signoff/pending``, at the released figures. Every other check passed,
``gatesim`` (24 runs, 3,763 s into the run) and ``mutants`` (29 of 30 and
19 of 20) among them, and ``record`` found the figures within 2% of those
that the whole run had just recorded. The run shared the machine with
felgueiras4's ECO sign-off, and from 17:48 to 18:10 with felgueiras4's
release run too, at a load average of 10 to 19.

The ECO stage changed after this run (design review, row 36). Run again on
this build with the changed stage, it wrote a DEF and a netlist byte for
byte those of this build (SHA-256 ``0b72cd65…`` and ``1afbbcbc…``), since
felgueiras's flag lies 43 um from the register file's anchor, under the
50 um beyond which the stage changes the crossing wire's driver. This
run's verdict therefore stands for felgueiras's ECO layout as the stage now
builds it.

A clone of ``70f6022`` in an empty folder then ran ``make eco1-views``
(every stage to the final database, the ECO stage, its GDS and views),
from 00:14 to 00:33 UTC on 2026-12-22, alone on the machine. The stage
found the flag 42.8 um from the register file's anchor. The final DEF,
the ECO's DEF, netlist and GDS are byte for byte those of signoff-6's
build (SHA-256 ``6641335f…``, ``0b72cd65…``, ``1afbbcbc…``, ``e675b725…``),
and of the views' files only the parasitics differ, in their ``*DATE``
line alone. No sign-off ran on that build, and no whole run of felgueiras
has run at ``70f6022``.

felgueiras4
-----------

signoff-4, the whole run of ``c81ccc9``, found the first ECO layout over
the slew limit at SS on the toggle's crossing wire, and its ECO sign-off
was killed for memory (``runs/felgueiras4/signoff-4.rst``). The stage then
gave that wire a driver of its own. signoff-5, the whole run of
``70f6022``, rebuilt release 1.2's layout byte for byte and ended SIGNOFF
OPEN on it with 28 checks passing and its four lane rows open; on the ECO
layout it ended SIGNOFF OPEN with 28 checks passing and only the four
``felgueiras4_eco1`` lane rows open, and every own check and the
comparison with the released layout passed
(``runs/felgueiras4/signoff-5.rst``).

The release run on the ECO's layout ended, as printed::

    PASS  lock, size, design, structure, bench, crossings, coverage, equiv, frozen,
          placement, power, electrical, parasitics, corners, lvs, grid, ir, rtl,
          exceptions, constrained, clocks, sdc, macros, gatesim, routing, mutants, drc, goals
    FAIL  slack        32 of 36 items passed, 2079 s
            fail output_setup/func/SS: -0.009269 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss, by 0.1586 ns in all [open: converter lanes -9.3 ps as released ...]
            fail output_hold/func/SS: -0.007634 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss, by 0.1266 ns in all [open: ...]
            fail output_setup/func/TT: -0.002966 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss, by 0.04834 ns in all [open: ...]
            fail output_hold/func/TT: -0.001909 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss, by 0.0289 ns in all [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    N/A   antenna, rebuilt, levels, faults
    SIGNOFF FAIL felgueiras4_eco1 (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults

It failed on slack alone, its four failing items being exactly the four
``felgueiras4_eco1`` rows of ``signoff/pending``, at the released
figures. Every other check passed, ``gatesim`` (24 runs, 4,509 s into the
run, within the tripled time-outs) and ``mutants`` (29 of 30 and 20 of 20,
the survivor 28 as in the whole run) among them, and ``record`` found the
figures within 2% of those that the whole run had just recorded. The run
shared the machine with the whole run's ECO sign-off until 23:47, at a
load average of 12 to 18 on 15 cores. From 23:20 its processes ran at a
lower scheduling priority than the whole run's (nice 19 for two minutes,
then nice 5, so as not to starve its gate-level runs against their
time-outs), so that the ECO run would record its figures before this
run's ``record`` check.

Under ``--release`` an open item fails, so neither release run can pass
while a pending row stands. With the locked limits beside each checkout,
the lock check passed in every run.
