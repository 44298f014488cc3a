Metal-only changes
==================

The change flow needs a build with spare cells, as the specification's section on spare cells describes them. The build of record places none (``SPARE_CELLS`` is 0), so these targets stay outside ``make signoff`` and CI, and they run at commit 7b99beb, whose build places the clusters (run 040). Once the base layers of a release are made, a fix of a few gates can be made in metal alone by wiring those spares into the logic. This folder holds the edit lists of such changes, one folder a change. ``drill/`` is the release 1.2 drill, a logically neutral inverter pair on the slice and on the top, which proves the flow and is not released.

How a change is built
---------------------

A change is a flow variant of its own in ``build/drill``. The level's own build is only read, and its RTL, scripts and databases stay as they are, so that ``make`` still rebuilds the release.

1. The level's final database and constraints are copied into the variant as its start.
2. ``flow/common/metal_eco.tcl`` reads the edit list, checks every name in it and reports the slack through each named net at SS (setup) and FF (hold) on the start's extraction.
3. It then makes the edits. A spare comes off its tie net when an edit first uses it, and loses its dont_touch. No cell is added, moved, resized or removed, and fill stays where it is. The stage stops if any cell has changed.
4. The wires of the touched nets alone are destroyed, and they are routed again by incremental global routing and by the ECO route's detailed routing sessions (``flow/common/eco_route.tcl``), which must end with no violation.
5. The flow's final report and GDS merge follow, then the slack through the changed nets on the variant's own extraction, and the level's views in ``build/drill/views``.

The targets are:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make slice-drill``
     - the slice's drill on the slice's final database, with its views
   * - ``make top-drill``
     - the top's drill on the top's final database, with its views
   * - ``make top-drill-slice``
     - the top's final database with the drilled slice's views and GDS in place of the slice's, and no edit of its own
   * - ``make root-drill``
     - the root's drill, a first test of the stage on the smallest routed level
   * - ``make slice-drill-signoff``, ``top-drill-signoff``, ``top-drill-slice-signoff``, ``root-drill-signoff``
     - the sign-off command on each variant, with its configuration in ``signoff/drill``, into ``build/signoff_drill``
   * - ``make top-drill-slice-flat``
     - flat timing of the top with the drilled slice, from the sign-off outputs
   * - ``make drill``
     - the slice's and the top's drills and their sign-off, one step at a time

``top-drill-slice`` needs the drilled slice's views, and fails unless the drilled slice's LEF equals the one that the top was built with, because the top's database keeps the slice's abstract as it was placed.

Writing an edit list
--------------------

An edit list is a Tcl file of the commands below. Names are the database's, so a name that holds brackets is written in braces, for example ``{u_response/skid\[35\]$_DFFE_PP_/D}``. A pin is named as its instance, a slash and the pin.

.. list-table::
   :header-rows: 1

   * - command
     - edit
   * - ``spare_insert_pair NET LOADS FIRST SECOND``
     - inserts two spare inverters on ``NET``: ``FIRST`` is driven by ``NET``, ``SECOND`` by ``FIRST``, and ``SECOND`` drives the pins listed in ``LOADS``, or every load of ``NET`` if ``LOADS`` is ``all``
   * - ``change_connect PIN NET``
     - joins a free pin to a net, which is made if it is new
   * - ``change_disconnect PIN``
     - takes a pin off its net

A pin must be free before it is joined to a net, so a load that moves to a new driver is disconnected first. A spare's inputs are freed when it is first used. Every input of a used spare must then be driven, by a signal or by a tie net of its cluster (``spare_xXXXyYYY_low``, and ``spare_xXXXyYYY_high`` in the clusters that carry a clock gate), and every output must reach a load.

Choose spares within reach of the logic they join (every register and logic gate has a whole cluster within 25 um), and check the slack on the paths that the change lengthens: a metal-only fix cannot size or add a cell, so it must fit in the slack that the base leaves. Give the reason for each edit in a comment above it, with the slack figures that it rests on.

Sign-off
--------

Each change has its own sign-off configuration, which includes the level's locked limits and repeats the level's settings, with ``[files]`` pointing at the variant. The make targets pass the level's final variant as ``start_variant``, so that ``[frozen]`` starts from the database that the change started from. A configuration must be named after its level (``tlbi_top.toml``), because the lock check finds the locked limits by the file's name, so the top with the drilled slice has its own folder, ``signoff/drill/through``. When a level's own configuration changes, its copies in ``signoff/drill`` must change with it.

The ``[frozen]`` table starts from the level's final database and keeps its base layers, placement, ports, pins, pin order, outline, logic and clock tree. A used spare needs no exception, because it stands where it stood and ``logic`` accepts an inverter pair. A fix that turns spares into new logic lists them under ``except``, with a reason, as the check's failure names them. The top with the drilled slice keeps the top's database byte for byte, and the check takes no start that is the final layout itself, so its start is the same layout in the DEF that the top's final report wrote. ``equiv`` compares the variant with the level's synthesized netlist, which the drill does not change. A functional fix also changes the RTL, so its ``equiv`` needs the changed RTL's synthesized netlist. Its RTL and testbench changes are kept as a patch in its folder here, applied to a copy of the checkout, because the released RTL is frozen. The drill changes no RTL, and the change flow has no patch step yet.
