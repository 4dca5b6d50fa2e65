ECOs
====

An ECO changes a released layout in place. The released sources and flow
scripts stay as they are, so that ``make final`` still builds the released
layout exactly, and each ECO is a stage on top of the final database of the
layout before it. Its RTL, bench and constraint changes are patches here,
which the build applies to a copy of the sources.

ECO 1
-----

ECO 1 makes ``STATUS.UNDERFLOW`` W1C and shows the layout revision in bits
15:8 of ``ID``. The interface describes the behaviour (sections "AHB-Lite
target", "Resets" and "Layout revisions") and the plan describes the change
(section "ECO 1").

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eco1-rtl.patch``
     - the RTL change and the new crossing's bound in the functional
       constraints
   * - ``eco1-tb.patch``
     - the bench runs of the new behaviour
   * - ``eco1.mk``
     - the patched copy, its synthesis, the ECO stage, views, sign-off and
       the comparison with the released layout
   * - ``../flow/eco1.tcl``
     - the ECO stage on the released final database

The patches apply in name order with ``patch -p1`` to a copy of ``rtl/``,
``tb/``, ``constraints/``, ``design.json`` and ``designs/`` in
``build/eco1/src`` (``scripts/eco_source.py``), whose descriptions then name
the copied files. To change a patch, edit a copy of the released files and
write the patch again with ``diff -ruN``, without timestamps.

The sign-off configurations ``signoff/felgueiras_eco1.toml`` and
``signoff/felgueiras4_eco1.toml`` are generated from the released ones by
``scripts/derive_eco1.py``. They point at the patched copy, the patched
synthesis (the reference of equivalence) and the ECO's layout, add the new
crossing, and hold the released layout as the start of ``[frozen]``.

.. list-table::
   :header-rows: 1

   * - target
     - what it makes
   * - ``make eco1-source``
     - the patched copy
   * - ``make eco1-synth``
     - its synthesis
   * - ``make eco1``
     - the ECO stage on the released final database, its parasitics, lane
       report and GDS, in ``build/flow/eco1``
   * - ``make eco1-views``
     - the hand-off views of the ECO's layout, read back
   * - ``make eco1-bench``
     - the bench on the patched copy, as sign-off runs it
   * - ``make eco1-signoff``
     - sign-off of the ECO's layout, the own checks on it, and the
       comparison with the released layout (held wires, lane report within
       0.1 ps)

ECO 2
-----

ECO 2 keeps the FIFO entries unchanged through a core reset, so that the
serializer never sends a frame out of order while it still reads the FIFO,
and shows layout revision 2 in ``ID``. It is made on the database of ECO 1
(interface, sections "Resets" and "Layout revisions", and plan, section
"ECO 2").

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eco2-rtl.patch``
     - the entry enables without the core reset, and revision 2
   * - ``eco2-tb.patch``
     - core resets during playout at the start of the ``core_reset`` run,
       and the new revision
   * - ``eco2.mk``
     - the patched copy (ECO 1's patches, then ECO 2's), its synthesis, the
       ECO stage, views, sign-off and the comparison with ECO 1's layout
   * - ``../flow/eco2.tcl``
     - the ECO stage on ECO 1's final database

The stage ties the core reset input of each entry's enable gate (an AO21,
whose B input the reset drives) to a tie cell beside it, and moves the ID
select from ECO 1's OR on ``ahb_hrdata[8]`` to a new OR on bit 9. The
configurations ``signoff/felgueiras_eco2.toml`` and
``signoff/felgueiras4_eco2.toml`` are generated from ECO 1's by
``scripts/derive_eco2.py``, with ECO 1's layout as the start of
``[frozen]``. The targets are those of ECO 1 with ``eco2`` in place of
``eco1``. ``make eco2-compare`` holds the converter output stage's wires
to ECO 1's and compares the own lane check of the two layouts, each on its
own extraction.

``make signoff`` runs the released sign-off, then ``eco1-signoff`` and
``eco2-signoff``. Each target takes ``DESIGN=felgueiras4``, or the
``felgueiras4-`` prefix, for the derivative.
