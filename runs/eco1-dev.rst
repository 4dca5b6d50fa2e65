eco1-dev: the ECO 1 stage on the release 1.2 databases
=======================================================

These runs built the ECO 1 stage (plan, ECO 1) on the final databases of
release 1.2, taken from the clean-checkout builds of signoff-5
(felgueiras) and felgueiras4 signoff-3, whose final DEFs are those of the
release byte for byte. Each run of the stage read the released database,
added the cells, legalized them with every released cell locked, routed
the touched nets and wrote the database, DEF, netlist and parasitics. One
run takes about 90 s at four threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - design
     - what it showed
     - change that followed
   * - f1
     - felgueiras
     - the stage ran through: 25 cells, no released cell moved, 65 nets
       drawn again, no routing violation. Sign-off's frozen check could not
       read the start database (schema 0.139 against its 0.129), and its
       netlist reader refused the new nets, which had the names of the
       cells that drive them
     - the frozen start is the released DEF, and each new net takes
       ``_y`` after its driver's name
   * - f2
     - felgueiras
     - frozen passed on ports, pins, pin order, outline and placement but
       failed on its except list, which named cells that no kept item
       reported; the lane report matched the released one within 0.01 ps
     - ``clock_tree`` joined the kept items, with the four flops as the
       only listed changes
   * - g1
     - felgueiras4
     - the new dac_clk flops took the leaf net of ``u_dac.underflow_q``,
       which in felgueiras4 also clocks launch flops of the output stage,
       so the comparison of the held wires failed on that leaf
     - the flops take the nearest sibling leaf that clocks no launch flop
       (felgueiras4: ``clknet_leaf_0__024829_``)
   * - f3, g3
     - both
     - after the review, the commit decode takes ``ahb_hwdata[16]`` after
       its input buffer instead of loading the port net (design review,
       row 31)
     - none: these are the stage as committed

Figures of f3 and g3
--------------------

Slack at the new ends, from the stage's own extraction with both corners
loaded (ps; hold is not timed into the synchronizer's first stage, whose
crossing drops hold):

.. list-table::
   :header-rows: 1

   * - end
     - felgueiras setup
     - felgueiras hold
     - felgueiras4 setup
     - felgueiras4 hold
   * - hclk toggle
     - 1,792.9
     - 60.6
     - 1,813.8
     - 49.4
   * - synchronizer stage 1 (1 ns bound)
     - 778.3
     - -
     - 687.3
     - -
   * - synchronizer stage 2
     - 1,818.5
     - 35.5
     - 1,813.3
     - 32.6
   * - last-value flop
     - 1,800.1
     - 41.9
     - 1,803.6
     - 35.7
   * - ``u_dac.underflow_q``
     - 1,197.5
     - 52.1
     - 1,477.8
     - 53.9
   * - ``ahb_hrdata[8]``
     - 1,202.3
     - 136.0
     - 1,233.6
     - 134.8

The comparison with the released DEF (``scripts/eco_compare.py wires``)
found the 218 nets of felgueiras's output stage (215 in felgueiras4)
unchanged. Besides the ECO's 25 new nets the router drew 47 signal nets
again in felgueiras (45 in felgueiras4) and four clock nets: the two
leaves that gained sinks and two core_clk and hclk leaves beside them,
which kept their sinks.

Sign-off on f3
--------------

``signoff run signoff/felgueiras_eco1.toml --only lock,design,logic,timing,layout,decks,project``
on the f3 layout, before the bench patch existed::

    PASS  lock, size, structure, design, equiv, placement, frozen, crossings, grid,
          lvs, electrical, parasitics, corners, macros, rtl, exceptions,
          constrained, clocks, sdc, routing
    OPEN  slack  32 of 36 items passed: output_setup/func/SS -10.2 ps,
          output_hold/func/SS -7.6 ps, output_setup/func/TT -3.2 ps,
          output_hold/func/TT -2.2 ps, the released figures
    ERROR power, ir: the workload fails on the final netlist: "ID reads
          0x46470103, the bench expects 3 slots"

``equiv`` proved the hand-built gates equal to the patched RTL's synthesis,
and ``frozen`` counted cells_added 25, cells_removed 0, cells_moved 0 and
nets_rerouted 77. The power and IR items need the bench patch, which came
next. ``make eco1 eco1-views eco1-own-checks eco1-compare`` in the
signoff-5 checkout then ran every own check on the ECO layout (the lane
and clock checks on the stage's own extraction) and passed; the hclk chain
grew from 392 to 393 flops and the dac_clk chain from 140 to 143, and both
now invert their data.

The comparison script was seen to fail on bad inputs: with one point of
``dac0_lane[3]``'s wire moved by 54 nm it reported "held net dac0_lane[3]
was drawn again" and exited 1, and with one SS lane figure changed by
0.2 ps the lane comparison reported it and exited 1.
