release-1.1: the release run
============================

Release 1.1 is commit ``a21c9bf``. The release was named by a tag ``v1.1`` on
that commit, but the tag did not reach the repository, so the commit alone
names it. Its design inputs (RTL,
constraints, flow, settings, limits) are those of signoff-4's commit
``44e265b``. It adds the records of final-4 and signoff-4, the figures that
signoff-4 recorded for the record check, the routed picture and the
integration notes, all written from that run.

What was run
------------

The release build is signoff-4's: a clean checkout of ``44e265b`` in an
empty folder, where ``make signoff SIGNOFF_ARGS=--record`` built every stage
from synthesis to the hand-off views and ran the sign-off and the project's
own checks (21:03 to 22:09 UTC, ``runs/signoff-4.rst``). On the same build,
whose only change was the ``runs/signoff.csv`` that run had just written,
we then ran::

    signoff run signoff/felgueiras.toml --release --out build/signoff_release

from 22:21 to 23:03 UTC, with a folder of its own so that signoff-4's
reports stayed, followed by the project's own checks on the parasitics that
this run extracted. Between the checkout and the release commit only
records, pictures and documents changed, none of which a stage or a check
reads.

Verdict
-------

As printed::

    FAIL  slack        32 of 36 items passed, 1130 s
            fail output_setup/func/SS: -0.010225 ns (at least 0), dac_clk to dac0_frame; 18 of 61 endpoints miss
            fail output_hold/func/SS: -0.007643 ns (at least 0), dac_clk to dac1_lane[4]; 18 of 61 endpoints miss
            fail output_setup/func/TT: -0.003206 ns (at least 0), dac_clk to dac0_frame; 18 of 61 endpoints miss
            fail output_hold/func/TT: -0.002181 ns (at least 0), dac_clk to dac1_lane[4]; 18 of 61 endpoints miss
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL felgueiras (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under ``--release`` an open item fails, so this run cannot pass while any
row of ``signoff/pending`` stands. The four failing items are exactly the
four pending rows, with the figures that signoff-4 gave them. Every other
check passed, the converter lanes' FF items among them (+0.58 and +0.39 ps),
and ``record`` found the main figures within 2% of those that signoff-4
recorded. The lock check had no locked limits beside the checkout to
compare (N/A); ``signoff lock`` in the working copy compared them and
passed.

.. list-table::
   :header-rows: 1

   * - pending row
     - figure
   * - output_setup/func/SS
     - -10.2 ps
   * - output_hold/func/SS
     - -7.6 ps
   * - output_setup/func/TT
     - -3.2 ps
   * - output_hold/func/TT
     - -2.2 ps

Project checks
--------------

``make own-checks`` on the release build, with the parasitics of the release
run, passed every check: the lanes within ±50 ps at SS and FF (its lane
table is the same, byte for byte, as that of signoff-4 in
``runs/lanes-final.rst``), the clocks (skew, insertion, SRAM lead and hold
into the SRAMs), utilization 54.2% in a 1.300 to 1 die, SLVT 11.3%, no
unknown control output after any reset, and all eight scan chains
shifting.

Against the README
------------------

The README's figures are signoff-4's. This run gave the same slack of every
item and the same lane figures on the same layout, so none of them
changes.
