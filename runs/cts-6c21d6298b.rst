cts-6c21d6298b: supplies, a shallower core_clk tree and the SRAM taps
=====================================================================

This is the first clock tree stage on the three-slot placement (place-8).
The stage as it stood stopped at its supply check::

    [WARNING ODB-0378] Global connections are not set up.
    Error: cts.tcl, 393 supplies: _065799_/VDD is not on VDD

Supplies
--------

The floorplan stores its two connection rules (``^VDD$`` and ``^VSS$`` on
every instance) in the database, and they were still there after
``read_db``. They were gone after the converter outputs were rebuilt. That
code collects the nets of the buffers that placement had put between each
output mux and its port, and destroys them with the buffers. It took every
pin of those buffers, supply pins included, so it destroyed VDD and VSS
themselves, and the rules with them. Declaring the rules again would make a
new VDD without a grid, which fits the grid check failure seen in the
four-slot run (PSM-0025).

The inner nets are now the output nets of the removed buffers alone.
``connect_supplies`` refuses to run without the stored rules, runs
``global_connect``, counts the supply pins left open and fails on any. It
runs after every stage that adds cells (tree, routing, both ECO sessions)
and in the final stage. It was seen to fail on a copy of the tree database::

    VSS rule dropped, one flop's VSS taken off:
      supplies: 1 supply pins unconnected, such as u_frames.frame_count\[0\]$_DFF_P_/VSS
    both rules dropped:
      supplies: the database holds no global connection rules

The converter code now finds the output stages by the instance name that
the cells of ``felg_ddr_out`` share, rather than by the AO222 master. An
output's own cells are those that share the name of the cell driving its
port, and cells that a stage makes once for several outputs are placed in
the row above the middle of them. Every cell takes the master that
``CONVERTER_MASTERS`` names for its leaf name (with the same pins), or the
one that all its copies share. On the current placement the stage gives
the same result as before. With the NAND2 output stage of the lanes study
(one stage per antenna, select phases made once, ``SELECT_BUFFER`` empty
and ``CONVERTER_MASTERS`` naming its five cells), a scratch build from
synthesis placed all 20 outputs and the four select phases.

Insertion delay
---------------

The figures below count as the own clock check does: insertion is the latest
late arrival at a flop and skew is that less the earliest early arrival, so
the 5% derates are in both. Early and late differ by about 13% of the
latency at SS (slews are derated too), so a mid-point skew of 35 ps already
reads about 75 ps. With the four-slot settings the three-slot tree came to
347 ps of insertion at SS. The slot gates sat two or three levels down, with
three more levels below them, and the path to the latest flop passed an x4f
buffer of 48 ps and an x8 of 36 ps.

Trees alone, estimated wires, place-8:

.. list-table::
   :header-rows: 1

   * - buffers
     - cluster (sinks, um)
     - SS insertion
     - SS skew
     - FF insertion
     - FF skew
   * - x4f to x24, as before
     - 64, 60
     - 347.1
     - 59.0
     - 236.1
     - 46.6
   * - the same, ``-max_skew 25``
     - 64, 60
     - 331.2
     - 57.1
     - 229.8
     - 45.0
   * - x12f, x16f, x24
     - 64, 60
     - 303.3
     - 55.5
     - 208.2
     - 46.2
   * - x16f, x24
     - 64, 60
     - 292.5
     - 58.0
     - 203.7
     - 47.1
   * - x12f, x16f, x24
     - 32, 40
     - 288.1
     - 53.8
     - 196.2
     - 41.3
   * - x12f, x16f, x24 in LVT
     - 64, 60
     - 319.3
     - 64.5
     - 208.7
     - 49.7

The stage keeps SLVT x12f, x16f and x24 in clusters of 32 within 40 um.

SRAM clocks
-----------

Hanging the SRAM buffers on the tree made the flops of slots 0 and 1 about
20 ps later (mid-point 256 to 266 ps before, up to 286 after), because each
tap net now also drives a wire of up to 90 um. The clock pins of the north
tiles are at the top of the banks, next to the north edge of the die, and
the slot gates are in the middle band. Skew rose to 73.6 ps. The tree is now
evened out again by skew alone (``repair_clock_tree -no_timing``, 20 ps)
with the SRAM pins taken off, which brought it to 65.9 ps and 300.6 ps.

The tap search tries the nets one to three levels above each SRAM's channel
flops, never past a clock gate, and seven buffers from SLVT x24 to LVT x4f,
and keeps the mean lead deepest inside 30 to 60 ps at both corners. A lead
made of cell delay shrinks to about 0.6 of itself at FF, so the SS lead has
to lie between 50 and 60 ps. In slots 0 and 1 the gate output itself gives
only 45 ps at SS (28 ps at FF), because the 90 um wire to the SRAM buffer
delays the SRAM as much as at SS, while the flops' buffer levels speed up.
Two other structures were tried:

.. list-table::
   :header-rows: 1

   * - structure
     - slot 0 and 1 leads at FF
     - core_clk at SS
   * - SRAM buffer beside the SRAM pin, taps up to three levels (kept)
     - 27.3 to 28.7 ps
     - 300.4 ps, skew 65.7 ps
   * - the same, up to four levels (slot 0 reaches its gate output)
     - slot 0 32.0 and 33.5 ps, slot 1 unchanged
     - 319.3 ps, skew 80.8 ps
   * - SRAM buffer beside the tap's driver
     - -14.4 to -12.1 ps (the long wire is then on the SRAM side)
     - 290.5 ps, skew 56.2 ps

Four levels would put the skew over its limit, so the stage keeps three.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - four-slot settings, supply fix only
     - cts-6c21d6298b
   * - core_clk insertion, SS and FF
     - 347.1, 236.1 ps (tree alone)
     - 300.4, 205.2 ps
   * - core_clk skew, SS and FF
     - 59.0, 46.6 ps (tree alone)
     - 65.7, 52.6 ps
   * - dac_clk insertion, SS and FF
     - 122.8, 80.1 ps (tree alone)
     - 120.8, 77.4 ps
   * - SRAM lead at SS (mean of each SRAM)
     - 30.9 to 36.6 ps
     - 44.9 to 53.3 ps
   * - SRAM lead at FF
     - 19.0 to 25.9 ps
     - 27.3 to 40.2 ps
   * - hold cells
     - 4,549
     - 3,871
   * - core_clk setup at SS, hold at FF
     - +28.3, -37.2 ps
     - +10.2, -31.8 ps (``sc_ready``)

The only hold miss left is the output hold of ``sc_ready`` at FF, which the
ECO stage takes (eco-160db7282d). The lanes are outside their window at both
corners, as before, and are left to the DDR output study.
