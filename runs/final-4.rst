final-4: the forwarded clocks' select on pin B
==============================================

This build changes one connection in each forwarded clock's output stage
and lets the lane trim take up to six rounds. The command was
``make final`` at eight threads in the working build, on top of the
synthesis, floorplan and placement of final-3, which the change does not
reach. Its stages are cts-fc4144294e, route-d88b2d6636, eco-3d935b58c5,
trim-db49d25d00 and final-e1cdea1498, of commit ``44e265b``. The whole
sign-off run of that commit, built again from a clean checkout, is
signoff-4.

Where the window went
---------------------

The sign-off timing of signoff-3's layout (the release build of
``0758018``, with the parasitics that sign-off extracted) was read again
with the functional constraints, each corner in a session of its own, and
the worst converter slack split by the dac_clk edge that launches it
(ps, setup / hold):

.. list-table::
   :header-rows: 1

   * - antenna
     - FF, rising edge
     - FF, falling edge
     - SS, rising edge
     - SS, falling edge
   * - 0
     - -0.16 / +4.36
     - +1.90 / -0.15
     - -10.57 / -4.27
     - -7.63 / -7.78
   * - 1
     - -0.52 / +4.63
     - +1.79 / -0.03
     - -9.57 / -5.88
     - -6.45 / -8.71

Setup bound at the rising edge and hold at the falling one. At FF the
rising edge had 4.2 ps of room and the falling edge 1.8 ps, yet the block
had none: the two edges' windows sat 3.3 ps apart (3.2 ps at SS), and the
trim, which moves both edges together, could only centre the pair.

Every output mux is two levels of NAND2. An output that falls goes through
the single pull-up of its first NAND2 at the select's slow slew, and falls
later than one that rises, through either select phase. At each dac_clk
edge a lane's two edges therefore straddle a point later than the
forwarded clock's rising edge and earlier than its falling one, since the
clock takes one path through the select buffer and rises at the rising
edge. The offset is spent once at each edge.

Fix
---

The forwarded clock's falling edge has to come earlier against its rising
one. A chain of the forwarded clock's three cells alone (first NAND2, mux
NAND2, port buffer into 16 fF, select slew 14 ps at FF and 24 ps at SS) was
timed with variants of its first two cells:

.. list-table::
   :header-rows: 1

   * - first NAND2, select pin
     - mux NAND2
     - rise less fall at FF (ps)
     - at SS (ps)
   * - NAND2x1, A (final-3)
     - NAND2x1
     - -1.62
     - -1.98
   * - NAND2x1, B
     - NAND2x1
     - +0.25
     - +0.69
   * - NAND2x1p5, B
     - NAND2x1
     - +0.79
     - +1.83
   * - NAND2x1, B
     - NAND2xp33
     - +0.75
     - +3.36

Pin B's rising arc is about 1.2 ps (FF) and 2 ps (SS) faster than pin A's
at these slews and its falling arc the same. Taking the select on pin B
changes no cell and no logic, since the gate is symmetric in its inputs,
and it moves the clock's falling edge 1.9 ps (FF) and 2.7 ps (SS) earlier
against its rising one, short of the 3.3 ps but inside the room that the
rising edge had to spare. The larger cells go further at SS than at FF,
where the window is set. Other port buffers (BUFx2 to BUFx8, three Vt)
moved the two edges together, within 0.25 ps of each other, and an AND2 with
its inputs tied has no such asymmetry in its timing arcs, so neither was
built.

``FORWARDED_SELECT_PIN = B`` in ``flow/backend_settings.mk`` makes the tree
stage swap the two inputs of each forwarded clock's first NAND2 where the
output stages are placed (``flow/lanes_place.tcl``), and it stops if the
select is not on that pin afterwards. The lane check
(``scripts/lane_arrivals.tcl``) now cuts each data gate's arc from the input
that no select phase drives, in place of pin B, and gave the same report as
before on signoff-3's layout.

Trim
----

The trim stopped the first build of this change after four rounds: the
router drew antenna 1's wire 69.33 um where 68.73 um was asked, and left its
window 0.28 ps off centre against a tolerance of 0.25 ps, with setup and
hold both met. ``TRIM_ROUNDS`` is now 6, and the build centred in round 5:

.. list-table::
   :header-rows: 1

   * - round
     - fwd_clk[0] (um)
     - setup, hold (ps)
     - fwd_clk[1] (um)
     - setup, hold (ps)
   * - 1
     - 70.05
     - -4.22, +5.84
     - 70.14
     - +3.36, -2.55
   * - 2
     - 80.09
     - -0.52, +1.75
     - 62.78
     - -1.86, +3.17
   * - 3
     - 83.04
     - +0.28, +0.87
     - 66.24
     - -0.58, +1.77
   * - 4
     - 84.12
     - +0.56, +0.55
     - 69.33
     - +0.80, +0.24
   * - 5
     - 84.12
     - +0.56, +0.55
     - 68.76
     - +0.66, +0.40

Result
------

The same split on this build, with the parasitics that the trim extracted
as sign-off does:

.. list-table::
   :header-rows: 1

   * - antenna
     - FF, rising edge
     - FF, falling edge
     - SS, rising edge
     - SS, falling edge
   * - 0
     - +0.56 / +2.78
     - +1.17 / +0.55
     - -10.24 / -6.07
     - -9.02 / -6.11
   * - 1
     - +0.66 / +2.64
     - +1.47 / +0.40
     - -8.59 / -7.70
     - -7.50 / -7.33

The room at FF (worst setup plus worst hold) went from -0.31 and -0.55 ps to
+1.12 and +1.06 ps, and at SS from -18.4 and -18.3 ps to -16.4 and -16.3 ps.
The edges are still 1.4 ps apart at FF; the falling edge's 1.7 ps of room
would bound the block even with none. Sign-off's slack group on this build
(``signoff run --only slack,electrical``, no sign-off) read:

.. list-table::
   :header-rows: 1

   * - item
     - final-3 (signoff-3)
     - final-4
   * - output_setup/func/FF
     - -0.5 ps
     - +0.58 ps
   * - output_hold/func/FF
     - -0.15 ps
     - +0.39 ps
   * - output_setup/func/TT
     - -3.7 ps
     - -3.2 ps
   * - output_hold/func/TT
     - -3.0 ps
     - -2.2 ps
   * - output_setup/func/SS
     - -10.5 ps
     - -10.2 ps
   * - output_hold/func/SS
     - -8.6 ps
     - -7.6 ps
   * - setup/func/SS, hold/func/FF
     - +29.6, +7.0 ps
     - +29.2, +7.0 ps
   * - hold/shift/FF
     - +2.3 ps
     - +2.8 ps

The electrical group passed, and the project's own checks passed on this
build with the flow's extraction: every lane within the specification's
±50 ps, duty cycle 48.9 to 50.9% at SS. The stages before routing gave the
same cells and figures as final-3; the final stage has 65,802 cells (35
fewer), core_clk setup after the ECO +14.1 ps (was +12.6) and FF hold
+6.3 ps (was +7.0), as the flow reads them.

Not checked here
----------------

Sign-off as a whole, the views and the lane report of record are
signoff-4's.
