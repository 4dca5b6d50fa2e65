final-3: frozen outline, scan chains along the tree, lane trim at FF
=====================================================================

This build takes the block from synthesis to the hand-off views on the
outline that RTL freeze gives, with the interpolator fix of design review
row 17. The command was ``make views`` at eight threads, the default now.
The stages of the final database are cts-b22ac7af9b, route-592b8e24f8,
eco-f6a547fda8, trim-3bff7ebf1f and final-d47b8d9037. The sign-off run of
the same commit, built again from a clean checkout, is signoff-3.

Outline
-------

``DIE_AREA`` and ``CORE_AREA`` now give the outline of the plan's freeze
section, 266.49 x 204.93 um with a core of 4,895 sites by 751 rows. The
macros asked for 0.03 um inside the core edge first, and the north banks
then snapped past it onto their M4 track, so they now ask for 0.1 um. The tiles, keep-outs and pins follow the core as before.

.. list-table::
   :header-rows: 1

   * - figure
     - final-2 (264.33 x 203.31 um)
     - final-3 (266.49 x 204.93 um)
   * - utilization of the placement (``make check-utilization``)
     - 54.9%
     - 54.1%
   * - core_clk setup at SS after the ECO (worst end, sc_ready)
     - +11.3 ps
     - +12.6 ps
   * - core_clk skew, SS and FF
     - 64.6 and 41.8 ps
     - 66.5 and 45.1 ps
   * - core_clk insertion, SS and FF
     - 273.5 and 182.7 ps
     - 284.6 and 186.6 ps
   * - global routing overflow, detailed routing violations
     - 0 and 0
     - 0 and 0
   * - cells at the final stage
     - 68,002
     - 65,837

The larger core by 1.4% made no difference that the figures show beyond a
few picoseconds of tree, which is within what one build differs from the
next.

Hold cells
----------

The tree stage of final-2 added 3,620 hold cells. Each new cell was
followed forward to the first register, SRAM or port that stood before the
repair:

.. list-table::
   :header-rows: 1

   * - end
     - final-2, tree stage
     - final-3, tree stage
     - final-3, route stage
   * - scan input of the next flop in a chain
     - 3,140
     - 0
     - 0
   * - SRAM input (most behind one inverter)
     - about 470
     - 670
     - 67
   * - other register input
     - 17
     - 17
     - 632
   * - output port
     - 7
     - 5
     - 0

Without them, 3,350 ends fell under the 15 ps margin at FF, 2,888 of them
scan inputs. A chain stitched by location before the tree crossed between
leaves at 7,291 of its links, and a link from an early leaf to a late one
failed hold by up to 15 ps. Links within one leaf held 5 ps or more. The tree
stage now stitches each chain again leaf by leaf
(``flow/scan_restitch.tcl``), with its first and last flop kept, which
leaves 788 links across leaves. Scan inputs are repaired to
``SCAN_HOLD_SLACK_MARGIN`` (3 ps) in a pass of their own, after the
functional ends have had the 15 ps margin, since the shift ECO repairs the
links again on routed wires. That ECO then padded 102 ends with 106 cells,
against 744 cells on 684 ends in a build before the chains followed the
tree, and the final stage has 2,165 cells fewer than final-2.

Forwarded clocks
----------------

The route stage now checks the drawn length of both forwarded clocks'
port nets and stops where one is more than 0.5 um short. It stopped the
first rebuild: the lengths of ``FORWARDED_CLOCK_WIRE`` were given to the
nets in the timer's order, which put 71 um on ``fwd_clk[0]``, and the
router drew none. Routed again alone with its port buffer beside the pin,
``fwd_clk[0]`` took 63 um on M2 and M3 but not 67. With the buffer 8 um
back from the edge, 75 and 90 um were drawn.

Sign-off's extraction gave the forwarded clocks' nets of final-2 5.50 and
4.71 fF, where the flow's had 6.55 and 6.47 fF, so the window that the flow
had centred at FF came out 1 to 3 ps early at sign-off (setup -2.1 ps). The
new trim stage extracts the routed block as sign-off does, reads each
antenna's worst setup and hold at FF, and routes the two nets again at new
lengths until both are centred within 0.25 ps:

.. list-table::
   :header-rows: 1

   * - round
     - fwd_clk[0] (um)
     - setup, hold (ps)
     - fwd_clk[1] (um)
     - setup, hold (ps)
   * - 1
     - 70.05
     - -4.12, +4.23
     - 70.29
     - +3.42, -4.36
   * - 2
     - 80.09
     - -0.42, +0.14
     - 60.62
     - -3.09, +2.79
   * - 3
     - 80.88
     - -0.21, -0.09
     - 64.80
     - -1.00, +0.50
   * - 4
     - 81.10
     - -0.16, -0.15
     - 66.24
     - -0.52, -0.03

Centred, each antenna's window at FF is short by a fraction of a
picosecond: the sum of worst setup and hold is -0.31 ps for antenna 0 and
-0.55 ps for antenna 1. Three placements of the forwarded clocks' output
cells were built:

.. list-table::
   :header-rows: 1

   * - placement
     - room at FF, antennas 0 and 1
     - SS setup, hold
     - lanes within 50 ps at SS
   * - port buffer 8 um back, the clock's other cells and select phases
       west of it
     - -1.3, -0.8 ps
     - -11.2, -10.2 ps
     - yes, down to -49.6 ps
   * - port buffer 8 um back, the rest at the edge
     - +0.6, +0.8 ps
     - -6.1, -12.4 ps (sign-off)
     - no, down to -52.0 ps
   * - the clock's cells 8 um back, select phases at the edge (final-3)
     - -0.3, -0.6 ps
     - -10.6, -8.7 ps
     - yes

Room at FF is the worst setup plus the worst hold once centred, and the SS
figures are the flow's on sign-off's extraction unless marked. The lanes'
own select wires grow in the first placement, which costs room and leaves
FF short by 0.6 ps. In the
second, the port buffer's 10 um input wire hangs on the output NAND2, whose
delay grows at SS, so that the clock comes late there and the lanes'
earliest edges fall more than 50 ps ahead of it, outside the
specification. The third keeps the lanes' selects as they were and puts the
extra wire on the select branch, driven by the select phase, and it is the
one built. The same placement 4 um back, in a build at six threads that
was not kept, came to +0.03 and -0.10 ps of room at FF and to setup -0.2
and hold -0.0 ps there, -9.5 and -8.8 ps at SS. With the buffer beside the
pin the router cannot draw the length that antenna 0 needs.

Shift mode
----------

In one build the lanes missed hold by up to 14.4 ps in shift at FF. The
repairs buffer the scan_clk net as data, and there the dac_clk mux's scan
input came 7 ps earlier and the core_clk mux's 12 ps later than in the
build before, which moved the register that the port budgets name 18 ps
later against the launch flops of the lanes. The shift ECO now puts delay cells in front of the
dac_clk mux's scan input where a lane misses the margin. This build needed
none: shift hold at FF is +3.8 ps.

Not checked here
----------------

Sign-off and the project's own checks of this layout are in signoff-3.
