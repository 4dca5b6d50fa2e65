ci-2: the bench chain beside the layout chain
=============================================

CI ran its steps one after another, and the records put it at about
40 minutes, well over the 20 it aims at. Four steps made up most of it:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - record
   * - mutants, in ``make test``, four jobs
     - 17
     - testbench notes, Runtime
   * - synthesis to placement, six threads
     - 8
     - final-623164305a, Not run
   * - early sign-off of the placed layout
     - 8.5
     - early-1
   * - the two bench builds, about two minutes each
     - 4
     - testbench notes, Running it and Four slots
   * - sum
     - 37.5
     -

The bench runs, coverage and the equivalence check make up the rest.

New layout
----------

The bench and the layout share nothing but the RTL, so ``.ci/run`` now runs
them as two chains side by side, after the check that the generated
felgueiras4 files are current:

* bench chain: ``make test``, ``make bench-four-slots``,
  ``make felgueiras4-bench``, each run whatever the one before gave;
* layout chain: ``make place``, ``make equiv``, ``make early``,
  ``make check-floorplan``, in that order, since each works on the placement
  of the one before. After a failure the rest are listed as skipped.

The layout chain gets 8 threads (``TOOL_THREADS``) where ``nproc`` gives 12
or more, and half of them below that. The bench chain gets the rest as
``SIGNOFF_JOBS`` and ``BENCH_JOBS``. Each step writes to its own log in
``build/ci``, which is printed whole when the step ends (its last 40 lines on
a failure) under a lock, so that the chains' outputs never interleave. The
run ends with a table of every step's result and seconds and the wall time,
and exits non-zero if any step did not pass. Note that ``make early`` takes
no job count, so its sign-off run uses every core that it sees. The
once-a-minute samples of this run showed up to five of its timing sessions
at once.

The run
-------

A fresh clone of ``006a875`` with the new ``.ci/run``, its ``build`` a link to
an empty folder and the locked limits beside the checkout, was run from
00:49 to 01:07 UTC as::

    taskset -c 0-11 env -i PATH=$PATH HOME= CI=true FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT \
        PDK=$PDK PYTHON_EXE=$PYTHON_EXE PYENV_ROOT=/root/.pyenv LANG=C.UTF-8 \
        PYTHONUNBUFFERED=1 PYTHONDONTWRITEBYTECODE=1 bash .ci/run

We limited it to 12 of the machine's 15 cores, so that ``nproc`` gave 12 and
sign-off ran with four jobs beside the other work on the machine::

    12 cores: layout chain 8 threads, bench chain 4 jobs

A first start on all 15 cores, which gave the bench chain 7 jobs, was
stopped after 30 s, before any step but the first had ended.

Before that, the script was tried once with a stand-in for ``make`` that
fails ``make place`` and the derivative's bench. It printed the tails of
both logs, listed the three later layout steps as skipped and exited 1.
The real run printed:

.. code-block:: text

    step                                     result    seconds
    felgueiras4 files as generated           passed          1
    bench, coverage and mutants              passed        940
    four-slot bench                          passed        126
    felgueiras4 bench                        FAILED          3
    layout through placement                 passed         86
    equivalence of the placed netlist        passed         58
    early sign-off of the placed layout      passed        305
    floorplan and scan targets               passed          4
    wall time 1073 s, 1 not passed, logs in build/ci

Inside ``make test`` the checks took::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  bench        18 of 18 items passed, 173 s
    PASS  mutants      2 of 2 items passed, 938 s

The same two mutants survive as before (``tb/README.rst``). The placement
had 59,647 cells after synthesis and 54.2% utilization, and the floorplan
check passed all ten of its targets.

Other work shared the machine for the whole run: layout runs of 8 threads
(one of them at 2.7 to 4 cores in every sample from 00:55 on) and
testbench builds. The load average, sampled once a minute, ran from 8 to 15
on 15 cores (11.6 on average over 18 samples), so every figure here is slower
than on an idle machine.

.. list-table::
   :header-rows: 1

   * -
     - before (records)
     - ci-2 (seconds)
   * - bench chain
     - 21 min of mutants and builds, and the runs
     - 1069
   * - layout chain
     - 16.5 min of placement and early sign-off, and equivalence
     - 453
   * - wall time
     - about 40 min
     - 1073 (17.9 min)

The bench chain now sets the wall time, and mutants are most of it. The
layout chain ended after 7.5 minutes and its 8 threads stood idle for the
other ten.

What failed
-----------

``make felgueiras4-bench`` stopped in 3 s before it ran anything::

    SIGNOFF ERROR: signoff/felgueiras4.power.toml: [Errno 2] No such file or directory: 'signoff/felgueiras4.power.toml'

The derivative's configuration at ``006a875`` includes a power file that is
not yet committed. The check of the generated files passed all the same,
because it compares the description and the configuration with what the
script writes and does not read the files that they name.

What was not measured
---------------------

The derivative's bench did not run, so its time is missing from the wall
time. If it takes as long as the bench check of ``make test`` (173 s with
four jobs), the bench chain comes to about 1240 s and the run to about
21 minutes on 12 cores, an estimate. With all 15 cores the bench chain gets
7 jobs, which was not run here. Two changes outside ``.ci/run`` would
shorten it: the four-slot and felgueiras4 benches could follow the layout
chain on its idle threads, and the Makefile's ``early`` target could take
``SIGNOFF_JOBS`` so that its job count is set like the others.

After this run
--------------

Both changes were then made. The four-slot bench and the derivative's bench
now follow the layout chain on its threads, while the mutants still run,
and ``make early`` takes ``SIGNOFF_JOBS`` like ``make test``. The bench chain
is then ``make test`` alone, about 16 minutes in this run, and the layout
chain about 7.5 minutes plus the two benches.

That layout ran once, on a fresh clone of ``21bef10`` with an empty
``HOME``, on all 15 cores (layout chain 8 threads, bench chain 7 jobs),
from 04:43 to 05:12 UTC. Both release runs of release 1.2 shared the
machine the whole time, with a load average of 30 to 36, so every step
took longer than on an idle machine. Every step passed::

    step                                     result    seconds
    felgueiras4 files as generated           passed          1
    bench, coverage and mutants              passed       1516
    four-slot bench                          passed        312
    felgueiras4 bench                        passed        163
    layout through placement                 passed        230
    equivalence of the placed netlist        passed        136
    early sign-off of the placed layout      passed        878
    floorplan and scan targets               passed          8
    wall time 1735 s, 0 not passed, logs in build/ci

The bench chain took 1516 s and the layout chain 1727 s with the two
benches, so the layout chain now sets the wall time, by about 3.5 minutes.
On this loaded machine the run took 28.9
minutes. The first run above, on a machine at about a third of this load,
put the bench chain at 1069 s and the layout chain at 453 s, which with
the two benches behind the layout chain gives about 18 minutes, an
estimate that no run has measured yet.

The CI service's run
--------------------

The project's CI service then ran ``.ci/run`` on the landing that ends with
``f197687``, whose ``.ci/run`` is the one of ``21bef10`` above, and it
passed in 818 s (13.6 minutes), within the 20-minute aim. That is the wall
time that the service reports; its step times and its machine's core count
are not on record, since the service keeps the output only of a run that
failed.

On the landing that ends with ``70f6022``, whose ``.ci/run`` is that of
``b69b266`` with the two ECO benches, the service's run passed in 1,147 s
(19.1 minutes), within the 20-minute aim by 53 s.

On an idle machine
------------------

A fresh clone of ``654daec``, which adds the ``product_clip`` lives to
``extended``, ran ``.ci/run`` as above with an empty ``HOME`` on all 15 cores
(layout chain 8 threads, bench chain 7 jobs), from 08:20 to 08:33 UTC, with
nothing else running on the machine. Every step passed::

    step                                     result    seconds
    felgueiras4 files as generated           passed          1
    bench, coverage and mutants              passed        712
    four-slot bench                          passed        134
    felgueiras4 bench                        passed        100
    layout through placement                 passed        136
    equivalence of the placed netlist        passed         56
    early sign-off of the placed layout      passed        346
    floorplan and scan targets               passed          4
    wall time 782 s, 0 not passed, logs in build/ci

The bench chain took 712 s and the layout chain 776 s with the two benches
behind it, so the run took 13.0 minutes, within the 20-minute aim.

A fresh clone of ``910947c``, which adds the step ``make model-checks``
(the reference model's tests, and ``tests/cases`` compared with what the
vector generator writes), ran the same way from 10:08 to 10:21 UTC, alone on
the machine. Every step passed::

    step                                     result    seconds
    felgueiras4 files as generated           passed          0
    model tests and vectors as generated     passed          5
    bench, coverage and mutants              passed        689
    four-slot bench                          passed        134
    felgueiras4 bench                        passed        107
    layout through placement                 passed        101
    equivalence of the placed netlist        passed         55
    early sign-off of the placed layout      passed        363
    floorplan and scan targets               passed          3
    wall time 775 s, 0 not passed, logs in build/ci

With the ECO 1 benches
----------------------

ECO 1 added three steps: ``scripts/derive_eco1.py --check`` before the
chains, and the bench on each design's patched copy (``make eco1-bench``,
``make felgueiras4-eco1-bench``) behind the derivative's bench on the
layout chain's threads.

A first start on a fresh clone of ``c81ccc9``, run as above on 12 cores with
``PATH`` cut to the system's folders, stopped at the model step::

    /usr/bin/python3: No module named pytest

The system's python3 refuses installs from the package index (its
environment is marked as managed by Debian), and ``.ci/run`` dropped that
error. Commit ``b69b266`` installs ``python3-numpy`` and ``python3-pytest``
with the other Debian packages, and keeps the install from the package
index for another python3 on ``PATH``.

A fresh clone of ``b69b266`` then ran ``.ci/run`` with an empty ``HOME``, on
12 of the 15 cores (layout chain 8 threads, bench chain 4 jobs), from
14:12 to 14:31 UTC. Both designs' whole runs shared the machine, at a
load average of 10 to 19. Every step passed::

    step                                     result    seconds
    felgueiras4 files as generated           passed          0
    ECO 1 configurations as generated        passed          0
    model tests and vectors as generated     passed          6
    bench, coverage and mutants              passed       1112
    four-slot bench                          passed        151
    felgueiras4 bench                        passed        122
    ECO 1 bench on the patched copy          passed        128
    felgueiras4 ECO 1 bench on the patched copy passed        112
    layout through placement                 passed        130
    equivalence of the placed netlist        passed         69
    early sign-off of the placed layout      passed        395
    floorplan and scan targets               passed          4
    wall time 1125 s, 0 not passed, logs in build/ci

The two chains took about the same time: 1112 s for the bench chain and
1111 s for the layout chain with its four benches. The run took 18.8
minutes, within the 20-minute aim, on a loaded machine with four jobs for
the mutants. Alone on the machine the earlier runs took 13 minutes without
the ECO benches; the two ECO benches add about four minutes to the layout
chain, which was not measured on an idle machine.

The ECO benches on an idle machine
----------------------------------

A fresh clone of ``70f6022`` ran ``.ci/run`` with an empty ``HOME`` on 12
of the 15 cores (layout chain 8 threads, bench chain 4 jobs), from 23:57 to
00:14 UTC (2026-12-21 to 22), with nothing else running on the machine.
Every step passed::

    step                                     result    seconds
    felgueiras4 files as generated           passed          1
    ECO 1 configurations as generated        passed          0
    model tests and vectors as generated     passed          5
    bench, coverage and mutants              passed        994
    four-slot bench                          passed        113
    felgueiras4 bench                        passed        121
    ECO 1 bench on the patched copy          passed        121
    felgueiras4 ECO 1 bench on the patched copy passed        103
    layout through placement                 passed        136
    equivalence of the placed netlist        passed         57
    early sign-off of the placed layout      passed        314
    floorplan and scan targets               passed          3
    wall time 1005 s, 0 not passed, logs in build/ci

The bench chain, at four jobs, took 994 s and the layout chain with its
four benches 968 s, so the two chains end within half a minute of each
other and the run took 16.8 minutes, within the 20-minute aim. The two ECO
benches add 224 s to the layout chain.

A fresh clone of ``8016814``, whose design inputs and ``.ci/run`` are those
of ``70f6022``, ran the same way from 00:34 to 00:52 UTC, alone on the
machine. Every step passed, in 1,070 s of wall time (17.8 minutes): the
bench chain took 1,059 s and the layout chain 1,052 s.

With ECO 2's benches in place of ECO 1's, a fresh clone of ``778c24c``
ran ``.ci/run`` the same way with an empty ``HOME``, but held to eight
cores (``taskset``; layout chain 4 threads, bench chain 4 jobs), from 20:56
to 21:07 UTC on 2026-12-22, while felgueiras4's whole run signoff-7 used
seven other cores. Every step passed::

    step                                     result    seconds
    felgueiras4 files as generated           passed          0
    ECO 1 configurations as generated        passed          0
    ECO 2 configurations as generated        passed          0
    model tests and vectors as generated     passed          2
    bench, coverage and mutants              passed        582
    four-slot bench                          passed         64
    felgueiras4 bench                        passed         69
    ECO 2 bench on the patched copy          passed        103
    felgueiras4 ECO 2 bench on the patched copy passed        101
    layout through placement                 passed         58
    equivalence of the placed netlist        passed         44
    early sign-off of the placed layout      passed        212
    floorplan and scan targets               passed          2
    wall time 663 s, 0 not passed, logs in build/ci

The bench chain took 582 s at four jobs, against 994 s at four jobs in the
first run above, although this run had fewer cores. The cause was not
looked into, so the 11.1 minutes say nothing of how near CI is to its
20-minute aim on the CI service. The commits after ``778c24c`` change only
documents and run records.
