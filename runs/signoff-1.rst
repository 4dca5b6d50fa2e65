signoff-1: first whole sign-off run
===================================

We ran the whole sign-off once on the routed three-slot layout of the
final-623164305a row (place-8 through final), before the last RTL changes
(the register file's slot select and the converter output stage), so that
every failure would be known work. It took 65 minutes at six threads. The
configuration was the project's, with the layout files copied aside so that
the flow could go on meanwhile.

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ...
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 38 pins over; worst rebuffer796/A 0.4518 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
    FAIL  slack        31 of 36 items passed
            fail output_setup/func/SS: -0.048172 ns (at least 0), dac_clk to dac0_lane[6]; 18 of 61 endpoints miss
            fail output_hold/func/SS: -0.009742 ns (at least 0), dac_clk to dac1_frame; 18 of 61 endpoints miss
            fail hold/shift/FF: -0.001599 ns (at least 0), u_regs.u_host.req to u_regs.u_core.u_sync_link.stage1_q[0]
    FAIL  sdc          21 of 23 items passed
            fail output_delay/func: scan_out[0] ...: no [[timing.port]] gives output_ns
            fail load/func: fwd_clk[0], fwd_clk[1], scan_out[0] and 7 more: no [[timing.port]] gives load_ff
    FAIL  ir           0 of 2 items passed
            error drop/VDD: power.sources: ['M9', 34.33, 209.0] lies on no wire of VDD
            fail drop/VSS: 2.8334 % (at most 2), 19.8 mV at clkbuf_2_0_0__019600_ (113.346, 94.5)
    FAIL  rtl          5 of 6 items passed
            fail registers: 6 of 18009 registers' next states differ from the RTL: u_regs.u_host.ahb_hreadyout, ...
    FAIL  drc          3 of 5 items passed
            fail rule/M7.W.2: 11 of 'Max. horizontal width of M7 : 640nm' at (132.16, 114.98) ...
            fail rule/V6.S.1-2-3: 4724 of 'Min. spacing between V6 : 45nm' ...
    SIGNOFF FAIL felgueiras (not signed off): 21 passed; failed: rtl, structure, ir, drc, slack, electrical, sdc, record

Everything else passed: lock, size, design, bench, crossings, placement,
coverage, equiv, grid, lvs, parasitics, corners, macros, exceptions,
constrained, clocks, power (87.2 mW at the typical corner), gatesim and
mutants.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - fix
   * - structure
     - the AHB-Lite target reads neither ``hburst`` nor ``hprot``, nor
       ``htrans[0]``
     - listed under ``[[allow]]`` with the reason
   * - rtl
     - the layout came from the RTL before the register file's slot select
       was rewritten
     - goes with the rebuild
   * - ir, VDD
     - the feed points were typed in for the four-slot outline
     - ``scripts/bump_sources.py`` now writes them from the final DEF
   * - ir, drop
     - with a bump over two straps of its rail the drop is still 2.69% on
       VDD and 2.66% on VSS, and the mean drop is about 1%, so the grid as a
       whole is too weak
     - grid study, ``runs/pdn-1.rst``
   * - drc
     - the via arrays of the M6 to M8 stack, and a wide M7 shape on the
       centre line
     - grid study
   * - slack, lanes
     - the output stage; see ``runs/lanes-study.rst``
     - NAND2 output stage; SS stays open
   * - slack, shift hold
     - a synchronizer input in shift mode, 1.6 ps
     - the shift-mode ECO round pads it
   * - electrical
     - the scan enable's buffer tree from placement left a leaf driving 38
       pins, and ``scan_in[7]`` has no port buffer
     - ECO stage
   * - sdc
     - the locked limits give no functional-mode entry for the loads of
       ``fwd_clk*`` and ``scan_out*`` nor for the output delay of
       ``scan_out*``
     - pending rows; the limits cannot be changed by the project
   * - record
     - no ``runs/signoff.csv`` yet
     - written by the final run with ``--record``
