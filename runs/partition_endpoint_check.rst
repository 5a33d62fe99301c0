Partition, unconstrained endpoint check
=======================================

The floorplan stage stops on any endpoint that the timer calls unconstrained.
On the full partition RTL with its functional constraints the first run
stopped on five pins:

.. code-block:: text

   Warning: There are 5 unconstrained endpoints.
     u_core_seen_core/first_stage$_DFF_PN0_/D
     u_core_seen_grp/first_stage$_DFF_PN0_/D
     u_group_config/cfg_ready$_DFF_PN0_/D
     u_grp_seen_core/first_stage$_DFF_PN0_/D
     u_grp_seen_grp/first_stage$_DFF_PN0_/D

The four synchronizers take ``core_rst_n`` and ``grp_rst_n`` as data. The
constraints bound those ports with ``set_max_delay 3.0`` and give them no
input delay, and the timer still lists their first stages as unconstrained,
although it reports a path and a slack for each (+2.77 ns at the slow corner
in a separate session). ``cfg_ready`` is driven by a tie cell.

The check now asks the timer for each listed pin's slack and counts a pin
with a finite slack as constrained. A data pin that a tie cell holds, or a
partition output that its timing model leaves without arcs (the scan outputs
of the top's partitions before stitching), is left out and counted. Anything
else still stops the run.

.. code-block:: text

   check: every endpoint constrained and every flop clocked (1 tied data pins left out)

A throw-away copy of the constraints without the ``frm_`` and ``cfg_`` output
delays then stopped the run at 100 pins, so the check still bites.
