release-1.2: the release runs of felgueiras and felgueiras4
===========================================================

Release 1.2 is commit ``01a5ee2``. It covers both designs: ``felgueiras``,
whose layout is that of release 1.1, and its four-slot derivative
``felgueiras4``. Since release 1.1 the RTL gained the idle-slot assertion
(no change of the netlist), the flow gained the derivative's outline,
clock root setting and shift ECO aim, and CI runs its steps side by side.
No tag names the release; the commit does.

What was run
------------

Each design was built from its own clean checkout of ``01a5ee2`` in an
empty folder, with the locked limits beside the checkout, so that the lock
check compared them. The two runs shared the machine from start to end:

.. code-block:: text

    felgueiras   make signoff                              02:36 to 04:10 UTC
    felgueiras4  make felgueiras4-signoff SIGNOFF_ARGS=--record   02:36 to 04:50 UTC

and on each build, once its sign-off had ended (the derivative's while its
own checks still ran)::

    signoff run signoff/felgueiras.toml --release --out build/signoff_release     04:10 to 05:13 UTC
    signoff run signoff/felgueiras4.toml --release --out build/signoff_release    04:43 to 06:17 UTC

The derivative's run wrote its main figures to ``runs/signoff.csv``, its
first rows there, which its release run then compared with. Between the
release commit and this record only records, pictures and documents
changed.

felgueiras
----------

``make signoff`` rebuilt every stage. The final DEF is the same, line for
line outside its header, as that of signoff-4 and release 1.1, and the
stage rows in ``runs/runs.csv`` give the same figures. Its sign-off ended::

    OPEN  slack        32 of 36 items passed, 1519 s
    FAIL  gatesim      22 of 24 items passed, 2957 s
            fail synth/test=disable: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
            fail final/test=disable: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL felgueiras (not signed off): 27 passed; failed: gatesim; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The four open slack items are the four pending lane-window rows, at the
figures of release 1.1 (-10.2 and -7.6 ps at SS, -3.2 and -2.2 ps at TT).
The gate-level runs of ``disable``, 5 ms of simulated time, had no verdict
within sign-off's 20 minutes. Alone on the machine they took about 12
minutes each in signoff-4. Here the two whole runs shared 15 cores, with a
load average of 30 to 32 through the gate-level runs. Every other check
passed, ``record`` among them. The project's own checks passed, and the
lane table is the same, byte for byte, as ``runs/lanes-final.rst``.

The release run on the same build ended, as printed::

    FAIL  slack        32 of 36 items passed, 1092 s
            fail output_setup/func/SS: -0.010225 ns (at least 0), dac_clk to dac0_frame; 18 of 61 endpoints miss [open: converter lanes -10.2 ps ...]
            fail output_hold/func/SS: -0.007643 ns (at least 0), dac_clk to dac1_lane[4]; 18 of 61 endpoints miss [open: converter lanes -7.6 ps ...]
            fail output_setup/func/TT: -0.003206 ns (at least 0), dac_clk to dac0_frame; 18 of 61 endpoints miss [open: converter lanes -3.2 ps ...]
            fail output_hold/func/TT: -0.002181 ns (at least 0), dac_clk to dac1_lane[4]; 18 of 61 endpoints miss [open: converter lanes -2.2 ps ...]
    FAIL  gatesim      23 of 24 items passed, 2383 s
            fail final/test=disable: fails from seed2, ones: no verdict after 20 minutes
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL felgueiras (not signed off): 27 passed; failed: gatesim, slack; not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` the four pending rows fail. This time the gate-level
runs of ``disable`` on the synthesized netlist ended within the 20 minutes
and two of the four on the final netlist did not; the machine then also ran
the derivative's release run and CI, at a load average of 30 to 36. Run
again on the same build with ``--only gatesim -j 8`` (05:16 to 05:53 UTC),
beside the derivative's release run alone, at a load average of about 23,
the four runs on the final netlist again had no verdict within 20 minutes,
while those on the synthesized netlist ended in 18 to 19 minutes::

    FAIL  gatesim      22 of 24 items passed, 2242 s
            fail final/test=disable: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
            fail final/test=twiddle_rate: fails from seed1, seed2, seed3, ones: not run, since test=disable.seed3 had timed out

In signoff-4, alone on the machine, all 24 items passed. A gate-level run
of ``disable`` on felgueiras's final netlist thus needs the machine nearly
to itself to end within sign-off's default time-out, which is why the
configuration now doubles it. With that configuration (commit ``21bef10``)
copied into the same checkout, ``--only gatesim -j 8`` on the same build
passed all 24 items (05:56 to 06:21 UTC, beside the end of the derivative's
release run)::

    PASS  gatesim      24 of 24 items passed, 1508 s

This run is not part of the release, whose configuration is that of
``01a5ee2``. After this
release the configuration doubles sign-off's time-outs (``patience = 2``,
commit ``21bef10``), as the derivative's already triples them.

felgueiras4
-----------

``make felgueiras4-signoff`` is the derivative's whole run signoff-2
(``runs/felgueiras4/signoff-2.rst``). It ended::

    OPEN  slack        32 of 36 items passed, 4105 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN felgueiras4 (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the four lane rows of ``signoff/pending`` the only open items (-9.3
and -7.6 ps at SS, -3.0 and -1.9 ps at TT), and every own check passed.
Its gate-level runs passed within the tripled time-outs, and its layout and
figures are those of signoff-1 on the working build.

The release run on the same build ended, as printed::

    FAIL  slack        32 of 36 items passed, 3737 s
            fail output_setup/func/SS: -0.009269 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss [open: converter lanes -9.3 ps ...]
            fail output_hold/func/SS: -0.007634 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss [open: converter lanes -7.6 ps ...]
            fail output_setup/func/TT: -0.002966 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss [open: converter lanes -3.0 ps ...]
            fail output_hold/func/TT: -0.001909 ns (at least 0), dac_clk to dac0_lane[4]; 18 of 61 endpoints miss [open: converter lanes -1.9 ps ...]
    PASS  gatesim      24 of 24 items passed, 4048 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL felgueiras4 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

It failed on slack alone, and its four failing items are exactly the four
pending rows, at the figures of signoff-2. Every other check passed, the
lanes' FF items among them, and ``record`` found the main figures within 2%
of those that signoff-2 had just recorded.

Against the README
------------------

The README's figures for felgueiras are signoff-4's, which this release's
runs gave again on the same layout, and those for felgueiras4 are
signoff-1's, which signoff-2 gave again. None of them changes.

After the release
-----------------

felgueiras's ``make signoff`` from a clean checkout of ``40bbc59``, which
holds the doubled time-outs and the bench's ``product_clip`` lives, ended
SIGNOFF OPEN with the gate-level check passing and the final DEF byte for
byte that of this release's build (``runs/signoff-5.rst``). The derivative's
checks that read the bench were repeated on that commit
(``runs/felgueiras4/bench-3.rst``). Neither is part of release 1.2.

The derivative's whole run was then repeated from a clean checkout of
``716d3e4`` (``runs/felgueiras4/signoff-3.rst``): the same final DEF, SIGNOFF
OPEN with 28 checks passing and only its four lane rows open.
