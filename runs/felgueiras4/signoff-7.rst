signoff-7: make felgueiras4-signoff of 1f9399a from a clean checkout, all three layouts
=======================================================================================

felgueiras4's whole run with ECO 2 and the bench change that followed
signoff-6 (in-reset clears after two core resets one request apart):
every stage to release 1.2's layout, its sign-off and own checks, then
ECO 1 and ECO 2, each with its views, sign-off, own checks and the
comparison with the layout before it.

What was run
------------

A clone of commit ``1f9399a`` with the locked limits beside it ran::

    make felgueiras4-signoff SIGNOFF_ARGS="-j 7" ECO1_SIGNOFF_ARGS="-j 7" ECO2_SIGNOFF_ARGS="-j 7"

from 18:35 to 21:12 UTC (9,404 s), beside felgueiras's same run
(signoff-8) until 20:49 and from 20:56 beside a CI run on eight cores
(``runs/ci-2.rst``). No run recorded figures. ``make`` exited 0. The
released sign-off ended at 19:31, ECO 1's at 20:20 and ECO 2's at 21:11.

Results
-------

The final, ECO 1 and ECO 2 DEFs are byte for byte those of release 1.2,
signoff-5 and signoff-6 (``09bd748b…``, ``615fac03…``, ``f065f14c…``).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - record
     - mutants (all, control); survivors
   * - ``felgueiras4``
     - SIGNOFF OPEN, 28 passed
     - 17 of 17
     - 28 of 30, 20 of 20; 11 and 28
   * - ``felgueiras4_eco1``
     - SIGNOFF OPEN, 29 passed
     - 17 of 17
     - 29 of 30, 20 of 20; 28
   * - ``felgueiras4_eco2``
     - SIGNOFF OPEN, 29 passed
     - 17 of 17
     - 29 of 30, 20 of 20; 28

The open items of each are its four lane rows of ``signoff/pending``:
setup -9.3 ps and hold -7.6 ps at SS, -3.0 and -1.9 ps at TT. On ECO 2's
copy mutant 11 is now caught, as on ECO 1's. It survives the released
bench, which lacks ECO 1's in-reset clears, as in every release draw.
Survivor 28 (``dac_release_q`` held at 0) is the listed one. ECO 2's
sign-off passed ``frozen`` (17 cells added, 1 removed, 0 moved, 22 nets
rerouted), ``equiv`` (22,718 registers), ``electrical`` 13 of 13,
``gatesim`` 24 of 24 and coverage 99.37% of lines and 98.20% of branches.

Every own check passed on each layout with its sign-off parasitics, and
each comparison held the 215 nets of the output stage and moved no lane
figure at two decimals. The own lane check of the ECO 2 layout gave the
table of ``runs/felgueiras4/lanes-final.rst`` row for row.

Apart from the lanes the worst ends are the same in the three layouts:
setup +6.9 ps at SS (a subcarrier input), hold +21.3 ps at SS and +6.8 ps
at FF. In shift mode hold is +17.7 and +3.8 ps on the released layout and
+16.9 and +3.9 ps on both ECO layouts. ECO 2 against ECO 1: cells 81,974
to 81,990, wire 553,186 um in both, power 111.245 to 111.237 mW (an
estimate).
