mutants-assert: an assertion for the oscillator of an idle slot
================================================================

Sign-off's mutant check had left mutant 101 as a survivor, in signoff-4 as
in the runs before it. The mutant removes ``interp_live`` from slot 1's
clock gate enable in the top. The gate then closes as soon as ``BUSY`` falls, before the
interpolator has taken the sample tick that clears its live flag, so the flag
stays set and the rotator keeps stepping the oscillator of an idle slot. The
interface specification (Enabling and disabling a slot) holds an idle
slot's oscillator at phase zero, but no port shows the fault. The slot has
been flushed with zeros and rotates only zeros, and the flag clears long
before the next period 0. The interpolator's own live flag is the signal
that the mutant breaks, so a check keyed on it can't fire.

Change
------

We added one assertion to the top, beside each slot's clock gate, where the
slot's ``ENABLE`` (``cfg[s].enable``), its ``BUSY`` and, through the rotator
instance, its oscillator are all visible. At every sample tick at which a
slot is idle, its oscillator must be at phase zero five cycles later. The
tick clears the interpolator's live flag through the open gate, and the
rotator's step, four cycles after the frame starts, then writes zero. The
check is written with ``$past`` because the simulator does not take a
sequence after an implication. No logic is added, and the plan's RTL freeze
section and the design review (row 18) carry the reason.

The assertion was seen to fail once on a bad input. With
``interp_live[s]`` replaced by ``(interp_live[s] && s != 1)`` in a scratch
copy, the bench built with Verilator stopped ``nr_single`` at
``[149343.0 ns] %Error: felgueiras.sv:188: Assertion failed in
felg_tb.dut.gen_slot[1]``. Without that edit the twelve runs passed in a
build of the same files, and so did ``four_slots`` in the four-slot build.
The slowest AHB access there and the twiddle read counts were as before.

Netlist
-------

The changed RTL and the committed RTL (commit ``006a875``, from a clone)
were synthesized with ``make synth`` at four threads. Both gave 59,647 cells
and an area of 26,916.081 um², and the two netlists are the same file byte
for byte (8,372,605 bytes, SHA-256 ``145058ea2593...``, ``cmp`` silent). The
register records and cell reports are identical as well. ``make equiv`` then
proved the changed RTL against the netlist of the committed RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode replace, with registers free (not paired one to one), assuming
    inputs held at constants: scan_en=0

Sign-off
--------

``signoff run signoff/felgueiras.toml --only design,bench,coverage,mutants
-j 4`` on the changed RTL passed all four checks::

    PASS  design       14 of 14 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 225 s
    PASS  bench        18 of 18 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 1024 s
            note: survivor 16 (all): rtl/felg_twiddle.sv:164: '~ram_we' stuck at 1, ...
            note: survivor 101 (control): rtl/felgueiras.sv:175: gen_slot[1].u_interp.interp_live stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
     - this run
   * - bench
     - 12 runs pass
     - 12 runs pass, 81 s in all, 4.000 cycles per sample
   * - lines, branches covered
     - 99.7%, 98.9%
     - 99.65% (1,425 of 1,430), 98.94% (656 of 663)
   * - mutants caught, all
     - 29 of 30
     - 29 of 30, two set aside by rule (23, 26)
   * - mutants caught, control
     - 19 of 20
     - 19 of 20, one proved equivalent (100)
   * - mutant 101
     - survived
     - survived

Mutant 101 still survives. The mutant check simulates the design as its
synthesis front end reads it, without assertions, and the mutated netlist it
wrote holds none. The new assertion can therefore catch the fault only in
the bench's runs on the RTL, as above, and the mutant stays a listed miss.
Mutant 16 (``~ram_we`` in the twiddle store's read pipe) also survives. The
twiddle store's specification defines its read data only in the cycle in
which a read returns, so no test at the ports can separate it, and no check
was added for it.

Not checked
-----------

The sign-off run took the bench from the working tree, in which
``felg_tb.sv`` carried uncommitted changes for the four-slot build. The
twelve runs were repeated by hand with the committed bench and all passed.
The bench was not run in the four-state simulator with the new assertion,
and gate-level simulation, layout and the equivalence of the placed netlist
were not run again, since the synthesized netlist did not change.
