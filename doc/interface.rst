Felgueiras-MCM interface
========================

Felgueiras-MCM takes frequency-domain subcarriers for up to four carriers on
one stream, turns each carrier into time-domain samples with cyclic prefix and
windowing, moves it to its place in the band and sums the carriers into two
antenna streams, which leave through a double-data-rate converter interface
with a forwarded clock per antenna. This page gives what is seen at the ports
and in the registers. The arithmetic behind the samples is in the plan
(:doc:`plan`, section "Arithmetic").

Ports
-----

All ports are single-ended CMOS on the block edge. Directions are seen from
the block.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``sc_data[63:0]``
     - in
     - core_clk
     - west
     - two subcarriers ``{Q1, I1, Q0, I0}``, 16-bit two's complement each
   * - ``sc_slot[1:0]``
     - in
     - core_clk
     - west
     - slot the beat belongs to
   * - ``sc_sos``
     - in
     - core_clk
     - west
     - first beat of a symbol (subcarriers 0 and 1)
   * - ``sc_valid``
     - in
     - core_clk
     - west
     - beat valid
   * - ``sc_ready``
     - out
     - core_clk
     - west
     - low only while the core domain is in reset
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - hclk
     - north
     - AHB-Lite target; ``hburst`` and ``hprot`` are not used
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - hclk
     - north
     - AHB-Lite target response
   * - ``dac0_lane[7:0]``, ``dac0_frame``
     - out
     - fwd_clk0
     - east
     - antenna 0 data and frame lanes, DDR
   * - ``dac1_lane[7:0]``, ``dac1_frame``
     - out
     - fwd_clk1
     - east
     - antenna 1 data and frame lanes, DDR
   * - ``fwd_clk[1:0]``
     - out
     - dac_clk
     - east
     - forwarded clock of each antenna
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - south
     - 1.0 GHz core clock, its asynchronous reset (low active)
   * - ``hclk``, ``hresetn``
     - in
     -
     - north
     - 250 MHz bus clock, its asynchronous reset (low active)
   * - ``dac_clk``, ``dac_rst_n``
     - in
     -
     - east
     - 491.52 MHz converter clock, its asynchronous reset (low active)
   * - ``scan_clk``
     - in
     -
     - south
     - 100 MHz shift clock
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - south
     - scan mode (clock muxes select ``scan_clk``), shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     - south
     - chain inputs and outputs

Every reset input is asynchronous and is taken through two flops in its own
domain. A reset must be held low for at least four cycles of its own clock
with that clock running.

Subcarrier input
----------------

A beat is taken in each core_clk cycle in which ``sc_valid`` and ``sc_ready``
are high. A symbol of N subcarriers (N = 2,048 or 1,024, set by the slot's
mode) is N/2 beats in bin order: beat b carries bins 2b (in ``I0``, ``Q0``)
and 2b+1 (in ``I1``, ``Q1``). Bin k is the IFFT input X[k], so bins above N/2
are the negative frequencies. The first beat of a symbol has ``sc_sos`` high.
Beats of different slots may interleave freely.

Each slot loads one symbol at a time into a bank that is open for it. A bank
opens once per symbol period of the slot, when the last sample of the period
before is taken (one sample, or eight frames, ahead of the period start, once
the playout of the symbol before has read its suffix), and also when an
enabled slot has no symbol yet. When a bank opens, the slot waits for a beat with ``sc_sos``.
That beat and the following N/2 - 1 beats of the slot are loaded, the symbol
is complete and its transform starts. A beat with ``sc_sos`` while a symbol
is loading starts that symbol again from bin 0.

A beat is dropped, and counted in the slot's drop count and sticky flag
(``STATUS.DROP[s]``), when

* no bank of the slot is open (early, beyond N/2 beats, disabled slot),
* the slot waits for ``sc_sos`` and the beat has it low,
* ``sc_slot`` is at or above the number of slots (``STATUS.BAD_SLOT``
  instead of a slot count).

The input is never held back: ``sc_ready`` is high whenever the core domain is
out of reset.

Symbol timing
-------------

A slot's output is a sequence of symbol periods, each of L + N samples at
30.72 Msps, where L is the prefix length of the period:

.. list-table::
   :header-rows: 1

   * - mode (``SLOT_CFG.MODE``)
     - N
     - L of period n
   * - 0, LTE normal prefix
     - 2,048
     - 160 if n mod 7 = 0, else 144
   * - 1, LTE extended prefix
     - 2,048
     - 512
   * - 2, NR 30 kHz
     - 1,024
     - 88 if n mod 14 = 0, else 72

The period count n starts at 0. The first period after a slot is enabled
starts at the first sample tick after its first symbol has been transformed,
with n = 0 and so the long prefix. No underrun is flagged before that. From
then on periods follow back to back. Each period plays the next transformed
symbol. The choice is made when the last sample of the period before is
taken, so a transform that ends within that last sample time counts as late.
If no symbol is ready, the symbol that was
being loaded or transformed is discarded, the period is played as an all-zero
symbol, ``STATUS.UNDERRUN[s]`` is set and n still advances. The discarded
symbol's bank opens again, so the source sends the next symbol with
``sc_sos``.

The block has frames of four core cycles, each of which gives one 245.76 Msps
sample per antenna. A slot takes one new 30.72 Msps sample every eighth frame
(a sample tick). The sample ticks are the frames whose ``FRAME_COUNT`` is a
multiple of eight, the same for every slot. ``FRAME_COUNT`` counts the frames
since the core domain left reset, and the frame of the first sample tick of
period 0 of slot s is kept in ``START_FRAME`` of that slot. The numerically
controlled oscillator of a slot is at phase zero in that frame and advances
by ``NCO_FREQ`` every frame after it.

The converter sends the frames in order, one sample per antenna per frame, so
sample j at the converter pins after the serializer has started is frame j.
The frames follow dac_clk at any rate up to the core's 250 Msps, since the
sequencer starts a frame only when the FIFO has room.

Enabling and disabling a slot
-----------------------------

Writing ``SLOT_CTRL.ENABLE`` = 1 starts the slot from idle: a bank opens and
the slot contributes zeros until period 0 starts. Writing it to 0 lets the
slot finish its current period, send its windowed suffix added to zeros
(W samples), flush its interpolators with 32 zero samples and go idle. Any
symbol that is loaded or transformed meanwhile is dropped. An idle slot
contributes exactly zero, its oscillator is held at phase zero and its clock
is gated. A slot that was disabled before period 0 started goes idle at once.
An enable written while the slot drains takes effect once it is idle.

Converter interface
-------------------

Each antenna has eight data lanes, a frame lane and a forwarded clock, all
double data rate with a bit time of half a dac_clk period (1,017 ps). A
sample ``{Q[15:0], I[15:0]}`` takes four bit times:

.. list-table::
   :header-rows: 1

   * - bit time
     - dac_clk phase
     - lane k
     - frame
     - forwarded clock
   * - 0
     - high
     - I[8+k]
     - 1
     - 1
   * - 1
     - low
     - I[k]
     - 1
     - 0
   * - 2
     - high
     - Q[8+k]
     - 0
     - 1
   * - 3
     - low
     - Q[k]
     - 0
     - 0

The lanes change with the forwarded clock (edge aligned), so a receiver
samples them a quarter bit time after each forwarded-clock edge. Both antennas
send the same frame in the same bit times, from one FIFO entry. Samples
leave in frame order. After a core reset the serializer may still send the
next frames in order, the last of them possibly cut, and then the lanes go
low. It never sends a frame out of order.

A reset that reaches the serializer in the middle of a sample cuts it, and its
remaining bit times are low. After dac_rst_n, or after a core reset, the lanes
and frame lanes are low until four frames are in the FIFO. The serializer
then sends a sample every two dac_clk cycles. After a dac_clk reset the core
side of the FIFO also waits until no frame has been written for 15 core
cycles, so frames that were in flight when the reset came are dropped rather
than sent late. If the FIFO is empty when a sample is due, an all-zero
sample is sent (frame lane as usual) and ``STATUS.UNDERFLOW`` is set. The
forwarded clocks run whenever the dac_clk domain is out of reset, and are low
while it is in reset.

AHB-Lite target
---------------

The target decodes 12 address bits. Only 32-bit accesses to word-aligned
addresses are supported. A byte or halfword access, an access to an address
that is not in the map below, a write to a read-only register and the cases
named in the register descriptions end with a two-cycle ERROR response and
change nothing. ``hburst`` and ``hprot`` are ignored, so bursts are taken as
single transfers.

Registers in the hclk domain are read with no wait state. Configuration
writes take effect in the core domain by a request and acknowledge between
the domains. In simulation at 250 MHz against 1 GHz the hclk side sees the
acknowledge at the third hclk edge after the write's OKAY, or the fourth
when the core_clk and hclk edges coincide. A configuration write completes
at once (OKAY) when no earlier request is waiting for its acknowledge, and
is otherwise held with ``ahb_hreadyout`` low until that acknowledge arrives.
A write held behind another completes at the fifth hclk edge after the
earlier write's OKAY, or the sixth when the edges coincide. In silicon each
crossing may take up to 1 ns and each synchronizer may resolve a cycle
late, which adds up to two hclk cycles: it completes by the seventh edge.
Every ``STATUS`` write is a request to the core, held and acknowledged as a
configuration write is. A ``SLOT_CFG`` write always takes one wait state,
because its mode check is made on the write data. Accesses to core status
and to the twiddle table are held with ``ahb_hreadyout`` low until the core
answers.

The clears of core flags that a ``STATUS`` write carries pass two core_clk
flops and the request flop and wait out the core's four settle cycles.
``UNDERRUN`` is then cleared at once, and ``DROP`` and ``BAD_SLOT`` through
a clear register. In simulation ``UNDERRUN`` is cleared at the eighth
core_clk edge after the write's OKAY and ``DROP`` and ``BAD_SLOT`` at the
ninth, 7 to 9 ns after it. A beat dropped at the pins up to the sixth
core_clk edge after the OKAY is cleared with the flag, and one dropped from
the seventh edge on is counted. ``DROP`` and ``BAD_SLOT`` pass one more core
flop, and every flag two hclk flops, on the way back. So a ``STATUS`` read
whose data phase starts four or more hclk cycles after the write's OKAY
reads the cleared flags low, and a read whose data phase starts three cycles
after it can still read them set. In silicon the crossings and
synchronizers add up to two hclk cycles, as above. Software should wait
six.

``STATUS.UNDERFLOW`` is cleared in the dac_clk domain and not through the
core. A ``STATUS`` write with bit 16 set makes one clear when its data
phase completes. The clear adds no wait state of its own.
In simulation the clear acts at the third dac_clk edge after the write's
OKAY, 4.07 to 6.10 ns after it. The flag then passes two hclk flops on its
way back, so a ``STATUS`` read whose data phase starts three or more hclk
cycles after the write's OKAY reads ``UNDERFLOW`` low, and a read that
starts two cycles after it still reads the flag set. This holds unless an
underflow is flagged at or after the edge at which the clear acts. Note
that an underflow flagged before that edge is cleared too, even when it
came after the OKAY (see "Requests that meet"). In silicon each crossing
may take up to 1 ns and a first synchronizer stage may resolve late, so
the flag can reach the hclk flops just after the second hclk edge and the
bound there is four hclk cycles. Software should wait four.

Every clear is taken, also when ``STATUS`` writes follow each other in
consecutive data phases, which is possible while the core link is down.
This needs the hclk period to exceed the dac_clk period by more than the
setup plus hold of a flop, because each clear is a change of level that
lasts one hclk cycle and dac_clk must sample it at least once. At 250 and
491.52 MHz the margin is 1.97 ns.

Register map
~~~~~~~~~~~~

Slot s (s = 0 to 3) has its registers at 0x100 + 0x20 s. Registers of a slot
that is not built (s at or above the number of slots) read as zero, and
writes to them end with ERROR.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
   * - 0x000
     - ``ID``
     - RO
     - hclk
     - 0x4647_0200 + number of slots
   * - 0x004
     - ``FRAME_COUNT``
     - RO
     - core
     - 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - hclk view of core and dac_clk flags
     - 0, except bits 18:16 (see "Resets")
   * - 0x100 + 0x20 s
     - ``SLOT_CTRL``
     - RW
     - hclk, copied to core
     - 0
   * - 0x104 + 0x20 s
     - ``SLOT_CFG``
     - RW, only while the slot is disabled and idle (``BUSY`` low as the
       hclk domain sees it, from the second or third hclk edge after the
       core's)
     - hclk, copied to core
     - 0x07FF_0008
   * - 0x108 + 0x20 s
     - ``NCO_FREQ``
     - RW
     - hclk, copied to core
     - 0
   * - 0x10C + 0x20 s
     - ``GAIN``
     - RW
     - hclk, copied to core
     - 0x26DD_26DD
   * - 0x110 + 0x20 s
     - ``SLOT_STATUS``
     - RO
     - core
     - 0
   * - 0x114 + 0x20 s
     - ``START_FRAME``
     - RO
     - core
     - 0
   * - 0x800 + 4 k, k = 0 to 511
     - ``TWIDDLE[k]``
     - RW
     - core (twiddle RAM)
     - none

Fields
~~~~~~

Bits not listed read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - meaning
   * - ``ID``
     - 7:0
     - ``SLOTS``
     - number of slots built, 3 or 4
   * - ``ID``
     - 15:8
     - ``REVISION``
     - layout revision, 2 (see "Layout revisions")
   * - ``ID``
     - 31:16
     - ``DESIGN``
     - 0x4647
   * - ``STATUS``
     - 3:0
     - ``DROP``
     - a beat of slot s was dropped (W1C)
   * - ``STATUS``
     - 4
     - ``BAD_SLOT``
     - a beat named a slot that is not built (W1C)
   * - ``STATUS``
     - 11:8
     - ``UNDERRUN``
     - slot s played a period as zeros for want of a symbol (W1C)
   * - ``STATUS``
     - 16
     - ``UNDERFLOW``
     - the serializer found the FIFO empty (W1C, also cleared by dac_rst_n)
   * - ``STATUS``
     - 17
     - ``CORE_RESET``
     - the core domain is in reset, as seen in the hclk domain (RO)
   * - ``STATUS``
     - 18
     - ``DAC_RESET``
     - the dac_clk domain is in reset, as seen in the hclk domain (RO)
   * - ``SLOT_CTRL``
     - 0
     - ``ENABLE``
     - slot enable
   * - ``SLOT_CTRL``
     - 5:4
     - ``ROUTE``
     - bit a adds the slot to antenna a
   * - ``SLOT_CFG``
     - 1:0
     - ``MODE``
     - 0 LTE normal prefix, 1 LTE extended prefix, 2 NR 30 kHz; 3 is refused
       with ERROR
   * - ``SLOT_CFG``
     - 3:2
     - ``WINDOW``
     - window length W: 0 none, 1 four, 2 eight, 3 sixteen samples
   * - ``SLOT_CFG``
     - 26:16
     - ``SCALE``
     - bit 16 + i set halves the outputs of transform stage i
   * - ``NCO_FREQ``
     - 31:0
     - ``FREQ``
     - phase step per 245.76 Msps sample, in turns times 2^32
   * - ``GAIN``
     - 15:0, 31:16
     - ``GAIN0``, ``GAIN1``
     - gain to antenna 0 and 1, unsigned, 2^14 is 1.0; the reset value
       cancels the rotator's own gain of 1.6468
   * - ``SLOT_STATUS``
     - 15:0
     - ``COUNT``
     - period count n, wraps at 2^16. It keeps the last period's n through
       the drain and in idle, and reads 0 from an enable until period 0
   * - ``SLOT_STATUS``
     - 16
     - ``BUSY``
     - the slot is not idle
   * - ``SLOT_STATUS``
     - 17
     - ``PLAYING``
     - periods are running; low from the first sample of the drain
   * - ``SLOT_STATUS``
     - 19:18, 21:20
     - ``BANK_A``, ``BANK_B``
     - 0 free, 1 open or loading, 2 transforming or transformed, 3 playing.
       In an all-zero period no bank shows 3
   * - ``SLOT_STATUS``
     - 31:24
     - ``DROPS``
     - beats dropped, saturating at 255, cleared with ``STATUS.DROP[s]``
   * - ``START_FRAME``
     - 31:0
     - ``FRAME``
     - frame of the first sample tick of period 0
   * - ``TWIDDLE[k]``
     - 15:0, 31:16
     - ``COS``, ``SIN``
     - entry k of the twiddle table, Q1.15

The twiddle table holds W^k = exp(+j 2 pi k / 2,048) for k = 0 to 511. Software
loads it while no slot is enabled, with the values of the plan (section
"Arithmetic"). The RAM has no reset value.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AHB twiddle access while slots transform
     - the RAM gives core cycle c to slot c mod 4, and AHB takes cycles that
       their owner leaves free. A slot's twiddle refill takes eight
       consecutive turns of the slot (32 core cycles), so with four slots
       refilling together AHB waits up to 32 core cycles for a free cycle.
       With three slots every fourth cycle is free and AHB waits at most
       three. A read needs one free cycle and a write two (it reads the word,
       then writes it back)
   * - AHB twiddle write while a slot transforms with that entry
     - the write is carried out; the transform may use either value
   * - two configuration writes back to back
     - the second is held with ``ahb_hreadyout`` low until the first is
       acknowledged, and the core copies both in order. At the pins a
       ``GAIN`` or ``ROUTE`` change can still lead an earlier ``NCO_FREQ``
       change by up to seven frames
   * - configuration write and the core's copy of the registers
     - the core copies all configuration registers on each request, at a
       frame boundary for ``NCO_FREQ``, ``GAIN`` and ``ROUTE``. ``NCO_FREQ``
       applies from the next frame that starts. ``GAIN`` and ``ROUTE`` apply
       from the next frame to reach the crossbar, which started about seven
       frames before the first frame with the new ``NCO_FREQ``. A frame never
       uses half of an update
   * - ``SLOT_CFG`` write while the slot is enabled or busy
     - ERROR, nothing changes
   * - ``SLOT_CTRL`` write with ``ENABLE`` = 0 while a symbol loads
     - the load is dropped; the current period finishes
   * - beat for a slot whose bank is not open
     - dropped and counted
   * - beat with ``sc_sos`` while a symbol loads
     - the symbol starts again at bin 0
   * - two slots' beats interleaved
     - both load; order between slots is free
   * - ``STATUS`` W1C and a new event in the same cycle
     - the flag stays set
   * - ``UNDERFLOW`` clear and an underflow near it
     - the clear acts at one dac_clk edge, in simulation the third after
       the write's OKAY and in silicon up to 7.1 ns after it (a 1 ns
       crossing and three dac_clk periods). An underflow flagged at an
       earlier edge is cleared with it, even one that came after the OKAY.
       One flagged at that edge keeps the flag set. One flagged at the next
       edge sets it again after one dac_clk cycle low, so the hclk view may
       never show it low
   * - two ``STATUS`` writes clearing ``UNDERFLOW`` back to back
     - each makes a clear. With the core link up the second is held until
       the first is acknowledged, as for configuration writes
   * - twiddle access cut off by a core reset
     - ERROR, and the entry holds its old or its new value

Resets
------

Each domain has its own reset. Both ends of every crossing stay in reset until
both of their domains are out of reset, each end learning the other's state
through two flops. The one exception is the clear of ``UNDERFLOW``, which has
no reset at either end (below). No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
   * - ``core_rst_n``
     - empties the slots, interpolators and the FIFO, clears ``FRAME_COUNT``,
       the core's sticky flags (``DROP``, ``BAD_SLOT``, ``UNDERRUN``) and the
       drop counts; ``sc_ready`` is low; lanes and frame lanes go low while the
       forwarded clocks keep running; AHB accesses to core status and the
       twiddle table end with ERROR; configuration writes are taken into the
       hclk registers. After it, once the hclk side sees the core link up, it
       requests a full copy of the registers and holds configuration writes
       with ``ahb_hreadyout`` low until that copy is acknowledged. The core
       then runs from the registers as they stand, so an enabled slot opens a
       bank and waits for a symbol. The twiddle RAM keeps its contents.
   * - ``hresetn``
     - returns the hclk registers to their reset values and clears the
       core's sticky flags; the AHB port gives OKAY with no wait state
       while in reset, and in the two hclk cycles after hresetn rises that
       its synchronizer takes (three when it resolves late), and acts on no
       transfer then. ``STATUS`` shows the core's sticky flags clear until
       the full copy below has been taken. The core clears its flags and
       drop counts with that copy, about 35 ns after hresetn rises, so a
       beat dropped in that time may or may not be counted; the flag and
       the count always agree.
       After it the hclk side requests a full copy. A slot that is running
       takes only ``ENABLE`` = 0 from that copy, finishes its period with
       the mode, window, scaling, gains, routing and frequency that it had,
       drains, and only then takes the rest of the registers. A slot that
       is idle takes all of them at once.
   * - ``dac_rst_n``
     - drives the lanes, frame lanes and forwarded clocks low and empties the
       FIFO. The core side of the FIFO stays in reset too, so the frames stop
       and the slots pause where they are; they go on when both sides are out
       of reset. The frames that were in the FIFO or in flight are lost, so the
       first sample sent afterwards is the frame that ``FRAME_COUNT`` names
       when the frames start again. ``STATUS.UNDERFLOW`` is cleared.

The table gives the time from the falling edge at the pin to each effect
seen at the ports, with the flops that the reset passes after its own two.
A synchronizer that resolves late adds one cycle of its clock.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - from the pin edge
     - path after the reset's two flops
   * - ``core_rst_n``
     - ``sc_ready`` low
     - third core_clk edge
     - ``sc_ready`` flop
   * - ``core_rst_n``
     - ``CORE_RESET`` reads 1, core status and twiddle accesses end with
       ERROR, configuration writes complete at once
     - second or third hclk edge
     - core state flop, two hclk flops
   * - ``core_rst_n``
     - last sample starts
     - 2 to 4.5 dac_clk cycles
     - FIFO request flop, two dac_clk flops, launch hold flop
   * - ``core_rst_n``
     - lanes and frame lanes low
     - 4 to 5.5 dac_clk cycles
     - FIFO request flop, two dac_clk flops, launch hold flop
   * - ``hresetn``
     - register file in reset
     - third hclk edge
     - register flops
   * - ``dac_rst_n``
     - last sample starts
     - 1 to 3 dac_clk cycles
     - launch hold flop
   * - ``dac_rst_n``
     - lanes and frame lanes low
     - fourth dac_clk edge
     - launch hold flop
   * - ``dac_rst_n``
     - forwarded clocks low
     - falling dac_clk edge after the third rising edge
     - run flop, falling-edge launch flop
   * - ``dac_rst_n``
     - ``UNDERFLOW`` cleared
     - third dac_clk edge
     - flag flop
   * - ``dac_rst_n``
     - ``DAC_RESET`` reads 1
     - second to fourth hclk edge
     - two hclk flops

After the rising edge at the pin the effects end at the same edges:
``sc_ready`` rises at the third core_clk edge, ``CORE_RESET`` reads 0 and
core status and twiddle accesses are answered from the second or third hclk
edge (the core state flop now follows the core's link flop), and
``DAC_RESET`` reads 0 from the second to fourth hclk edge. Configuration
writes complete at once until the hclk side sees the core link up (table
below), and the lanes stay low until four frames are in the FIFO (section
"Converter interface").

The clear of ``UNDERFLOW`` has no reset at either end, so a clear once made
reaches the flag whatever the hclk or core domain does. A ``STATUS`` write
with bit 16 set that completes at or before the edge at which the register
file takes hresetn (table above) makes its clear. For example, in simulation
a write whose address phase is taken at the second edge completes with OKAY
at the third and makes a clear, although the synchronizer output is already high
during its data phase. A write that completes after that edge makes none.

.. list-table::
   :header-rows: 1

   * - reset alone
     - clear already made
     - ``STATUS`` write during the reset
     - first hclk cycle after the reset
   * - ``core_rst_n``
     - takes effect as usual
     - completes at once with OKAY and clears the flag as usual
     - a read shows ``UNDERFLOW`` as before the reset. The hclk side sees
       the core link down for at least the first three hclk cycles after
       core_rst_n rises. A write whose address phase comes in that time
       completes at once with OKAY and clears the flag. A write that comes
       once the link is up is held, like a configuration write, until the
       full copy is acknowledged, and makes its clear when it completes
   * - ``hresetn``
     - takes effect as usual
     - OKAY, no clear, except for a write that completes at the edge at
       which the register file takes the reset (above). A write that is
       held at that edge makes no clear
     - the first transfer taken has its address phase in the third hclk
       cycle after hresetn rises, or the fourth when the synchronizer
       resolves late. A read then shows ``UNDERFLOW`` through its
       synchronizer, which runs through the reset, so unlike the core's
       flags it is not shown clear until the copy. A write clears it as
       usual
   * - ``dac_rst_n``
     - clears the flag if it arrives before the reset, else it has no
       effect
     - no effect. The clear is taken while the flag is held clear, or at
       the latest in the third dac_clk cycle after the domain leaves
       reset, before the serializer can have started
     - ``DAC_RESET`` reads 1 from the edge given above until the same
       time after dac_rst_n rises. The flag itself falls one dac_clk cycle
       after the level that ``DAC_RESET`` shows, so the first read that
       shows ``DAC_RESET`` = 1 can still show ``UNDERFLOW`` = 1. A read
       shows ``UNDERFLOW`` clear from two to three hclk cycles after the
       flag falls. A write has no effect, since
       the flag is clear

Layout revisions
----------------

``ID.REVISION`` names the layout. Revision 0 is release 1.2, revision 1 is
release 1.2 with ECO 1 made on its routed database, and revision 2 is
revision 1 with ECO 2 made on its database. They differ only in
``UNDERFLOW``, in the samples sent after a core reset and in the ``ID``
value.

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID`` (3 slots, 4 slots)
     - ``STATUS.UNDERFLOW``
     - samples after a core reset
   * - 0
     - 0x4647_0003, 0x4647_0004
     - RO. A write of bit 16 is ignored and only dac_rst_n clears the flag
     - the FIFO entries load the crossbar's last word in the reset, so a
       sample of a later frame can follow the last ones in order
   * - 1
     - 0x4647_0103, 0x4647_0104
     - W1C as described above, and dac_rst_n clears it too
     - as revision 0
   * - 2
     - 0x4647_0203, 0x4647_0204
     - as revision 1
     - in frame order, as described in "Converter interface"
