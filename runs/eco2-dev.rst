eco2-dev: the ECO 2 stage and bench on ECO 1's databases
=========================================================

These runs built ECO 2 (plan, ECO 2) on the ECO 1 databases of both
designs, rebuilt from commit ``bc64905``. The rebuilt final and ECO 1 DEFs
were those of signoff-6 and felgueiras4 signoff-5 byte for byte
(felgueiras 6641335f and 0b72cd65, felgueiras4 09bd748b and 615fac03).
One run of the stage takes about a minute at eight threads.

The fault
---------

In the ECO 1 RTL the core reset opens every FIFO entry's clock gate
(``|| core_rst`` in the entry enable), so during the reset each entry loads
the crossbar's last word at every core_clk edge. The serializer reads on
behind a write pointer that has not moved until the reset's request reaches
it two to three dac_clk cycles later, so it can take a rewritten entry. The
bench's existing ``core_reset`` run did not compare the last four samples
before the serializer stops, so it missed the sample. The first part of the
new ``core_reset`` run, twelve core resets during playout with the reset
edge stepped through a sample, gave in Verilator at +period_ns=1.0:

.. list-table::
   :header-rows: 1

   * - RTL
     - felgueiras
     - felgueiras4
   * - ECO 1 (revision 1)
     - BENCH FAIL, 13 faults: all 12 resets out of order, and ``ID``
       0x4647_0103 against revision 2
     - BENCH FAIL, 13 faults, the same
   * - ECO 2
     - BENCH PASS; two or three whole samples after each edge, lanes low
       8.9 to 12.9 ns after core_rst_n fell
     - BENCH PASS, the same

A failing line reads::

    core reset 4: out-of-order sample 2 after the edge is frame 6214 cut after 2 bytes, frame 6210 was due (reset era 4)

The sample that came out of order was four or five frames ahead of the one
due, whole or cut after two or three bytes. With the ECO 2 RTL no reset
left a sample cut short, so the bench's acceptance of a cut sample was not
exercised. As a run of its own (``core_reset_stream``) the part made the
bench thirteen runs, and sign-off's design check failed ("13 runs (at most
12)"), so it now opens the ``core_reset`` run, which then disables slot 0
and goes on as before. ``make eco2-bench`` then passed design (14 of 14)
and bench (18 of 18) for felgueiras, the runs taking 47 s in all.

Runs of the stage
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - design
     - what it showed
     - change that followed
   * - f1
     - felgueiras
     - 16 AO21 enables with the reset on B, all fed by one reset net; 17
       cells added, one removed, 21 nets drawn again, no routing violation
     - none
   * - g1
     - felgueiras4
     - the stage stopped: no enable had the reset on any pin, because the
       reset reaches those gates through an inverter pair
       (``rebuffer5243``, ``rebuffer3634``), which the trace through
       buffers alone did not follow
     - the trace follows inverters and keeps each net's polarity, and only
       nets of the reset's own polarity count
   * - g2, f2
     - both
     - as f1 in both designs; f2 wrote the same result as f1
     - none: the stage as committed

The stage's own timing of the touched ends (ps, its own extraction):

.. list-table::
   :header-rows: 1

   * - end
     - felgueiras setup, hold
     - felgueiras4 setup, hold
   * - ``ahb_hrdata[8]``
     - 1,236.1, 120.5
     - 1,264.3, 121.0
   * - ``ahb_hrdata[9]``
     - 1,239.1, 119.0
     - 1,278.0, 130.7
   * - the 16 entry enables, worst
     - 448.8, 100.0
     - 429.8, 100.9

Worst setup and hold over the design did not move (felgueiras +14.1 and
+6.3 ps, felgueiras4 +0.1 and +5.3 ps).

Partial sign-off
----------------

``signoff run signoff/DESIGN_eco2.toml --only
equiv,rtl,structure,crossings,frozen,goals,slack,electrical -j 4`` on f1
and g2:

.. list-table::
   :header-rows: 1

   * - check
     - felgueiras
     - felgueiras4
   * - structure, crossings, equiv
     - passed (7, 14, 6 items)
     - passed (7, 14, 6 items)
   * - rtl
     - passed, 714 s
     - passed, 1,028 s
   * - frozen
     - passed; 17 added, 1 removed, 0 moved, 22 nets rerouted
     - passed; 17 added, 1 removed, 0 moved, 22 nets rerouted
   * - electrical
     - 13 of 13
     - 13 of 13
   * - slack
     - 32 of 36; the four lane items, -10.2 and -7.6 ps at SS, -3.2 and
       -2.2 ps at TT, as in ECO 1
     - 32 of 36; -9.3 and -7.6 ps at SS, -3.0 and -1.9 ps at TT, as in
       ECO 1

``goals`` could not judge the bench and die-area figures in a partial run.
``make eco2-compare`` on f1 held the 218 nets of the output stage to ECO
1's wiring and found the 152 lane figures of the two layouts, each on its
own extraction, the same within 0.00 ps. Without ``--removed`` the wire
comparison failed on the net that the ECO removes ("net eco1_read_8_y is
gone").
