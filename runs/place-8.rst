place-8: three slots
====================

The RTL now builds three slots by default, because four placed 78,648 cells
(place-5) and the plan takes the slot count whose placed size is nearest
50,000. The floorplan scripts of place-7 stopped on the three-slot netlist::

    Error: floorplan.tcl, 66 macros: expected 8 symbol banks, found 6

Fix
---

The floorplan now counts the tiles from the banks in the netlist and places
three or four. With three, the south-east quadrant has no tile. The middle
band comes to 33 um, too low for the twiddle RAM, so the RAM goes into the
quadrant's north-west corner, 24 um east of the centre with its top edge on
the band. The script also cuts the rows in the column gap, which the tap
rule used to drop between two tiles, so that the south gap stays clear for
core_clk up to its root. The register file guide now takes the logic in
front of its registers as well as the registers.

.. list-table::
   :header-rows: 1

   * - figure
     - place-7 (four slots)
     - place-8 (three slots)
   * - synthesized cells
     - 74,482
     - 59,508
   * - placed cells, taps left out
     - 79,354
     - 63,417
   * - die
     - 300.5 x 231.1 um
     - 264.3 x 203.3 um
   * - middle band
     - 61.0 um
     - 33.1 um
   * - utilization
     - 55.1%
     - 55.1%
   * - route estimate, busiest 1%
     - 0.94 of the target
     - 0.96 of the target
   * - core_clk worst, total
     - +57.0 ps, 0
     - +104.8 ps, 0
   * - hclk worst
     - +1,019.1 ps
     - +848.7 ps
   * - dac_clk worst
     - +566.2 ps
     - +524.7 ps
   * - crossings and resets (``set_max_delay``)
     - +599.9 ps
     - +525.5 ps

The floorplan check passes all ten of its items on place-8 (three slots,
band 33.1 um, SLVT 11.1% of the cells, eight chains). On the same DEF with
the twiddle RAM moved 10 um south it failed the macros and keep-outs items
(8 passed, 2 failed). The same scripts on a copy built with ``NUM_SLOTS`` = 4
placed 79,633 cells on a 300.5 x 231.1 um die with the twiddle RAM in the
61 um band, passed all ten items, and left core_clk at +22.7 ps.

Fences tried
------------

We first held the back end to the empty quadrant with placement fences. The
placer keeps every other cell out of a fence, and only registers carry their
RTL names, so the first fence took the rotator and crossbar registers and
pushed their logic and the interpolators out. Every fence whose estimate we
read raised it, and the one without the logic also split the back end's
paths.

.. list-table::
   :header-rows: 1

   * - run
     - fence
     - busiest 1% of routing
     - core_clk worst
   * - place-8a
     - rotator and crossbar registers, whole quadrant
     - not read
     - +90.4 ps
   * - place-8b
     - interpolators, rotator, crossbar and frame sequencer, with their logic
     - 4.33
     - +105.8 ps
   * - place-8c
     - the same registers without their logic
     - 2.07
     - -71.3 ps
   * - place-8d
     - rotator, crossbar and frame sequencer with their logic, east of the RAM
     - 2.54
     - +61.7 ps
   * - place-8
     - none
     - 0.96
     - +104.8 ps

Without a fence the placer puts the later interpolator stages and the CORDIC
into the quadrant and the crossbar beside the FIFO in the east column, which
is the data flow we wanted, so place-8 keeps no back-end fence.

Worst paths by unit
-------------------

Every core_clk path below is logic. The wire share is 2 to 14 ps, so the
floorplan does not limit any of them. The clock tree has 80 ps of skew to
spend and routing adds wire, so the first five rows are the ones to watch.

.. list-table::
   :header-rows: 1

   * - unit
     - worst path
     - slack
     - cause
     - RTL change that would fix it
   * - ``u_crossbar``
     - ``sample_gain[0][4]`` to ``product_low[0][0][25]``
     - +104.8 ps
     - 18 x 8 gain product in one cycle, 24 cells, 10 of them full adders
     - a register between the partial-product rows and their final add,
       which the four-cycle frame has room for
   * - ``u_interp`` stage 3
     - ``u_stage3.hist_a[2][10]`` to ``u_stage3.sum[27]``
     - +110.6 ps
     - the coefficient products and the pair sums of one output in one cycle
     - a register between the products and the final sum
   * - ``u_interp`` stage 1
     - ``u_stage1.pair[2][0]`` to ``u_stage1.sum[23]``
     - +110.7 ps
     - the same form with six coefficient pairs
     - the same split as stage 3
   * - ``u_rotator`` CORDIC
     - ``iteration[7].x[8]`` to ``iteration[8].y[19]``
     - +121.0 ps
     - one 20-bit add or subtract, built as a ripple of 11 full adders
     - none needed yet; forming both the sum and the difference and letting
       the sign of z choose would take the direction off the carry path
   * - ``u_slot.u_playout``
     - ``u_window.coefficient[7]`` to ``u_window.partial_1[19]``
     - +122.8 ps
     - 16 x 4 window product and its row sums in one cycle
     - register the product rows before they are summed
   * - ``u_slot.u_fft``
     - ``u_butterfly.bottom_turn[1]`` to ``u_cmul.partial_high[22]``
     - +127.2 ps
     - 16 x 8 twiddle product behind the butterfly difference in one cycle
     - split the multiplier factor into 4-bit digits, as the window does
   * - ``u_interp`` stage 2
     - ``u_stage2.pair[0][4]`` to ``u_stage2.sum[30]``
     - +142.1 ps
     - as stage 3
     - as stage 3
   * - ``u_input``
     - ``sc_data[50]`` to ``pin_data_q[50]``
     - +188.2 ps
     - input delay and the pin buffer
     -
   * - ``u_frames``
     - ``frame_go`` to ``frame_count[31]``
     - +201.2 ps
     - 32-bit increment as an AND chain
     -
   * - ``u_regs.u_core``
     - ``command_kind_q[1]`` to ``answer[7]``
     - +236.7 ps
     - answer select across the die, 64 ps of wire
     -
   * - ``u_twiddle``
     - ``host_entry_q[0]`` to ``half_q[29]``
     - +365.3 ps
     -
     -

The first five are the same forms that led place-7, where the half-band
stages were worst at +57.0 ps. Here they keep 105 to 123 ps.

Not checked here
----------------

Hold is not timed before the clock tree. The lanes read against their
forwarded clocks through the unbuffered select net lie up to 212.4 ps
outside their window (setup, ``fwd_clk1``), against 153.3 ps in place-7.
That is for the clock tree stage, which builds the balanced dac_clk branch.
The fenced runs place-8b to place-8d were compared by the placer's estimate
alone, without global routing.

Early sign-off and equivalence
------------------------------

The early sign-off of place-8 fails only the two limits gaps of early-1
(``output_delay/func`` on ``scan_out*``, ``load/func`` on ``fwd_clk*`` and
``scan_out*``). Both now stand in ``signoff/pending``, and the run ends
SIGNOFF PARTIAL.

The equivalence check fails on the placed netlist, and on the synthesized
netlist before layout too, so the floorplan is not the cause. The placed
netlist ended INCONCLUSIVE after 560 s with 1,766 points that differ, the
first of them ``ahb_hrdata``. The synthesized one used up the 600 s budget
with six, all registers of the AHB side of the register file::

    points that differ, with registers paired by name or behaviour (6): _8310_[0]:data, _8311_[0]:data, _8324_[0]:data, ...
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ...; no-proof no relation between the registers was found

In the reference these are ``u_regs.u_host.ahb_hreadyout``,
``u_regs.u_host.ahb_hresp`` and ``u_regs.u_host.bus_state_q``. The last
proof was made before the RTL changes to the register file and the slot
count.
