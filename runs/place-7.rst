place-7: timing at placement, and the worst paths by unit
==========================================================

This placement has every part of the floorplan in: the slot tiles, the
twiddle RAM in the band, pins by interface, the register file guide, the
core_clk root at the top of the south gap, the M1/M2, M5/M6 and M8/M9 grid,
scan flops on eight chains, and the placer's route estimate held to M2 to M7.
Timing is at SS with 5% derates, the uncertainties of the limits and the
planned 350 ps insertion delay on every register and macro clock pin.

.. list-table::
   :header-rows: 1

   * - group
     - worst
     - total negative
     - endpoints
   * - core_clk
     - +57.0 ps
     - 0
     - 46,379
   * - hclk
     - +1,019.1 ps
     - 0
     - 977
   * - dac_clk
     - +566.2 ps
     - 0
     - 270
   * - crossings and resets (``set_max_delay``)
     - +599.9 ps
     - 0
     - 514

The placer's route estimate reads ``top 1% at 0.930 of the target, top 5%
0.705 horizontal, 0.556 vertical``. Holding it to M2 to M7, in place of every
layer up to M9, cost core_clk 36 ps against place-6 (+93.1 ps), as the cells
spread further.

Worst paths by unit
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - worst path
     - slack
     - cause
   * - ``u_interp`` stage 3
     - ``u_stage3.hist_a[2][0]`` to ``u_stage3.sum[26]``
     - +57.0 ps
     - the coefficient products and the pair sums of one half-band output in
       one cycle: 820 ps of logic through 30 cells, 12 of them full adders
   * - ``u_interp`` stage 2
     - ``u_stage2.pair[0][4]`` to ``u_stage2.sum[30]``
     - +67.8 ps
     - the same form as stage 3, with three coefficient pairs
   * - ``u_slot.u_fft``
     - ``u_twiddle_cache.active[9]`` to ``u_cmul.partial_high[22]``
     - +91.4 ps
     - the twiddle selection and the first partial product in one cycle
   * - ``u_slot.u_playout``
     - ``u_window.coefficient[5]`` to ``u_window.partial_1[19]``
     - +96.4 ps
     - window coefficient times sample
   * - ``u_crossbar``
     - ``sample_gain[1][11]`` to ``product_high[1][0][25]``
     - +103.6 ps
     - 18 by 16 gain product, upper half
   * - ``u_rotator``
     - ``u_cordic.iteration[10].y[0]`` to ``iteration[11].y[19]``
     - +122.1 ps
     - one 20-bit add and shift of the CORDIC
   * - ``u_input``
     - ``beat_data_q[49]`` to ``load_data[497]``
     - +199.8 ps
     - packer word across the band to the slot channels
   * - bank inputs
     - ``u_slot.work[1]`` to ``u_bank_b.wdata_q[210]``
     - +267.9 ps
     -
   * - ``u_twiddle``
     - ``host_entry_q[0]`` to ``half_q[28]``
     - +368.3 ps
     -

The clock tree has 80 ps of skew to spend and the estimate of wires after
routing is not in these figures, so the two half-band stages are the first
paths to watch. A register between the products and the final sum of each
stage would split those 820 ps in two. The other units keep 90 ps or more.

Not checked here
----------------

Hold is not timed before the clock tree. The lanes are read against the
forwarded clocks through a select net that has no tree yet, and lie outside
their window by up to 153 ps (setup, ``fwd_clk1``); that belongs to the
clock tree stage. The early sign-off of this layout fails on the limits gap
of early-1 alone.
