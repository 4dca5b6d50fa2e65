early-1: constraints against the limits, on the placed layout
==============================================================

The first early sign-off of the placed design (place-2) passed the lock, the
taps, the exceptions and the constrained check, and failed the constraints
check on four items::

    FAIL  sdc  19 of 23 items passed
      fail derate/func: fakeram7_256x256 -early -cell_check, fakeram_256x64 -early -cell_check: the derate helps, by 10%
      fail output_delay/func: dac0_frame, dac0_lane[0], dac0_lane[1] and 15 more: set_output_delay lacks one of the clock's edges (-clock_fall -add_delay); scan_out[0], ... no [[timing.port]] gives output_ns
      fail load/func: fwd_clk[0], fwd_clk[1], scan_out[0] and 7 more: no [[timing.port]] gives load_ff (the SDC has 10)
      fail derate/shift: fakeram7_256x256 -early -cell_check, ...

Causes and fixes
----------------

The fakeram derate of 0.90 on the early side had been given to the checks
as well as to the delays. On a hold check an early factor below one shrinks
the macro's hold time, which helps. The checks now get 1.10 on both sides,
which also gives the macro hold of the plan (50 ps plus 10%).

Each lane had its rising-edge minimum delay written without ``-add_delay``
after the falling-edge maximum, which dropped the falling-edge minimum. The
four delays of each antenna are now written rising edge first.

The forwarded clock ports and the scan outputs have no port entry in the
limits for the functional mode, so any load or delay that the constraints
give them fails, and so does a load of zero. Without a delay the scan
outputs fail the constrained check instead (early-1 on a trial layout with
the delays removed: ``8 outputs have no set_output_delay: scan_out[0] ...``).
The constraints keep the 10 fF load on every output and a zero delay on each
scan output against its chain's clock, which is the physical case.

.. list-table::
   :header-rows: 1

   * - run
     - sdc items passed
     - failing items
   * - early-1 (place-2)
     - 19 of 23
     - derate/func, derate/shift, output_delay/func, load/func
   * - early-2 (place-4)
     - 21 of 23
     - output_delay/func and load/func, both on fwd_clk and scan_out

Open
----

The two remaining items need entries in the locked limits: a 10 fF load for
``fwd_clk*`` in the functional mode, and a load and an output budget for
``scan_out*`` there. Until then the early sign-off in CI fails on them.

The exceptions check notes that the lane multicycle paths rest on the
project's proof. They are the edge-to-edge checks of the specification, and
the testbench's lane checker watches the lanes at the pins.

The early run took 8.5 minutes on the placed design, since each mode and
corner is timed in one single-threaded session.
