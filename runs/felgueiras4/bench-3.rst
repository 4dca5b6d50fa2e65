bench-3: felgueiras4's bench with the product_clip lives
========================================================

Commit ``40bbc59`` added the ``product_clip`` lives to the bench's
``extended`` run (testbench notes, Clamped twiddle products), for the
surviving mutant that changed the negative clamp value of slot 2's twiddle
product. The layout does not change with the bench, so this run repeated
only the checks that read the bench, on the working build::

    signoff run signoff/felgueiras4.toml --only design,bench,coverage,mutants,gatesim \
        --out build/signoff/f4-bench3 -j 4

from 06:53 to 08:12 UTC, beside felgueiras's whole run signoff-5 (load
average about 20 on 15 cores). The netlists that ``gatesim`` read are those
of signoff-2: the synthesized netlist and the final DEF of the working build
have the same SHA-256 as those of signoff-2's clean build. It printed::

    PASS  design       14 of 14 items passed, 80 s
    PASS  bench        18 of 18 items passed, 285 s
            note: the runs took 94 s in all; over 40 s makes gatesim and mutants slow
            note: no run toggles the clock scan_clk
    PASS  coverage     3 of 3 items passed, 331 s
    PASS  gatesim      24 of 24 items passed, 4211 s
    PASS  mutants      2 of 2 items passed, 4721 s
            note: survivor 11 (all): rtl/felg_regs_host.sv:200: u_felgueiras.u_regs.u_host.link_ok stuck at 1 in 'link_ok & (req ^ ack_s)', in the logic of u_felgueiras.u_regs.u_host.outstanding
            note: survivor 28 (all): rtl/felg_fifo.sv:126: the value after 'if (!dac_ack_seen) begin' stuck at 0, in the logic of u_felgueiras.u_dac.u_fifo.dac_release_q
    figures: bench_cycles_per_sample=4
    SIGNOFF PARTIAL felgueiras4 (not signed off): 5 passed; not run: lock, size, ...

The mutant check drew the same 30 and 20 mutants as in signoff-2 and caught
28 of 30 drawn over all modules (27 in signoff-2) and 20 of 20 in control
logic. Mutant 0, bit 1 of the constant in ``result = 16'h8000`` of slot 2's
multiplier, is now caught by ``extended``. The two that survive are those
that the testbench notes give with their reasons (Four slots, Results).

Coverage is unchanged at 99.37% of lines (1,421 of 1,430) and 98.19% of
branches (651 of 663). The clamp's branches were reached before as well:
in this run's coverage data, ``workload`` alone, which clamps no kept
product, passes the branch ``result = 16'h8000`` 116,388 times. The
multiplier computes ``result`` in every cycle and keeps it only in every
other cycle, when its accumulator holds a whole product, so a reached branch there did not
show that a clamped product was ever kept. Only a mutant or a model-level
count (``product low`` and ``product high`` in ``model/gen_vectors.py``)
shows that.
The workload figure is unchanged at 4.000 cycles per sample (1,258 frames in
5,032 core cycles), and so is the slowest twiddle access of ``four_slots``
(read 8, write 9 wait states, idle 7). All 24 gate-level runs passed,
``extended`` on both netlists among them.

The times are seconds from the start of the run at which each check ended;
``gatesim`` and ``mutants`` ran side by side. This run does not replace
signoff-2 as the derivative's whole run: the checks that it left out read
only the layout, which has not changed.
