Build
=====

Make drives both levels through OpenROAD-flow-scripts and our own hooks, one stage a rule, and every product lies
under ``build/``. The partition goes from synthesis through routing, then through its ECO rounds and finishing to
``build/dsmac_group/final.odb``. The top is placed and routed on the partition's abstract and then runs its own ECO
rounds on the partition's final views, ending in ``build/dsmac/final.odb``. A stage is redone when the content of its
inputs changes. The dates of checkout files do not count, because a fresh clone gives every file a new one.

Build stamps
------------

Each stage depends on a stamp in ``build/stamps``. A stamp holds the SHA-1 of each input file, named by its path in
the checkout, and for an ECO round also the make settings that the round's session receives. Before every stage make
writes the stamp again, and it replaces the file only when the content differs, so the stage runs only when an input
or a setting changed. Files outside the checkout (the PDK, OpenROAD-flow-scripts) are not stamped, and neither is
``FLOW_THREADS``. A build folder therefore serves every clone of the same content, whatever its path. A build product
that is itself stamped, such as the partition's abstract, is named by its path in the checkout when ``BUILD_DIR`` lies
inside it, which is the default.

.. list-table:: Stamps of the flow stages
   :header-rows: 1
   :widths: 22, 48, 30

   * - Stamp
     - Content
     - Stages
   * - ``group_synth``, ``top_synth``
     - the level's RTL and functional constraints, its ``config.mk``, ``flow/common.mk`` and the synthesis scripts
     - synthesis of the level
   * - ``partition_stub``
     - ``partition_stub.py``
     - the partition's port model for the top's synthesis
   * - ``floorplan_generator``
     - ``floorplan.py``
     - the floorplan generator at both levels
   * - ``group_floorplan``, ``top_floorplan``
     - the floorplan hooks, scan replacement, tracks, taps, macro rows and the level's grid script
     - floorplan of the level
   * - ``group_lef``
     - the partition's abstract LEF
     - the top's floorplan
   * - ``global_place``
     - pin checks, the global placement hooks and scan stitching
     - the partition's global placement and the top's placement
   * - ``resize``
     - ``post_resize.tcl``
     - the partition's placement after global placement and the top's placement
   * - ``top_place``
     - the top's placement hook and its port buffers
     - the top's placement
   * - ``group_cts``
     - ``flow/backend.mk``, ``post_cts.tcl``, ``clock_pad.tcl``
     - the partition's clock tree
   * - ``top_cts``
     - ``flow/backend.mk``, ``post_cts.tcl``, ``flow/top_cts.mk``, the trunk and its padding
     - the top's clock tree
   * - ``group_route``, ``top_route``
     - ``pre_global_route.tcl``, at the top with ``partition_ports.tcl``
     - global routing of the level
   * - ``views``
     - ``write_views.tcl``, ``abstract_antennas.py``
     - the partition's abstract and final views, the top's views
   * - ``eco_extract``
     - ``eco_extract.tcl``
     - the partition's final parasitics and abstract, the top's parasitics for the hand-off
   * - ``placed_image``, ``routed_image``, ``timing_triage``
     - their scripts
     - the layout pictures and the timing triage of the placed levels
   * - ``handoff_group``, ``handoff_top``
     - the final databases, streams and views
     - the hand-off files
   * - ``signoff_sources``
     - every committed file but ``runs/``, ``doc/`` and the README
     - the sign-off run of each level

Every ECO round has a target and a stamp of its own. A round's settings are held in a make variable named like its
stamp, and that variable feeds both the round's session and its stamp, so they cannot drift apart. The stamp also
covers each script that the round runs or sources and the constraints that it reads. Every round but the view swap
and the last antenna rounds first extracts its input with ``eco_extract.tcl``, so that script is part of their
stamps. The databases of the partition are under ``build/dsmac_group/orfs/results/ihp-sg13g2/dsmac_group/eco/``
and those of the top under the same path for ``dsmac``.

.. list-table:: ECO rounds
   :header-rows: 1
   :widths: 22, 22, 56

   * - Stamp
     - Product
     - Scripts and settings
   * - ``group_eco_shift``
     - ``5_route_shift.odb``
     - ``eco.tcl`` on the shift constraints, hold only, both corners, ``ECO_HOLD_MARGIN``, ``ECO_SLEW_MARGIN``
   * - ``group_eco_func``
     - ``5_route_func.odb``
     - ``eco.tcl`` with ``eco_clock_pad.tcl``, functional constraints, ``GROUP_ECO_SETUP_MARGIN`` and the margins
       above
   * - ``group_eco_setup``
     - ``5_route.odb``
     - ``eco_setup.tcl``, ``GROUP_ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``
   * - ``top_eco_views``
     - ``5_route_views.odb``
     - ``eco_top_views.tcl``, which takes the partition's final abstract
   * - ``top_eco_shift``
     - ``5_route_shift.odb``
     - ``eco.tcl`` on the shift constraints and the partition's shift views, hold only
   * - ``top_eco_func``
     - ``5_route_func.odb``
     - ``eco.tcl`` with ``eco_top_ports.tcl`` and ``eco_top_antennas.tcl``, ``TOP_ECO_SETUP_MARGIN``,
       ``TOP_ECO_ANTENNA_ROUNDS``, the weak driver settings
   * - ``top_eco_setup``
     - ``5_route_setup.odb``
     - ``eco_setup.tcl`` with ``eco_top_antennas.tcl``, slow corner, buffering, design repair and register drivers
   * - ``top_eco_electrical``
     - ``5_route_electrical.odb``
     - ``eco_electrical.tcl`` with ``eco_top_antennas.tcl``, ``TOP_ECO_REPEATER_SPAN``, ``TOP_ECO_CAP_MARGIN``
   * - ``top_eco_hold``
     - ``5_route_hold.odb``
     - ``eco.tcl`` at the fast corner alone, hold only, ``TOP_LAST_HOLD_MARGIN``, ``TOP_LAST_HOLD_DONT_USE``
   * - ``top_eco_last_antennas``
     - ``5_route.odb``
     - ``eco_last_antennas.tcl`` with ``eco_top_antennas.tcl``
   * - ``eco_finish``
     - ``final.odb`` of each level
     - the finishing goals of the flow variant ``eco``

A round also runs again when its input database is newer than its product, so a round that ran again is followed by
every round after it. The top's first two rounds also depend on the partition's final views by date, so a new
partition database repairs the top again from the view swap on.

What runs again
---------------

.. list-table::
   :header-rows: 1
   :widths: 45, 55

   * - Change
     - Stages that run again
   * - a comment in ``flow/flow.mk``, ``flow/eco.mk`` or ``flow/eco_top.mk``, or ``FLOW_THREADS``
     - none
   * - any line of a settings file that the flow scripts read (``flow/common.mk``, a level's ``config.mk``,
       ``flow/backend.mk``, ``flow/top_cts.mk``)
     - the stages of that file's stamp and everything after them, since these files are stamped whole
   * - the same checkout in another folder, with its build folder
     - none
   * - ``eco_last_antennas.tcl``
     - the top's last antenna rounds and its finishing
   * - ``eco_electrical.tcl``, ``TOP_ECO_REPEATER_SPAN`` or ``TOP_ECO_CAP_MARGIN``
     - the top's electrical round, last hold round, last antenna rounds and finishing
   * - ``TOP_LAST_HOLD_MARGIN`` (in ``flow/eco_top.mk`` or on the command line)
     - the top's last hold round and everything after it
   * - ``eco.tcl``
     - every round that runs it (both levels' shift and functional rounds and the top's last hold round) and
       everything after the first of them, which is both levels' whole ECO
   * - ``clock_pad.tcl``
     - the partition from its clock tree on, its abstract, ECO rounds and views, then the top's ECO rounds from the
       view swap on. The top's own tree stays
   * - the partition's RTL
     - everything of both levels, since the top's synthesis reads the partition's port model

A sign-off run is keyed on every committed file, so any edit, a comment included, runs both levels' sign-off again.

Note that ``make -n`` cannot show what a call would run. It writes no stamp and takes every stamp as changed, so it
lists every stage behind one. In a real call, ``make --debug=why`` names the prerequisite that started each stage.
