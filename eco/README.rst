ECOs
====

An ECO changes a released layout in place. The released sources and flow
scripts stay as they are, so that ``make final`` still builds the released
layout exactly, and the ECO is a stage on top of the released final database.
Its RTL, bench and constraint changes are patches here, which the build
applies to a copy of the sources.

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

``make signoff`` runs the released sign-off and then ``eco1-signoff``. Each
target takes ``DESIGN=felgueiras4``, or the ``felgueiras4-`` prefix, for the
derivative.
