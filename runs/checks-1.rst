checks-1: the flow's own checks, seen to fail
=============================================

Each check that the layout flow and CI add was run once on a spoiled input
made from the place-5 databases, and failed as it should. Nothing here is
part of CI; the commands were run by hand.

.. list-table::
   :header-rows: 1

   * - check
     - spoiled input
     - result
   * - constraints match something (``read_sdc_strict``)
     - ``set_load`` on a port that does not exist
     - ``constraints: get_ports no_such_output matches nothing``
   * - every endpoint constrained (``check_constrained``)
     - the two delays of ``sc_ready`` removed
     - ``constraints: check_setup lists 2 ports or pins, such as sc_ready``
   * - legal macros (``check_macros``)
     - bank B of slot 0 moved 40 um west, onto bank A
     - ``macros: ...u_bank_b.u_ram overlaps ...u_bank_a.u_ram``
   * - supplies (``check_supplies``)
     - VSS of the forwarded clock mux of antenna 0 disconnected
     - ``supplies: u_dac.u_out_fwd0.u_mux/VSS is not on VSS``
   * - floorplan and scan targets (``scripts/check_floorplan.tcl``)
     - the placed DEF with bank B of slot 0 moved 5 um south
     - ``FAIL macros: slot 0 channel runs 82.06 to 112.06 um``, ``FAIL
       keep-outs`` on 147 tap cells, ``6 passed, 2 failed``, exit 1
   * - equivalence with the RTL (``make equiv``)
     - the placed netlist with one AND2 cell made an OR2
     - ``Verdict: INCONCLUSIVE (exit 2)`` after its 600 s budget, so the
       step fails

Synthesis also stops on a constraint that names nothing where an exception
is left empty (``set_false_path -from`` a missing port): its run record
counts the dropped command as a failure.

The equivalence check of a spoiled netlist gave no counterexample within
10 minutes, while the real netlist is proved in about 90 s. A fault in the
placed netlist therefore costs CI that budget before it fails.
