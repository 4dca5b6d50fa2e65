release-1.3: the release runs of layout revision 1
==================================================

Release 1.3 is layout revision 1 of both designs, ECO 1 on the routed
databases of release 1.2 (plan, ECO 1). **It is not complete**: the
release run of felgueiras's ECO layout has run, and felgueiras4's has not,
because its ECO layout failed sign-off's electrical check and the ECO stage
changed for it (``runs/felgueiras4/signoff-4.rst``). No commit is named as
the release yet.

What was run
------------

The whole runs from clean checkouts of ``c81ccc9``, with the locked limits
beside each checkout:

.. code-block:: text

    felgueiras   make signoff SIGNOFF_ARGS="-j 7" ECO1_SIGNOFF_ARGS="-j 7 --record"               14:09 to 17:24 UTC
    felgueiras4  make felgueiras4-signoff SIGNOFF_ARGS="-j 7" ECO1_SIGNOFF_ARGS="-j 7 --record"  14:09 to 17:56 UTC, not ended

(``runs/signoff-6.rst``, ``runs/felgueiras4/signoff-4.rst``), and on
felgueiras's build, once its ECO sign-off had recorded its figures::

    signoff run signoff/felgueiras_eco1.toml --release -j 7 --out ...    17:25 to 18:50 UTC

from a clone of ``811ac41`` (whose design inputs are those of ``c81ccc9``)
whose ``build`` was the whole run's and whose ``runs/signoff.csv`` was the
one that the whole run had just written, so that ``record`` compared the
release run with the ECO run's figures. A first start with ``--record`` as
well was refused at once::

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

felgueiras4
-----------

``make felgueiras4-signoff`` rebuilt release 1.2's layout byte for byte and
ended SIGNOFF OPEN with 28 checks passing and its four lane rows open. Its
ECO sign-off was killed by the kernel's out-of-memory killer when a third
sign-off run was started beside it, after it had found the ECO layout over
the slew limit at SS on the toggle's crossing wire. That release run was
stopped. The stage now gives that wire a driver of its own, and its whole
run and release run are still to come.
