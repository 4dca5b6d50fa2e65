Design review
=============

The plan was reviewed twice before the RTL was written, from the requirements
and the plan alone, by working concrete cases through it. Each finding below
gives the failing case, the change that the specification now carries, and
the testbench run or flow run that must show it. The runs are those of
``tb/README.rst``; "sign-off" means the timing and lane checks on the routed
database.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A toggle handshake depends on parity under a one-domain reset. After
       an even number of transfers req = ack = 0, so an hresetn that clears
       req changes nothing and the core never sees the defaults. A core reset
       with req = 1 replays an old access.
     - serious
     - Both ends of each crossing stay in reset until both domains are out of
       reset, and the core then takes a full copy of the held registers.
     - runs ``core_reset`` and ``hclk_reset``
   * - 2
     - One slot's early symbol held ``sc_ready`` low for about 45,000 cycles,
       so another slot's load window passed and it underran.
     - serious
     - ``sc_ready`` is low only in core reset. Beats for a slot with no open
       bank are dropped and counted, a late symbol is discarded and its
       period played as zeros with an underrun flag, and bank states and the
       period count are readable.
     - run ``staggered``
   * - 3
     - A mode change at a symbol boundary plays a 2,048-point bank as 1,024
       points, or leaves the first 2,048-point symbol too little time.
     - serious
     - Mode, window and scaling are writable only while the slot is disabled
       and idle, else ERROR. An enabled slot plays zeros until its first
       symbol is ready.
     - run ``mode_change``
   * - 4
     - A disabled slot kept feeding its last sample (a steady tone), and a
       closed clock gate kept the synchronous reset from its flops.
     - serious
     - The synchronized reset opens the gate of every unit that has a
       reset. A disabled slot adds its suffix to zeros, flushes its
       interpolators, goes idle, then gates. An idle slot contributes zero.
     - run ``disable``
   * - 5
     - Two configuration writes in consecutive cycles found the held register
       busy and one was lost, leaving a phase step.
     - serious
     - A configuration write waits with ``ahb_hreadyout`` low while the
       previous request is unacknowledged.
     - run ``ahb_b2b``
   * - 6
     - The first 1,024-point stage needs 0.25 twiddle reads a cycle, leaving
       AHB no free cycle for about 2,048 cycles.
     - minor
     - Word positions p and p + 32 share their cached twiddles (a factor of
       j apart), so reads stay at 0.125 a cycle. A refill still takes eight
       consecutive turns of its slot, so with four slots AHB waits up to 32
       core cycles for a free RAM cycle, and with three slots at most three.
     - run ``twiddle_rate`` (AHB wait, three slots), and run ``four_slots``
       of the ``felgueiras4`` bench in sign-off: four NR transforms start
       together under AHB traffic, and every twiddle access must end within
       three wait states of the slowest idle one. ``make bench-four-slots``
       runs ``four_slots`` with a read counter in the macro model and also
       checks at most eight reads in any 64 cycles for each slot.
   * - 7
     - Beats of two slots can interleave, so each slot needs its own packer,
       which the input estimate left out.
     - minor
     - A packer per slot; the estimate was raised to 1,300 cells.
     - first synthesis, ``runs/``
   * - 8
     - Every bank and twiddle input fails hold: 50 ps macro hold plus 10%
       and 10 ps uncertainty against a flop's 20 to 45 ps clock to output.
     - serious
     - Each bank's clock pin leads its channel flops (30 to 60 ps at SS,
       20 to 60 ps at FF, plan, Clocks and resets); hold cells make up the
       rest, and the hold slack into every SRAM input is at least 10 ps.
     - clock tree and routed runs, hold cell count and macro lead in
       ``runs/``
   * - 9
     - Dropping the forwarded clocks' setup uncertainty eased a requirement.
       With the 61 ps that the requirements give, a lane must arrive between
       40 and 11 ps ahead of its clock.
     - serious
     - The limits keep 61 ps. The path from the dac_clk port to the pins is
       kept near 100 ps, and each forwarded clock gets a matched delay of
       about 25 ps after its mux.
     - sign-off timing of the lanes at SS and FF, and the lane report
   * - 10
     - A 42 um twiddle RAM in a 43 um band covers the die centre and blocks
       the south gap that core_clk climbs.
     - minor
     - The RAM goes 20 um east of the centre, or out of the band if it is
       under 50 um. With three slots the band is 33 um, so the RAM sits in the
       free south-east quadrant, 24 um east of the centre. The clock root stays
       at the centre.
     - floorplan run and its picture

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - With a FIFO for each antenna, the two read sides can start a dac_clk
       cycle apart after a reset, depending on where each write pointer
       crossed, and stay so. A carrier at +90 MHz on both antennas is then
       66 degrees apart.
     - serious
     - One FIFO with one pair of pointers carries both antennas, and one
       serializer sends both.
     - every run: the lane receiver checks that both antennas' frame lanes
       rise in the same bit time
   * - 12
     - hresetn alone took a full copy of the defaults into a running slot,
       which switched an NR symbol to LTE timing in mid-period.
     - serious
     - After an hclk reset a running slot takes only ``ENABLE`` = 0, finishes
       its period with its own settings, drains, and takes the rest once
       idle.
     - run ``hclk_reset``; that the slot then takes the rest once idle is not
       seen on its own, because the run writes every register again
   * - 13
     - The lane budget left out the scan mux at the dac_clk root, about
       30 ps at 0.63 V, which used up the whole lane margin.
     - serious
     - The 20 DDR output muxes take their select from the dac_clk port ahead
       of the scan mux. Only the launch flops are behind it.
     - sign-off timing of the lanes, and the lane report
   * - 14
     - After an underrun the rest of the late symbol found the newly opened
       bank and was loaded as the start of the next symbol.
     - serious
     - ``sc_sos`` restarts the slot's packer and bank address, and after a
       bank opens the slot's beats are dropped until a beat with ``sc_sos``.
     - runs ``nr_single`` and ``staggered``
   * - 15
     - A configuration write just after a core reset ended got OKAY but was
       never sent, because the core had already taken its copy.
     - serious
     - The hclk end requests the full copy once it sees the core out of
       reset, and holds configuration writes until that copy is
       acknowledged.
     - run ``core_reset``, with a write in the first cycle after the reset
   * - 16
     - The start of a slot's symbol timing was undefined, so the long prefix
       could fall on the source's seventh symbol.
     - minor
     - The first period starts at the first sample tick after the first
       symbol is transformed, with period count 0 and the long prefix. No
       underrun is flagged before it.
     - run ``lte_single``
   * - 17
     - A slot enabled again once its interpolator was idle and gated broke
       the interpolator's I and Q pairing at the first edge after the gate
       opened: the ungated frame_go of that edge fell behind the first half
       of an event from before the gap.
     - minor
     - The interpolator drops a frame_go that comes right behind an event's
       first half, event and count (plan, RTL freeze). No sample is lost,
       since the gate closes only while the interpolator is idle.
     - run ``nr_single``, slot 1's second life
   * - 18
     - With ``interp_live`` left out of a slot's clock gate enable (a mutant
       that survived sign-off's mutant check), the gate closed while the
       interpolator's live flag was still set, and the rotator kept stepping
       the oscillator of the idle slot. The slot rotates only zeros then, so
       no port shows it.
     - minor
     - An assertion in the top requires the oscillator of a slot with
       ``ENABLE`` and ``BUSY`` low to be at phase zero five cycles after each
       sample tick (plan, RTL freeze). It adds no logic.
     - the bench's runs on the RTL: with the enable term removed by hand,
       ``nr_single`` stops at the assertion. Sign-off's mutant check
       simulates without assertions and still counts the mutant as a
       survivor.

Four-slot derivative
--------------------

The derivative's plan (plan, Four-slot derivative) was reviewed before its
layout, from the specification and its floorplan, with its first placement
and clock tree stage as evidence. Rows 19 to 22 come from the plan review
of the derivative, rows 23 to 26 from the floorplan review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - A parameter override can't be signed off, and two outlines under one
       cell name would reach the chip.
     - serious
     - A top of its own, ``felgueiras4``, instantiates the block with four
       slots, and every view carries its name (GDS cell, abstract, timing
       models, netlist, parasitics, constraints).
     - the derivative's whole sign-off run, and the views' read-back in
       ``make felgueiras4-views``
   * - 20
     - CI already runs longer than its aim, and the derivative's layout
       steps would add to it.
     - minor
     - CI adds only the derivative's bench. Its placement, equivalence and
       early sign-off run in ``make felgueiras4-layout-checks``, as the
       README says.
     - CI's recorded step times (run record ci-2)
   * - 21
     - The core_clk root has to be placed for four tiles, and insertion
       delay and skew follow from where it and its trunk are.
     - minor
     - The root sits at the die centre in the band. The trunk climbs from
       the pin to a buffer in slot 3's channel, since the gap has no site
       near the pin, and is left there for the subcarrier inputs' budget
       (row 23). Insertion delay and skew are derived from the trunk as
       built (plan, Four-slot derivative).
     - the derivative's clock tree stage and its clock check
   * - 22
     - The chip needs to know how much of the 2% drop the derivative leaves
       for the levels above it.
     - minor
     - The integration notes give the derivative's drop per rail and the
       share left for the chip.
     - the derivative's section of the integration notes
   * - 23
     - With slot 3 in the south-east quadrant, no site lies within 39 um of
       the core_clk pin, and the tree builder put the port net's buffer in
       slot 3's channel. The trunk is 199 um long, not the 115 um that the
       plan gave, and the first clock tree stage put insertion at 354.5 ps
       at SS, over 350.
     - major
     - The plan gives the trunk as built. Moving the buffer to the top of
       the gap would take about 30 ps from the subcarrier inputs, whose
       budget counts from the clock at the pin and which held 0.1 ps at the
       routed ECO stage. Routed, insertion is 307 ps and skew 67 ps.
     - the derivative's clock check (insertion, skew) and its setup at SS
   * - 24
     - The plan said the twiddle RAM's read paths are shorter than in the
       three-slot block. They are longer, up to 119 um to slot 0, over the
       100 um that one register stage is meant to span.
     - minor
     - The plan gives the lengths and leaves the paths with one stage,
       since they had 539 ps of setup slack at SS.
     - the derivative's setup at SS
   * - 25
     - The plan expected the static drop near the three-slot block's 1.2%.
       VSS's last bump row lies 45.5 um from the north edge, against the
       37.5 um margin that binds the three-slot block, which scales to 1.3
       to 1.8%.
     - minor
     - The plan gives the estimate and the margin, and takes the figure
       from sign-off's drop analysis.
     - the derivative's sign-off (ir)
   * - 26
     - The outline table labelled the snapped core and die as the figures at
       54% and 1.3 to 1, and the plan took the 50,000-cell estimate for the
       three-slot block, where the specification gives it with nine macros.
     - minor
     - The table gives both (69,494 um² of core, a 303.05 x 233.12 um die of
       70,648 um², the die_area_um2 goal, snapped to 303.048 x 233.010 um),
       and the plan sets the derivative's 79,186 placed cells against the
       estimate.
     - the derivative's sign-off (goals, size)

ECO 1
-----

ECO 1 (plan, ECO 1) was reviewed from the interface and the plan as changed
for it, the RTL patch and the ECO stage, with the ECO's development runs of
both designs as evidence. Rows 27 to 35 are its findings in order. None of
them changes the RTL. Row 31 changes the ECO stage, and the others change
the documents to say what the design does. Row 36 came later, from
sign-off of felgueiras4's ECO layout, and changes the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - A ``STATUS`` write with bit 16 whose address phase is taken at the
       second hclk edge after hresetn falls completes with OKAY at the
       third, where the register file takes the reset, and still makes a
       clear. The specification said that only a write completing before
       the reset made one.
     - minor
     - Specification: a write that completes at or before the edge at which
       the register file takes hresetn (the third after it falls, the
       fourth when the synchronizer resolves late) makes its clear
       (interface, Resets).
     - the reference model's ``test_write_in_hclk_reset_makes_no_clear``,
       which includes the write at that edge; bench ``hclk_reset``, a clear
       whose data phase completes at that edge
   * - 28
     - ``DAC_RESET`` rises one dac_clk cycle before the flag is cleared, so
       on about half of the phase alignments the first read that shows
       ``DAC_RESET`` = 1 still shows ``UNDERFLOW`` = 1. The stated delay to
       the flag was one dac_clk cycle short.
     - minor
     - Specification: the flag falls three to four dac_clk cycles after
       dac_rst_n falls, and the first read with ``DAC_RESET`` = 1 can still
       show it set (interface, Resets).
     - bench ``dac_reset``, ten ``STATUS`` reads across the fall of
       dac_rst_n
   * - 29
     - An underflow flagged after the write's OKAY but before the dac_clk
       edge at which the clear acts is cleared and lost. The specification
       gave the outcome only for an underflow in the cycle of the clear or
       the one after.
     - minor
     - Specification: the clear acts at one dac_clk edge, the third after
       the OKAY in simulation and up to 7.1 ns after it in silicon, and an
       underflow flagged at an earlier edge is cleared with it (interface,
       AHB-Lite target and Requests that meet).
     - the reference model's ``test_clear_meeting_underflow``, with
       underflows two and one edges before the clear; bench ``dac_reset``,
       clears placed one and two dac_clk edges after the last underflow of
       a stop
   * - 30
     - The plan said that an unknown toggle leaves the flag as it is. In the
       netlist the clear is a gate input of the flag's next state, so the
       flag becomes unknown after the first underflow, and a check written
       as ``if (!bit) fail`` passes on it.
     - minor
     - Plan: the four-state behaviour of the RTL and of the netlist, and
       that a check of ``STATUS`` bit 16 must count X as a failure (plan,
       Clocks and resets).
     - every check of bit 16 in the bench counts an unknown value as a
       fault (testbench notes, Layout revision 1). Those checks act only in
       a four-state simulation, which sign-off does not run
   * - 31
     - The ECO's new gate took ``ahb_hwdata[16]`` from the port net beside
       the port's input buffer, which changed the port's load in the timing
       model and the abstract and moved the start of its path off the
       buffer.
     - minor
     - Design: the ECO stage takes the output of the port's input buffer.
     - the ECO's sign-off run (equivalence and the AHB port budgets)
   * - 32
     - The plan said that the new flops take the clock leaf of the flop
       they stand beside. In ``felgueiras4`` the leaf of
       ``u_dac.underflow_q`` also clocks launch flops, and the ECO stage put
       the dac_clk flops on a sibling leaf.
     - minor
     - Plan: the dac_clk flops take the leaf of ``u_dac.underflow_q``, or
       the nearest sibling leaf under the same buffer when that leaf clocks
       a launch flop, and the hclk flop takes the leaf of
       ``u_regs.u_host.data_active_q`` (plan, ECO 1).
     - the ECO stage, which reports the leaf that it takes, and the ECO's
       sign-off run (the clock trees held, with the four flops as their
       only new sinks)
   * - 33
     - The specification said that a ``STATUS`` write just after core_rst_n
       ends waits for the full copy. The hclk side sees the core link down
       for at least three hclk cycles after the reset, so such a write
       completes at once with OKAY and clears the flag at once.
     - minor
     - Specification: a write whose address phase comes while the link is
       seen down completes at once and clears the flag, and a write once
       the link is up is held until the copy is acknowledged (interface,
       Resets).
     - bench ``core_reset``, two clears in consecutive data phases during a
       core reset and one in the first hclk cycle after another, each
       without a wait state
   * - 34
     - The first transfer taken after hresetn rises was given as the one in
       the third hclk cycle. It is the fourth when the synchronizer
       resolves late, as the falling edge already allowed.
     - minor
     - Specification: the third hclk cycle, or the fourth when the
       synchronizer resolves late (interface, Resets).
     - bench ``hclk_reset``: clears in the reset and in the first two
       cycles after it are not taken, and one in the third is. The late
       case is not simulated.
   * - 35
     - The Resets section said that both ends of every crossing stay in
       reset until both domains are out of reset, which the clear of
       ``UNDERFLOW`` does not. The register map gave ``STATUS`` a reset
       value of 0, although ``UNDERFLOW`` can read 1 in the first read after
       hresetn (already so in release 1.2).
     - minor
     - Specification: the Resets section names the clear as the exception,
       and the reset value of ``STATUS`` is 0 except in bits 18:16
       (interface, Register map and Resets).
     - the reference model's ``test_access_in_first_cycle_after_resets``,
       which reads the flag set after hresetn; bench ``hclk_reset``, which
       reads ``UNDERFLOW`` set after an hclk reset in mid-traffic while the
       core's flags read clear
   * - 36
     - Sign-off of felgueiras4's first ECO layout found the wire from the
       new toggle's QN over the slew limit at SS (0.3223 ns against
       0.32 ns on four pins): the flag lies 141 um from the register
       file's anchor, and the inverter that feeds the synchronizer stood
       beside the flag. Not a review finding; found by sign-off's
       electrical check.
     - major
     - Design: beyond 50 um the ECO stage puts an INVx2 beside the toggle
       to drive the crossing wire (plan, ECO 1). felgueiras, at 43 um,
       keeps its layout.
     - sign-off's electrical check on the changed felgueiras4 ECO layout,
       which passed 13 of 13 items in the partial sign-off of run record
       felgueiras4 signoff-4 and in the whole run from a clean checkout,
       run record felgueiras4 signoff-5, whose ECO sign-off ended SIGNOFF
       OPEN with only its listed lane rows
   * - 37
     - A core reset during playout sent the converter one sample of a frame
       four or five ahead of the one due, just before the lanes went low, in
       both designs at every reset tried. The core reset opened every FIFO
       entry's clock gate, so the entries took the crossbar's last word while
       the serializer still read them behind a write pointer that had not
       moved. This also made the FIFO entries' crossing waiver untrue during
       a core reset. Not a review finding; found in simulation after
       release 1.3.
     - major
     - Design: ECO 2 takes the core reset out of the entry enables and
       shows layout revision 2 (plan, ECO 2; interface, Converter interface
       and Layout revisions).
     - bench ``core_reset`` on ECO 2's patched copy, whose first part takes
       twelve core resets during playout and checks every sample after each
       one for frame order; it fails at all twelve on the ECO 1 RTL and
       passes on ECO 2's, in both designs
