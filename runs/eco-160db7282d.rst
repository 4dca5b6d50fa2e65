eco-160db7282d: sc_ready output hold and the shift mode
=======================================================

After routing (route-595646b897: no overflow, no router marker) one
functional end failed, the output hold of ``sc_ready`` at FF, and the
shift mode, which no earlier stage times, failed hold on 18 ends.

sc_ready
--------

The ready flop must hold ``sc_ready`` until 350 ps after core_clk at the
pin (plus 10 ps of uncertainty) at FF, and have it there 300 ps before the
next edge (less 30 ps) at SS. With 145 ps of insertion at FF against 250 ps
at SS, the path itself has to take at least 215 ps at FF and at most
420 ps at SS, so nothing on it may grow more than 1.95 times from FF to SS.
The hold repair had put eight RVT buffers there, which grow 2.5 times, and
stopped (RSZ-0064)::

    hold6914/Y (BUFx2_ASAP7_75t_R)   FF  23.3   SS 55.2
    sc_ready (out)                   FF hold  -56.0 ps   SS setup +45.8 ps

Measured on this path, six cells of each kind in front of the port buffer:

.. list-table::
   :header-rows: 1

   * - cell
     - hold gained at FF
     - setup lost at SS
     - ratio
   * - BUFx2, RVT
     - 11.2 ps
     - 27.6 ps
     - 2.47
   * - BUFx12f, LVT
     - 9.6 ps
     - 18.9 ps
     - 1.97
   * - BUFx2, SLVT
     - 8.3 ps
     - 16.0 ps
     - 1.93
   * - BUFx12f, SLVT
     - 9.0 ps
     - 15.6 ps
     - 1.74
   * - BUFx12f, SLVT, each 45 um from the last on M2 and M3
     - 21.6 ps
     - 35.1 ps
     - 1.62

A chain of SLVT x12f buffers side by side, with the repair's buffers taken
off, the flop made SLVT and an SLVT x6f port buffer, met hold with 20 cells
and missed setup by 7.0 ps. Wire delay changes little with the corner, so
the ECO now places the chain's cells by turns at the port buffer and 45 um
into the die and keeps the links on M2 and M3. Each link is counted at
12 ps of hold while the nets have no wire yet. A second round, after the
chain is routed and extracted, adds cells side by side until hold meets
5 ps::

    eco: sc_ready: 9 repair buffers off, 6 cells in the first round
    eco: sc_ready: 5 cells in the second round
    eco: sc_ready: hold 7.2 ps, setup 28.4 ps

Shift mode
----------

In shift all flops run on scan_clk, so the chain inputs and the paths
between clock domains meet hold checks. The flop data pins are timed there
too, although ``scan_en`` selects the scan input::

    scan_in[0] -> gen_slot[2].u_slot.u_playout.e[8]$_DFFE_PP_/SI                 -35.9 ps (SS)
    u_dac.u_fifo.core_ack_q$_DFF_P_/QN -> u_dac.u_fifo.u_sync_core_ack.stage1_q/D -29.9 ps (FF)
    core_rst_n -> u_clocks.u_reset_core.stage1_q$_DFF_P_/D                        -24.2 ps

A session of its own (``flow/eco_shift.tcl``) now runs first on the routed
database with the shift constraints. ``repair_timing -hold`` there put 432
buffers on 18 ends (648 with a 5 ps margin), resized about 70 cells, padded
the subcarrier inputs and the dac_clk port, which are data inputs in shift,
and cost up to 32 ps of functional setup. The session therefore pads each
end below 5 ps with RVT x2 buffers of its own, in front of the last pin on
its path that may change. The ends are chain inputs and clock domain
crossings, whose functional paths are bounded by ``set_max_delay`` with
hundreds of ps to spare. In the rebuild from the current RTL
(final-623164305a) converter outputs were among them too, and they are
padded ahead of their output mux. The padding is routed and timed again,
and a second round takes the ends that routing left under 5 ps.

.. list-table::
   :header-rows: 1

   * - run
     - shift padding
     - shift hold SS, FF
     - core_clk setup SS
   * - ``repair_timing`` in shift (trial)
     - 432 buffers on 18 ends
     - +35.8, +12.4 ps
     - -14.2 ps before the functional round, -3.6 after
   * - eco-c33682b90d, failing ends only
     - 41 buffers on 18 ends
     - +16.7, +0.1 ps
     - +18.1 ps
   * - eco-d3b6e1d7d3, ends below 5 ps
     - 71 buffers on 48 ends
     - +16.7, +2.7 ps
     - +18.1 ps
   * - eco-160db7282d, second round
     - 71 + 4 buffers on 48 + 4 ends
     - +16.7, +5.0 ps
     - +18.1 ps

With the NAND2 output stage of the lanes study, in a scratch build from
synthesis, the shift session padded 248 cells on 193 ends and left the 18
lane and frame ports at 2.6 to 3.2 ps. Their worst paths run from the
dac_clk pin, a data input in shift, through the output stage, whose cells
stay as placed, so nothing on them is padded.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - route-595646b897
     - eco-160db7282d
   * - core_clk setup, SS
     - +18.1 ps
     - +18.1 ps
   * - hold, FF (functional)
     - -56.0 ps, 1 end
     - +7.2 ps
   * - shift hold, SS and FF
     - -35.9 ps (6 ends), -29.9 ps (18 ends)
     - +16.7, +5.0 ps
   * - cells (no fill or taps)
     - 68,682
     - 68,848
   * - router markers
     - 0
     - 0

Not checked here: sign-off's own timing of this database (its extraction,
one corner a session), and the lanes, which stay outside their window as
after the tree.
