place-1: the subcarrier inputs failed at placement
===================================================

The first placement of the full design missed core_clk at 68 endpoints, all
of them the capture flops of the subcarrier input::

    group      worst_ps  total_ps  failing  endpoints
    core_clk   -88.0     -5184.5   68       46371
    hclk       1262.8    0.0       0        977
    dac_clk    413.6     0.0       0        268

    -88.0 u_input.pin_slot_q[1]
    -84.5 u_input.pin_slot_q[0]
    -76.5 u_input.pin_data_q[34]

Cause
-----

The placement stage gave the clocks the planned insertion delay of 350 ps as
an ideal network latency. With an ideal clock the timer adds that latency
to the launch of an input delay as well, so the data left the precoder at
1,350 ps, not 1,000 ps, and met the capture edge at 1,350 ps::

    350.0  350.0   clock network delay (ideal)
   1000.0 1350.0 v input external delay
     17.1 1368.5 v input6413/Y (BUFx3_ASAP7_75t_SL)
                  ...
    -39.5 1280.5   library setup time
                 -88.0   slack (VIOLATED)

The budget of these ports counts from the clock at the pin, so only the
capture flops may see the tree.

Fix
---

The placement stage now puts the planned latency on the clock pins of the
registers and macros instead of on the clocks. The ports keep the clock edge
at the pin, as they will once the tree is built and the clocks propagate.
Repair no longer spends its effort on paths that were never short: it
resized 4,627 cells in place-2, against 16,005 in place-1.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk worst
     - core_clk total
     - failing
     - sc_ready
   * - place-1
     - -88.0 ps
     - -5,184.5 ps
     - 68
     -
   * - place-2
     - +82.4 ps
     - 0
     - 0
     - +50.7 ps

The same run showed the forwarded clocks with no latency: a generated clock
takes the latency of its path through the output mux only once its master,
dac_clk, is propagated. The lane report is now made after dac_clk is
propagated, and it stays a reading of where the lanes stand until the dac_clk
tree is built.
