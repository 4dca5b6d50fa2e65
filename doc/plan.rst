Felgueiras-MCM plan
===================

Felgueiras-MCM turns up to three OFDM carriers into two composite antenna
streams (four when it is built with ``NUM_SLOTS`` = 4). Each slot takes frequency-domain subcarriers, runs a 2,048- or
1,024-point IFFT in a pair of ping-pong SRAM banks, adds the cyclic prefix
with windowed overlap-and-add (WOLA), and interpolates by eight to
245.76 Msps. A shared rotator moves each carrier to its place in the 200 MHz
band, a summation crossbar builds the two antenna sums, and a DDR converter
interface sends them out with a forwarded clock per antenna. The block is one
flat level, ``felgueiras``, in ASAP7 at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C).

The ports, registers and reset behaviour are in :doc:`interface`. This page
gives the units, the arithmetic, the clocks and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - job
   * - ``u_input``
     - ``felg_input``
     - core_clk
     - capture flops at the west pins, slot demux, load control and a packer
       per slot that makes one 256-bit bank word of four beats
   * - ``u_slot[s]``
     - ``felg_slot``
     - gated core_clk
     - two banks (``felg_bank``, one fakeram7_256x256 each), radix-2 DIF
       IFFT with one real multiplier, playout with prefix and WOLA
   * - ``u_interp[s]``
     - ``felg_interp``
     - gated core_clk
     - three half-band interpolators by two, 30.72 to 245.76 Msps
   * - ``u_twiddle``
     - ``felg_twiddle``
     - core_clk
     - twiddle RAM (fakeram_256x64 behind ``felg_twiddle_ram``), fixed read
       schedule, AHB access in free cycles
   * - ``u_rotator``
     - ``felg_rotator``
     - core_clk
     - a 32-bit oscillator per slot and one pipelined CORDIC, one slot a cycle
   * - ``u_crossbar``
     - ``felg_crossbar``
     - core_clk
     - gain, routing, sum and saturation for each antenna
   * - ``u_frames``
     - ``felg_frame_seq``
     - core_clk
     - frame sequencer, frame counter and sample ticks
   * - ``u_dac``
     - ``felg_dac``
     - core_clk, dac_clk
     - one asynchronous FIFO for both antennas, serializer, DDR launch pairs
   * - ``u_regs``
     - ``felg_regs``
     - hclk, core_clk
     - AHB-Lite target, registers, request and acknowledge to the core
   * - ``u_clocks``
     - ``felg_clocks``
     - all
     - scan clock muxes and reset synchronizers

Wrappers hold every part that synthesis must not restructure:
``felg_clock_mux`` (scan mux at a clock root), ``felg_clock_gate`` (ASAP7
ICG, test enable on ``scan_en``), ``felg_sync`` (two-flop synchronizer),
``felg_reset_sync`` (two flops on a reset input), ``felg_ddr_out`` (the
output multiplexer selected by dac_clk), ``felg_bank`` and
``felg_twiddle_ram`` (the SRAMs). ``NUM_SLOTS`` (3 or 4, default 3) sets the
number of slots; shared constants are in ``felg_pkg``.

Rates
-----

Every slot runs at 30.72 Msps. A 2,048-point symbol with normal prefix takes
2,192 samples (2,208 for the first of each half millisecond), which is 71,354
core cycles at least. A 1,024-point symbol takes 1,096 samples (1,112), or
35,677 cycles.

The IFFT needs (N/2) log2 N butterflies of four cycles each, because the one
real multiplier makes the four products of each complex multiply. That is
45,056 cycles for 2,048 points (63% of the shortest period) and 20,480 for
1,024 points (57%). The engine takes 45,425 cycles from start to done for
2,048 points and 20,817 for 1,024 points.

A period's symbol is chosen when the last sample of the period before is
taken, one sample (33 cycles) before the period starts, and its transform must
be done by then. The last beat of a symbol starts the engine about six cycles
after it is taken at the pins. So the last beat of the next symbol must come
within the first 71,354 - 45,425 - 6 - 33 = 25,890 cycles of a 2,048-point
period, and within 35,677 - 20,817 - 6 - 33 = 14,821 cycles of a 1,024-point
period. We give the source the first 25,800 and 14,700 cycles, which leaves
about 100 cycles for the frame sequencer, whose frames can start a few cycles
late.

The engine reads the bank again for each pair of lanes rather than holding
both operand words, so a word pair costs 16 reads and 2 writes in its 32
cycles. That saves about 1,000 cells a slot of operand buffering, at about
eight times the read activity of the transforming bank. Its twiddle reads
never exceed eight in any 64 cycles.

The back end works in frames of four core cycles. In each frame every slot
hands one 245.76 Msps sample to the rotator, one slot per cycle, and the
crossbar writes one sample per antenna into the FIFO. Frames offer
250 Msps against the converter's 245.76 Msps, so the sequencer starts a frame
only when the FIFO has room for it and for every frame still in flight. All
units upstream run on demand from the frames, so dac_clk is the sample-rate
reference of the whole block.

Arithmetic
----------

All values are two's complement unless called unsigned. ``sat16(x)`` clamps
to -32,768 to 32,767. ``rs(x, 1)`` is ``(x + 1) >> 1`` and ``rs(x, 0)`` is
``x``, with ``>>`` an arithmetic shift (floor). Complex values are handled as
I (real) and Q (imaginary) separately with the same rule.

Twiddles
~~~~~~~~

Entry k (0 to 511) of the twiddle table holds
``cos = round(32767 cos(2 pi k / 2048))`` and
``sin = round(32767 sin(2 pi k / 2048))``, with Python's round. A stage
needs W^k for k from 0 to 1,023. For k = 512 + r the entry r is used as
``(-sin) + j cos``. The products are formed exactly, so this costs no
precision.

Transform
~~~~~~~~~

The bank holds X[k], k = 0 to N-1, with bin k in word k >> 3, lane k & 7
(bits 32 lane + 31 to 32 lane, I in the low half). The transform is an
in-place radix-2 decimation-in-frequency IFFT over stages i = 0 to
log2 N - 1. Stage i has span h = N / 2^(i+1). For each pair of positions a
and a + h, with a mod 2h < h and j = a mod 2h, and twiddle index
k = j 2^i (2,048 / N):

::

    sh = SCALE bit i
    a' = sat16(rs(A + B, sh))
    d  = sat16(rs(A - B, sh))
    B' = (Dr Wr - Di Wi + 2^14) >> 15   saturated to 16 bits   (I)
         (Dr Wi + Di Wr + 2^14) >> 15   saturated to 16 bits   (Q)

where W = Wr + j Wi = W^k. After the last stage, position p holds time
sample x[bitrev(p)], with bitrev over log2 N bits. The order of butterflies
within a stage does not change the result. The default ``SCALE`` halves every
stage, so x = IDFT(X) / N (1 / 2,048 or 1 / 1,024) before rounding.

Prefix and window
~~~~~~~~~~~~~~~~~

For period n with prefix L and window W, the extended symbol is
``e[t] = x[(t - L) mod N]`` for t = 0 to L + N + W - 1. The rise
coefficients are ``rise[t] = round(32768 * 0.5 * (1 - cos(pi (t + 0.5) / W)))``
and ``fall[t] = 32768 - rise[t]``:

.. list-table::
   :header-rows: 1

   * - W
     - rise[0 ... W-1]
   * - 4
     - 1247, 10114, 22654, 31521
   * - 8
     - 315, 2761, 7282, 13188, 19580, 25486, 30007, 32453
   * - 16
     - 79, 705, 1935, 3719, 5990, 8661, 11628, 14778, 17990, 21140, 24107,
       26778, 29049, 30833, 32063, 32689

The period plays ``y[t]`` for t = 0 to L + N - 1:

::

    y[t] = sat16(((e[t] rise[t] + 2^14) >> 15) + ((tail[t] fall[t] + 2^14) >> 15))   t < W
    y[t] = e[t]                                                                   t >= W

where ``tail[t] = e'[L' + N + t] = x'[t]`` comes from the period before
(e', L', x' its extended symbol, prefix and samples), and is zero before
period 0 and after an all-zero period. An underrun period uses e = 0. With
W = 0 there is no window. After the last period of a disabled slot the slot
plays ``(tail[t] fall[t] + 2^14) >> 15`` for t < W and then 32 zeros.

Interpolators
~~~~~~~~~~~~~

Each of the three stages doubles the rate. A stage with K coefficient pairs
and input u (u[m] = 0 for m < 0) gives, for each input index n:

::

    v[2n]     = sat16((sum over i < K of a[i] (u[n-K+1+i] + u[n-K-i]) + 2^14) >> 15)
    v[2n + 1] = u[n - K + 1]

.. list-table::
   :header-rows: 1

   * - stage
     - rate out (Msps)
     - K
     - a[0 ... K-1]
   * - 1
     - 61.44
     - 6
     - 20356, -5559, 2205, -809, 230, -39
   * - 2
     - 122.88
     - 3
     - 19381, -3486, 489
   * - 3
     - 245.76
     - 2
     - 18503, -2119

Each set sums to 16,384, so the DC gain is one. The coefficients are least
squares half-band designs with a 9 MHz pass band, about 77 dB of image
rejection. The slot's stream p[m] (periods from period 0 on) is the input of
stage 1, and the output of stage 3 is the slot's 245.76 Msps stream v3[k],
where k counts frames from ``START_FRAME``. So v3[k] depends on p up to
p[k >> 3].

Rotator
~~~~~~~

The oscillator of slot s has phase ``phi[k] = (phi[k-1] + F) mod 2^32`` with
``phi[0] = 0`` and F the ``NCO_FREQ`` in force in frame k-1. The CORDIC
rotates v3[k] by phi[k] (counter-clockwise, so a positive F moves the carrier
up in frequency):

::

    p  = phi >> 14                        18 bits, a turn is 2^18
    q  = (p[17:16] + p[15]) mod 4         quadrant
    z  = p[15:0] as signed 16 bits        -45 to +45 degrees
    (x, y) = (I, Q), (-Q, I), (-I, -Q), (Q, -I) for q = 0, 1, 2, 3, exact, then times 4
    for i = 0 to 15:
        if z >= 0:  x, y, z = x - (y >> i), y + (x >> i), z - atan[i]
        else:       x, y, z = x + (y >> i), y - (x >> i), z + atan[i]
    r = ((x + 2) >> 2, (y + 2) >> 2)      18 bits signed

with ``atan[i] = round(atan(2^-i) 2^18 / (2 pi))`` = 32768, 19344, 10221,
5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1. x and y never leave
20 bits. The output carries the CORDIC gain of 1.6468, which the crossbar
gain takes out. A slot that is not busy gives r = 0 and holds phi at 0.

Crossbar
~~~~~~~~

For antenna a, over the slots with ``ROUTE`` bit a set:

::

    acc  = sum of r_s G_s,a          r 18 bits signed, G 16 bits unsigned
    out  = sat16((acc + 2^13) >> 14)

The FIFO entry of a frame is ``{Q1, I1, Q0, I0}`` (antenna 1 high).

Unit boundaries
---------------

Signals between units are named from the driver's side. ``frame_go`` is the
sequencer's one-cycle pulse that starts a frame, ``sample_tick`` is
``frame_go`` in every eighth frame, and ``frame_count`` counts frames.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``u_input``
     - ``u_slot[s]``
     - ``load_we``, ``load_addr[7:0]``, ``load_data[255:0]``, ``load_done``
       (last word of the symbol written)
   * - ``u_slot[s]``
     - ``u_input``
     - ``load_open`` (pulse: a bank opened, wait for ``sc_sos``),
       ``load_abort`` (pulse: drop the partial symbol, no bank open),
       ``cfg_n2048``
   * - ``u_slot[s]``
     - ``u_twiddle``
     - ``tw_req``, ``tw_addr[7:0]`` (RAM word), only in cycles with
       ``tw_phase`` = s
   * - ``u_twiddle``
     - ``u_slot[*]``
     - ``tw_phase[1:0]`` (core cycle mod 4), ``tw_rdata[63:0]``, valid
       ``TW_LATENCY`` cycles after the request
   * - ``u_slot[s]``
     - ``u_interp[s]``
     - ``play_sample[31:0]`` for the coming ``sample_tick``, ``play_live``
       (periods running or draining)
   * - ``u_interp[s]``
     - ``u_rotator``
     - ``interp_sample[31:0]`` for the current frame, ``interp_live``
   * - ``u_rotator``
     - ``u_crossbar``
     - ``rot_valid``, ``rot_slot[1:0]``, ``rot_i[17:0]``, ``rot_q[17:0]``,
       ``rot_last`` (last slot of a frame)
   * - ``u_crossbar``
     - ``u_dac``
     - ``fifo_write``, ``fifo_data[63:0]``
   * - ``u_dac``
     - ``u_frames``
     - ``fifo_space[4:0]`` (free entries seen on the write side),
       ``fifo_ready`` (write side out of reset)
   * - ``u_regs``
     - units
     - the core copy of each slot's configuration, ``clear_drop``,
       ``clear_underrun``, ``clear_bad_slot``
   * - ``u_regs``
     - ``u_dac``
     - ``underflow_clear_toggle`` (hclk level, one change per clear, from
       ECO 1)
   * - units
     - ``u_regs``
     - per-slot status (count, busy, playing, bank states, drops,
       start frame), sticky events, ``frame_count``; twiddle access request
       and answer

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - core_clk
     - port ``core_clk``, middle of the south edge
     - 1.000 ns
     - main clock
   * - hclk
     - port ``hclk``, north edge
     - 4.000 ns
     - asynchronous to the rest
   * - dac_clk
     - port ``dac_clk``, east edge beside the converter pins
     - 2.0345 ns
     - asynchronous to the rest
   * - fwd_clk0, fwd_clk1
     - generated at ``fwd_clk[0]``, ``fwd_clk[1]`` from dac_clk
     - 2.0345 ns
     - forwarded, edge aligned
   * - scan_clk
     - port ``scan_clk``
     - 10.000 ns
     - scan shift only

Each functional clock passes a scan mux (``felg_clock_mux``) at its root that
selects scan_clk when ``scan_mode`` is high. The 20 DDR output muxes take
their select straight from the dac_clk port, ahead of the scan mux, so the
lane budget carries no scan mux delay. Only the launch flops are behind it.

Clock gates stop a slot's engine and interpolators while the slot is idle.
Every flop has a synchronous reset or none. Each reset input passes two flops
in its own domain. The synchronized reset of a domain also opens every clock
gate in it, so a gated unit is reset too, except the gates of the FIFO
entries, which have no reset and change only when written (section
"ECO 2").

The SRAM inputs need about 50 ps of hold, more than a flop's clock to
output at FF. Each SRAM's clock pin therefore leads the flops that drive it
(its channel flops), which helps hold into the SRAM and setup out of it. The
lead is mostly buffer delay, which at FF is about two thirds of its value at
SS, so the band is 30 to 60 ps at SS and 20 to 60 ps at FF. Hold cells make
up what the lead leaves, and the hold slack into every SRAM input must be
10 ps or more at both corners, the margin that flat timing at the chip
level takes from a block's hold. In the layout of signoff-2 the leads of
slot 1's banks were 26.8 and 27.2 ps at FF and their inputs held 16.0 ps or
more, while the tree that raised those leads over 30 ps put core_clk skew
at 80.8 ps.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - hclk to core_clk, configuration
     - held registers, toggle request and acknowledge, each through two flops
   * - hclk to core_clk, twiddle and status access
     - the same handshake; AHB waits with ``ahb_hreadyout`` low
   * - core_clk to hclk, flags and slot busy
     - levels through two flops
   * - core_clk to dac_clk, samples
     - one asynchronous FIFO of 16 entries of 64 bits, Gray pointers, for
       both antennas
   * - dac_clk to hclk, underflow
     - level through two flops
   * - hclk to dac_clk, underflow clear (ECO 1)
     - toggle in hclk, two flops and a flop holding the last value in
       dac_clk, none of them reset; a difference is one clear
   * - resets between domains
     - each end of a crossing stays in reset until both domains are out of
       reset, each learning the other's state through two flops, except for
       the underflow clear

The underflow clear runs outside the resets on purpose. A reset of the
toggle would itself make a clear whenever an odd number had been made, and
could drop one that was still in the synchronizer. The dac_clk flops keep
running during a dac_clk reset, so a clear made then is taken while the flag
is held clear, or in the first three cycles after the reset, when the
serializer is still waiting for its four frames and no underflow can come.
A toggle level lasts at least one hclk cycle (4 ns, 1.97 dac_clk periods),
so the scheme needs the hclk period to exceed the dac_clk period by more
than the first flop's setup and hold. At the specified rates the margin is
1.97 ns. Because the toggle has no reset, a four-state simulation must give
it a value. Left unknown in the RTL, it stays so and no clear ever acts,
because an unknown condition is not taken. In the netlist the clear is a
gate input of the flag's next state instead, so once an underflow has set
the flag, the first dac_clk cycle without one makes it unknown, and
``STATUS`` bit 16 reads X. A check of that bit must count X as a failure,
because a check written as ``if (!bit) fail`` does not take an unknown
condition and passes.

Every crossing direction between core_clk, hclk and dac_clk is bounded to
one core_clk period from launch to capture, without clock latency, and hold
is dropped between them because it means nothing between unrelated clocks.
ECO 1 adds hclk to dac_clk to that list. The bound keeps the clear's round
trip within the read-back figure of the interface (section "AHB-Lite
target"). The two clocks' insertion delays cancel over the round trip, so
with both crossings at 1 ns the flag reaches the hclk flops at most 8.1 ns
after the write's OKAY (three dac_clk periods and the two crossings), well
before the third hclk edge.

One FIFO with one pair of pointers carries both antennas, so samples written
in one frame always leave in the same bit times. With a FIFO for each
antenna, the two read sides could start a dac_clk cycle apart after a reset,
depending on where each write pointer crossed, and stay so.

There are two modes, ``func`` and ``shift``. In shift, ``scan_mode`` and
``scan_en`` are 1 and scan_clk drives every flop. The chains never mix clock
domains (six core_clk chains, one hclk, one dac_clk), falling-edge flops lead
their chain, and no chain ends on a synchronizer's first stage.

Floorplan
---------

The floorplan follows the data flow. Subcarriers enter at the middle of the
west edge and run along a middle band to the slot tiles. Each slot engine
sits in the channel between its two banks. Its samples leave from the
channel mouth towards the south-east, through the interpolators, the rotator
and the crossbar, to the FIFO and the DDR launch cells in the east column at
the converter pins. The scripts find the banks, the twiddle RAM and the
guided units by query and count the tiles from the netlist, so the same
floorplan serves three or four slots. The figures below are for the default
of three slots.

Sizes
~~~~~

The outline is sized from the synthesized area until RTL freeze. Cell area
is counted with the scan twins that replace the flops after the floorplan,
and utilization is cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - cell area
     - synthesized cells (9,448 um²) with their scan twins
     - 11,021 um²
   * - macro area
     - 6 banks of 33.25 x 84 um and the 16.72 x 42 um twiddle RAM
     - 17,460 um²
   * - core area
     - (11,021 + 17,460) / 0.54
     - 52,735 um²
   * - core
     - 1.3 to 1, snapped to sites and rows
     - 262.17 x 201.15 um
   * - die
     - core with a 1.08 um margin on each side
     - 264.33 x 203.31 um
   * - slot tile
     - 2 x 33.25 + 30 um channel
     - 96.5 x 84 um
   * - west strip, east column
     - (262.17 - 2 x 96.5 - 10 um gap) / 2
     - 29.6 um each
   * - middle band
     - 201.15 - 2 x 84
     - 33.1 um
   * - south-east quadrant
     - the place of a fourth tile
     - 96.5 x 84 um

After placement the cells take 11,583 um² and utilization is 55.1%.

Slot tiles
~~~~~~~~~~

Each tile holds banks A and B of one slot. The fakeram pins are all on the
west edge, so bank A is mirrored (MY) and bank B is not (R0), which turns
both pin edges to the 30 um channel between them. The slot engine (about
1,800 um² of cells) sits in that channel and spills into the band at the
channel mouth, since the channel rows (28 um wide after the 1 um macro halo)
hold 2,350 um² and placement aims to fill rows to 62%. Slots 0 and 1 lie
against the north edge, slot 0 west and slot 1 east of the centre line.
Slot 2 lies against the south edge in the west column. The two columns are
10 um apart.

Middle band
~~~~~~~~~~~

The band carries the subcarrier bus from the west pins (87.1 to 117.8 um on
the west edge) to the input packers, and each slot's 256-bit load word from
there to its channel mouth. At 33 um it is too low for the 42 um twiddle
RAM, which needs 50 um to leave routing past it.

The core_clk root sits on the lower edge of the band at the centre, at
(132.2, 86.1) um, with an 8 um soft blockage around it. core_clk enters at
the middle of the south edge and climbs the column gap to the root. The gap
has no rows from the south edge to the top of the tiles, so nothing is
placed in the clock's way. Between two tiles the pieces of row would be too
short for taps anyway, and where the south-east tile is missing the script
cuts them. The scan ports sit beside core_clk in the gap.

South-east quadrant
~~~~~~~~~~~~~~~~~~~

With three slots the south-east tile is missing, and we give its place to
the back end and the twiddle RAM.

The twiddle RAM feeds all three channels, so it stays near the centre. Its
west edge is 24 um east of the centre line and its top edge lies on the
band, with the pins (west edge) towards the clock root. That leaves an 18 um
strip between the column gap and the RAM halo for the twiddle store's cells,
wider than the 14 um below which a row piece gets no tap. The read paths to
the channel mouths are 60 to 170 um long. In the east column at mid-height
the RAM would take the rows at the converter pins, which the FIFO and the
launch cells need.

The back end between the channel mouths and the FIFO passes through the
quadrant. We leave it unguided, and the placer puts the later interpolator
stages and the CORDIC there and the crossbar beside the FIFO in the east
column, so samples cross the quadrant once, towards the converter pins. The
three interpolators (about 690 um² each) and the rotator (990 um²) would
fill about 40% of the quadrant's rows. A placement fence around the back
end was tried and dropped, because it raised the placer's route estimate in
the busiest 1% of the die from 0.96 to between 2.1 and 4.3 times its target.

East column
~~~~~~~~~~~

The converter pins are centred on the east edge at 0.96 um pitch, with
dac_clk in the middle and each antenna's lanes either side of its forwarded
clock. The FIFO, the dac_clk domain and the launch flop pairs with their
output muxes sit right behind them. In the layout each forwarded clock's
first NAND2 takes its select on pin B, whose faster rising arc brings the
clock's falling edge into line with its rising one against the lanes (run
record final-4). The AHB pins, hclk and hresetn enter the
north edge over the east column, and the hclk side of the register file is
held to the 40 um below them.

Four slots
~~~~~~~~~~

With four slots, slot 3 takes the south-east quadrant and the twiddle RAM
moves into the band. The four-slot derivative below has its own outline.

RTL freeze
----------

The RTL is frozen at commit ``6e1ec6d``, the converter output stage being the
last change. A later RTL change needs a reason from a report, a review or a
failing test. Two have been made since. A slot enabled again once its
interpolator is idle and gated broke the interpolator's I and Q pairing
assertion at the first edge after its clock gate opened (bench run
``nr_single``). The ungated frame_go of that edge fell right behind the
first half of an event from before the gap, so that event ended in the
next frame. The interpolator now drops such a frame_go, event and count,
which never happens with the clock running, since frame_go comes at most
every four cycles. The second change is an assertion in the top, for a
mutant that sign-off's mutant check reported as surviving. With
``interp_live`` left out of a slot's clock gate enable, the gate closes
while the interpolator's live flag is still set, and the rotator goes on
stepping the oscillator of an idle slot. No port shows this, because the
slot then rotates only zeros. The assertion requires the oscillator of a
slot with ``ENABLE`` and ``BUSY`` low to be at phase zero five cycles after
each sample tick. It adds no logic, and the synthesized netlist is the same
as before. At freeze the placed design holds 11,295 um² of standard cells,
208 um² of taps and 17,460 um² of macros (``make check-utilization`` on the
placement of the final build). At 54% utilization in a die 1.3 wide to 1
high this gives:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core area
     - 53,609 um²
   * - die width
     - 266.5 um
   * - die height
     - 204.9 um
   * - die area (die_area_um2)
     - 54,623 um²

The layout uses this outline, snapped to the sites and rows: a core of
4,895 sites by 751 rows (264.33 x 202.77 um, 53,598 um²) in a die of
266.49 x 204.93 um (54,613 um²). ``DIE_AREA`` and ``CORE_AREA`` in
``flow/felgueiras.mk`` give it, and the tiles, keep-outs and pin sides are
found from it as before. The placed design fills 54.1% of it.

Four-slot derivative
--------------------

``felgueiras4`` is the block built with four slots, for a carrier plan that
fills four slots per antenna pair. Its top instantiates ``felgueiras`` with
``NUM_SLOTS`` = 4 as ``u_felgueiras`` and brings out the same ports, so the
bench, sign-off and the hand-off views see it as a design of its own and
never as a parameter override. Clocks, modes, port names, constraints and
targets are those of ``felgueiras``. Cells of the design carry the
``u_felgueiras.`` prefix, and every script finds them by query at any depth.

It holds nine macros: the eight banks of four slots and the twiddle RAM,
which is the macro set that the specification's estimate of 50,000 cells
goes with. Synthesis gives 74,682 cells against 59,640 for three slots, and
placement 79,186, so the derivative is about 1.6 times the estimate. Its
limits allow twice the estimate.

Outline
~~~~~~~

The first placement used a core sized from the synthesized area, as the
three-slot block did before RTL freeze (13,846 um² of cells with their scan
twins and 23,046 um² of macros at 54%, 300.5 x 231.1 um). The outline was
then fixed from what that placement holds, as the frozen design's was
(``make felgueiras4-check-utilization`` on it):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, placed
     - 14,241 um²
   * - taps
     - 240 um²
   * - macros (8 x 33.25 x 84 um, 16.72 x 42 um)
     - 23,046 um²
   * - core area at 54%
     - 69,494 um²
   * - die at 1.3 to 1, with a 1.08 um margin
     - 303.05 x 233.12 um (70,648 um², the die_area_um2 goal)
   * - core, snapped to sites and rows
     - 5,572 sites by 855 rows, 300.89 x 230.85 um (69,460 um²)
   * - die, snapped
     - 303.048 x 233.010 um (70,613 um²)

``DIE_AREA`` and ``CORE_AREA`` in ``flow/felgueiras4.mk`` give it from then
on. Until the outline joins the specification's limits, the die area stands
as a goal in the derivative's sign-off configuration.

Floorplan
~~~~~~~~~

The same scripts place the derivative and size everything from the outline
and the netlist, so nothing below is copied in as a number.

.. list-table::
   :header-rows: 1

   * - part
     - derivation
     - value
   * - slot tiles
     - 2 x 33.25 + 30 um channel, by 84 um
     - 96.5 x 84 um each
   * - west strip, east column
     - (300.89 - 2 x 96.5 - 10 um gap) / 2
     - 48.9 um each
   * - middle band
     - 230.85 - 2 x 84
     - 62.9 um
   * - core centre
     - middle of the core
     - (151.5, 116.5) um

The placed design fills 54.0% of the snapped core.

Slots 0 and 1 lie against the north edge, slots 2 and 3 against the south
edge, even slots west of the centre line. The band is over 50 um, so the
twiddle RAM sits in it at mid-height, its west edge 24 um east of the
centre line, with its pins towards the clock root. Its read register sits
west of it, so the read paths to the west slots' twiddle caches are the
longest: up to 119 um to slot 0 and 110 um to slot 2 at the derivative's
first clock tree stage, against 83 um in the three-slot block. That is over
the 100 um that one register stage is meant to span, and we leave it so,
because the read data has a whole cycle and the path from the read register
to the caches had 539 ps of setup slack at SS at that stage.

The subcarrier pins take the west edge over the band, the AHB pins, hclk and
hresetn the north edge over the east column, where the register file's
guide holds the hclk side to the 40 um below them. The converter pins and
dac_clk are centred on the east edge at 0.96 um pitch, as in the three-slot
block, and the FIFO and launch cells sit behind them in the east column. The
east column is 18.3 um wider than the three-slot block's, and no macro takes
any of it.

core_clk enters at the middle of the south edge. The root, the core_clk scan
mux, sits in the band at the centre of the die (``CLOCK_ROOT_AT`` = centre),
112.6 um above the pin, with an 8 um soft blockage around it. In the
three-slot block it sits at the top of the gap, on the band's lower edge,
86 um above the pin. The gap has no rows between the south tiles, and with
slot 3 in the south-east quadrant no site lies within 39 um of the pin, so
the tree builder puts the buffer on the port net in slot 3's channel, 44 um
east of the gap. The trunk then runs 66 um to that buffer, and the
buffer's wire comes back west and climbs the gap on M7 to the root, 134 um,
so 201 um in all against 99 um in the three-slot block (routed). It
adds about 36 ps at SS to every core_clk arrival (first clock tree stage,
estimated wires: the root's output at 110 ps against 74 ps).

We leave the trunk there. The subcarrier inputs' budget counts from the
clock at the pin, so the trunk's delay is setup time for them, and in the
routed ECO stage the worst subcarrier input had 0.1 ps of setup at SS,
behind the hold cells that the scan shift repair puts on the same inputs.
Moving the buffer to the top of the gap would take about 30 ps from that
path, and the shift hold that the cells repair would not change, since
scan_clk enters the tree at the mux. Insertion delay and skew are derived
from the trunk as built: at the routed ECO stage core_clk insertion was
307 ps at SS and skew 67 ps, against 350 and 80. The farthest sinks are the
register file's core side and the crossbar in the north-east, 331 um from
the pin by the root.

Clock tree and SRAMs
~~~~~~~~~~~~~~~~~~~~

The tree settings, the SRAM clock lead band (30 to 60 ps at SS, 20 to 60 ps
at FF) and the 10 ps hold floor into every SRAM input are the three-slot
block's. With eight banks, the SRAM clock buffers hang on the register tree
in each of four channels. The clock check reports the lead and the hold of
every bank. The targets are core_clk skew of at most 80 ps and insertion
delay of at most 350 ps, and dac_clk insertion delay of at most 350 ps.

Power grid
~~~~~~~~~~

The grid is the three-slot block's (M1 rails to M9 straps, the same pitches),
drawn over the larger outline. The bump array of each rail stays at 50 um,
and the feed points follow the M9 straps under each 16 um pad, so the
number of points grows with the outline (``make felgueiras4-power-sources``
writes them from the grid). Eight banks at 4 mW and the twiddle RAM at
1.5 mW take 33.5 mW against 25.5 mW in three slots, and the whole block
about 111 mW by scaling the three-slot block's figure, so over 29% more
area its power density stays near the three-slot block's 1.6 mW per
1,000 um². The outline moves the bump rows, though. VSS's first row lies
37.5 um from the south edge, as in the three-slot block, where it binds,
but its last row lies 45.5 um from the north edge, over the upper halves of
the north banks and the register file. Scaling the three-slot block's drop
by the square of that margin puts the derivative's at 1.3 to 1.8% against
the 2% limit, an estimate that sign-off's drop analysis replaces.

ECO 1
-----

Release 1.2 clears ``STATUS.UNDERFLOW`` only with dac_rst_n, which also
stops the converter interface, so software sees at most one underflow per
converter reset. ECO 1 makes the flag W1C and shows the layout
revision in bits 15:8 of ``ID`` (1 after the ECO). The behaviour and its
timing are in the interface (sections "AHB-Lite target", "Resets" and
"Layout revisions"). The lane figures of both released designs,
``felgueiras`` and ``felgueiras4``, rest on the exact cells and wires of the
east column (run record final-4), and a new run would place and route that
column afresh. We therefore make the change on the routed databases of
release 1.2.

The RTL change is a patch that the build applies to a copy of the released
sources. That copy is synthesized only as the reference for equivalence.
The ECO stage reads the final database of each released design and adds
the cells by script:

.. list-table::
   :header-rows: 1

   * - domain
     - cells
     - placed beside
   * - hclk
     - the toggle flop, the decode of a ``STATUS`` commit with bit 16 and
       the toggle's next state
     - the data phase flops of ``u_regs.u_host``, below the north pins
   * - hclk
     - two gates that set bit 8 of the read data for ``ID``
     - the present driver of that bit
   * - dac_clk
     - the two synchronizer flops, the last-value flop, the clear's gate,
       and the flag's new input, which lets an underflow win over a clear
     - ``u_dac.underflow_q`` in the east column

That is exactly 25 cells in each design, four scan flops and 21 gates. No
released cell is moved or removed. Each new cell starts at the place of the
cell it serves and is legalized while every released cell stays locked, and
the stage fails if any released cell has moved.

The new flops hang on existing leaf buffers of their own domain, so the
trees are not rebuilt and the four flops are their only new sinks. The hclk
flop takes the leaf net of ``u_regs.u_host.data_active_q``. The three
dac_clk flops take the leaf of ``u_dac.underflow_q``, unless that leaf also
clocks a launch flop of the converter output stage, whose clock wires must
stay as released. They then take the nearest sibling leaf under the same
buffer. This is the case in ``felgueiras4``, where the paths from the new
flops into ``underflow_q`` therefore run between two leaves of one buffer.

The toggle's wire to the synchronizer crosses from the register file to
the east column. In ``felgueiras`` the two anchors lie 43 um apart, and the
inverter that feeds the synchronizer stands beside it. In ``felgueiras4``
they lie 141 um apart, and there the toggle's QN, an SDFHx1 output, drove
the whole wire to 0.3223 ns of slew at SS against the 0.32 ns limit (run
record felgueiras4 signoff-4). Beyond 50 um the inverter is therefore an
INVx2 beside the toggle, so that the QN net stays local and the stronger
cell drives the long wire; with it, no pin of felgueiras4's ECO layout is
over the slew limit (run record felgueiras4 signoff-5).

The flops join their domain's scan chain (the hclk chain, the dac_clk chain)
just ahead of the flop they stand beside, so the chains keep their ports and
order, the falling-edge flops still lead the dac_clk chain, and no chain
ends on a synchronizer's first stage. Only the nets whose pins changed are
routed again. Fill is placed again around the new cells.

The stage then times the paths it touched, into the four new flops, into
``u_dac.underflow_q`` and out to ``ahb_hrdata[8]``, at both corners. Each
has at least 0.68 ns of setup slack and 20 ps of hold slack in the
development runs, so the stage repairs nothing and fails if any of them
misses instead. The new cells stand in 250 MHz and 491.52 MHz logic, and
the one fast path, the toggle into the synchronizer, is held to the 1 ns
crossing bound.

The ECO has its own sign-off configuration with the release's limits and a
frozen table that holds everything the chip may already depend on: the
ports, their pins and pin order, the outline, the place of every cell of
the released database, and the clock trees. Its own goals are 25 cells
added, none removed or moved, and at most 100 nets routed again (the
development run of ``felgueiras`` routed 77 again and its whole run 76,
and the whole run of ``felgueiras4`` 71, as sign-off counts them). The converter output stage, the lane trim and the forwarded clocks'
wires stay exactly as released, and every lane of the lane report must stay
within 0.1 ps of the released report at both corners and both edges. In a
development run the report matched the released one within 0.01 ps. The
released RTL, constraints and scripts are not changed, so the build still
makes release 1.2 from them, and the ECO is a stage on top of it.

ECO 2
-----

In layout revisions 0 and 1 the synchronized core reset opens the clock
gate of every FIFO entry, so in a core reset each entry loads the crossbar's
last word at every core_clk edge. The dac_clk side keeps reading behind its
pointers until it sees the reset's request two to three dac_clk cycles
later, and so can send a sample of a frame written in the reset instead of
the next one in order. ECO 2 takes the reset out of the entry enables, so an
entry changes only when it is written. The FIFO entries' crossing then holds
as its waiver states, and a core reset sends the next frames in order, or a
cut sample, before the lanes go low (interface, sections "Resets" and
"Converter interface"). ``ID`` shows revision 2. The other storage that
another domain reads behind a handshake is the register file's held words
and the core's answer. The held words are read only after the core's settle
cycles, so an hclk reset in that time drops the request, and the answer
register has no reset, so neither needs a change.

ECO 2 is made on ECO 1's database of each design, for the reason given for
ECO 1. In both designs synthesis built each entry's enable as an AO21 whose
B input is the core reset, with the write decode on A1 and A2. The stage
traces the reset from the synchronizer's second stage through its buffers
and inverter pairs, checks that each of the 16 enables is such an AO21 with
the reset on B, and moves B to a TIELOx1 beside the gate. For revision 2 it
removes ECO 1's OR on ``ahb_hrdata[8]``, so that bit is driven as released,
and drives bit 9 through a new OR2 with ECO 1's ID select. That is 17 cells
added and one removed in each design, and no flop.

The stage then times the paths it touched at both corners, into the 16
entry gates' enables and out to ``ahb_hrdata[8]`` and ``[9]``, and fails if
any slack is negative. In the development runs each had at least 0.42 ns of
setup slack and 0.1 ns of hold slack.

The sign-off configuration takes ECO 1's with ECO 2's copy, netlist and
layout, and a frozen table that starts from ECO 1's layout and lists
``eco1_read_8`` as the one cell that goes. Its goals are at most 20 cells
added, one removed, none moved and 100 nets routed again (22 in the
development run of each design, as sign-off counts them). The converter output stage's wires must
stay exactly as in ECO 1, and the own lane check of the two layouts, each
on its own extraction, must agree within 0.1 ps.
