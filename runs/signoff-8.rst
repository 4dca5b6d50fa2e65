signoff-8: make signoff of 1f9399a from a clean checkout, all three layouts
===========================================================================

felgueiras's whole run with ECO 2 and the bench change that followed
signoff-7: every stage from synthesis to release 1.2's layout, its
sign-off and own checks, then ECO 1 and ECO 2, each with its views,
sign-off, own checks and the comparison with the layout before it.

What was run
------------

A clone of commit ``1f9399a`` in an empty folder, with the locked limits
beside the checkout, ran::

    make signoff SIGNOFF_ARGS="-j 7" ECO1_SIGNOFF_ARGS="-j 7" ECO2_SIGNOFF_ARGS="-j 7"

from 18:35 to 20:49 UTC (8,014 s), stages at eight threads and each
sign-off at seven jobs, beside felgueiras4's same run (felgueiras4
signoff-7). No run recorded figures, so each ``record`` check compared
with ``runs/signoff.csv``. ``make`` exited 0.

.. list-table::
   :header-rows: 1

   * - step
     - UTC
   * - synthesis to the final DEF, views
     - 18:35 to 18:43
   * - sign-off of the released layout, own checks
     - to 19:23
   * - ECO 1 stage and views, sign-off, own checks, comparison
     - to 20:06
   * - ECO 2 stage and views, sign-off, own checks, comparison
     - to 20:49

Results
-------

The final, ECO 1 and ECO 2 DEFs are byte for byte those of release 1.2,
signoff-6 and signoff-7 (``6641335f…``, ``0b72cd65…``, ``70ba0bc5…``).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - open
     - record
   * - ``felgueiras``
     - SIGNOFF OPEN, 28 passed
     - its four lane rows
     - 17 of 17
   * - ``felgueiras_eco1``
     - SIGNOFF OPEN, 29 passed
     - its four lane rows
     - 17 of 17
   * - ``felgueiras_eco2``
     - SIGNOFF OPEN, 29 passed
     - its four lane rows
     - 17 of 17

Each open item is a row of ``signoff/pending``: setup -10.2 ps and hold
-7.6 ps at SS, -3.2 and -2.2 ps at TT on the converter lanes, the same in
all three layouts. The ECO 2 sign-off passed ``frozen`` (17 cells added,
1 removed, 0 moved, 22 nets rerouted), ``equiv`` (18,005 registers),
``electrical`` 13 of 13, ``gatesim`` 24 of 24, coverage 99.65% of lines
and 98.95% of branches, and mutants 29 of 30 and 19 of 20 with survivors
16 and 101, as in the other two layouts. The ``core_reset`` run with the
two in-reset clears passed in the bench and on both netlists.

Every own check passed on each layout with its sign-off parasitics. The
comparison of ECO 1 with the released layout held its 218 output-stage
nets and moved no lane figure by more than 0.01 ps, and that of ECO 2 with
ECO 1 held the same 218 nets and moved none at two decimals.

Slack apart from the lanes
--------------------------

.. list-table::
   :header-rows: 1

   * - worst end
     - released
     - ECO 1
     - ECO 2
   * - setup, func, SS
     - +29.2 ps
     - +29.2 ps
     - +29.2 ps
   * - hold, func, SS and FF
     - +21.7, +7.0 ps
     - +21.7, +7.0 ps
     - +21.7, +7.0 ps
   * - hold, shift, SS and FF
     - +19.6, +2.8 ps
     - +19.8, +2.8 ps
     - +16.3, +2.8 ps

The shift-mode hold at SS is ``dac_rst_n`` into its synchronizer in each
layout, with the same data and capture clock paths. The input delay of the
tester's ports is placed at scan_clk's mean arrival, and for ECO 2 sign-off
took as its reference a FIFO entry flop, whose clock arrives 3.5 ps before
that of the slot flop taken for ECO 1, so the slack fell by that much.

Figures of the ECO 2 layout against ECO 1's: cells 65,827 to 65,843, wire
442,625 to 442,634 um, power 87.071 to 87.080 mW (an estimate), IR drop
1.23% on VSS in both.
