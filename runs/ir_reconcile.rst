IR split reconciled with sign-off's ir check
============================================

The project's IR split and sign-off's ``ir`` check disagreed by a factor of
twenty on the partition. In the first full sign-off (record
``signoff_first_full``) the split read 1.350% on VDD and 1.512% on VSS at
101.6 mW, over the partition's 1.5% share, while sign-off's ``ir`` read
0.08% in that run and 0.072% at 25.1 mW in the second pass. This run finds
the two causes, puts the split on sign-off's basis and measures what is
left. Every figure below comes from the second pass's final
databases of both levels, the same bytes that the second pass's sign-off runs
judged, at the typical corner.

Causes
------

Power
   The split left the activity to the tool's default (no annotation), which
   gives 101.8 mW on the partition. Sign-off takes the activity of the
   bench's ``workload`` run on the final netlist, which gives 25.15 mW. The
   default also spreads the power differently. 49.7 mW of it is
   combinational (2.8 mW in the workload), and the worst drop on VSS fell by
   a factor of 8.4 while the total fell by 4.

Layer resistances
   The split analysed the grid with the resistances in the database, which
   are the flow's ``set_layer_rc`` values from the platform's ``setRC.tcl``.
   Those fit signal wires for timing. They give Metal1 1.367 ohm per square
   against the technology LEF's 0.135, and every via a tenth of the LEF's
   cut resistance (2 ohm against 20 for Via1 to Via4). Sign-off's ``ir``
   uses the kit's technology LEF values, whatever ``set_layer_rc`` said. The
   worst drop sits on the Metal1 rails midway between two TopMetal1 straps,
   so the ten-fold Metal1 value weighs most.

The pin model was already the same. Both feed each rail over the level's
block pins on their highest layer (the 20 TopMetal1 straps a rail of the
partition, the TopMetal2 straps of the top), and the analysis gives the same
figures with ``-source_type FULL`` as without it.

Fix
---

``scripts/ir_split.py`` and ``scripts/ir_split.tcl`` now do the following:

* Read the activity that each level's sign-off run wrote
  (``build/signoff/LEVEL/activity/activity.tcl``) and fail if less than 95%
  of the pins get an activity from it or from a clock. The run's
  ``report.json`` beside it must name the same database (SHA-256), so an
  activity of an older database is refused.
* Set every layer's resistance from the technology LEF before the analysis,
  and fail if the grid uses a layer that the LEF gives no value.
* Read the standard cells from the flow's own Liberty (the platform's), as
  sign-off does, instead of the kit's later revision.
* Require the parasitics (no fallback to placement estimates, which loaded
  ``setRC.tcl`` into the database as well).
* List every cell whose supply pins are on no net, with its power, and fail,
  since its current would be left out of the analysis.
* Print the worst pin and its place on each rail.

The ``ir-split`` target in ``flow/checks.mk`` names both activity files as
prerequisites. When one is missing, make stops before the analysis with a
message that names the sign-off target that writes it.

We chose sign-off's own activity file over a second simulation of our own.
It is regenerated from committed sources by ``make signoff-group`` and
``make signoff-top``, and it is the activity that sign-off's power and
``ir`` checks use. Sign-off's power check spent 38 minutes on the partition
in the second pass, most of it building and running the gate-level
workload, and a second copy of that run would give the same numbers. A
vectorless activity would need a reason that the workload does not give,
and we have none. Note that a new sign-off run empties
``build/signoff/LEVEL`` first, so the split can run only once both runs have
finished.

Results
-------

.. list-table:: Partition (``dsmac_group``), worst static drop
   :header-rows: 1

   * - basis
     - power
     - VDD
     - VSS
   * - old split: default activity, database resistances
     - 101.78 mW
     - 16.20 mV (1.350%)
     - 17.72 mV (1.477%)
   * - default activity, LEF resistances
     - 99.50 mW
     - 7.183 mV (0.599%)
     - 8.451 mV (0.704%)
   * - workload, database resistances
     - 25.11 mW
     - 1.850 mV (0.154%)
     - 2.110 mV (0.176%)
   * - new split: workload, LEF resistances
     - 25.11 mW
     - 0.804 mV (0.067%)
     - 0.863 mV (0.072%)
   * - sign-off ``ir``, second pass
     - 25.15 mW
     - 0.804 mV (0.067%)
     - 0.863 mV (0.072%)

The old split on these databases reads 1.477% on VSS. The 1.512% of the
first pass came from the first pass's database. The 99.50 mW row differs
from the 101.78 mW row also by the Liberty revision (2.2% under the default
activity).

.. list-table:: Top (``dsmac``) and the sums, worst static drop
   :header-rows: 1

   * - figure
     - old split
     - new split
   * - top's own power
     - 36.31 mW
     - 17.76 mW (sign-off 17.82 mW)
   * - power in the top's analysis
     - 442 mW (four partitions at 101.78 mW)
     - 116.0 mW (four at 25.11 mW, 160 cells left out)
   * - top VDD
     - 2.91 mV (0.243%)
     - 0.961 mV (0.080%)
   * - top VSS
     - 2.16 mV (0.180%)
     - 0.844 mV (0.070%)
   * - top drop at the partitions' pins, VDD and VSS
     - 1.03 and 1.00 mV
     - 0.675 and 0.673 mV
   * - sum VDD (limit 3%)
     - 19.11 mV (1.593%)
     - 1.765 mV (0.147%)
   * - sum VSS (limit 3%)
     - 19.88 mV (1.657%)
     - 1.707 mV (0.142%)
   * - verdict
     - PASS
     - FAIL, 160 cells off the grid

The old split passed the top although 160 of its cells (trunk buffers, taps
and pads) have supply pins on no net. The new split counts their power, 1.687
mW, and fails on them, as sign-off's ``grid`` and ``ir`` checks do. On a
scratch copy of the top database with those cells tied by ``global_connect``
(an estimate, not a flow database) the top reads 0.965 mV (0.080%) on VDD and
0.852 mV (0.071%) on VSS at 118.0 mW.

The worst pins lie on Metal1 rails between straps. In the partition, VDD is
worst at (1228.8, 98.3) um, midway between the VDD straps at x = 1190 and
1266 um, and VSS at (1273.2, 819.9) um between the VSS straps at x = 1228
and 1304 um. In the top, VDD is worst at (1159.4, 219.2) um, in the logic
band just north of SRAM ``u_bank0`` between TopMetal1 straps at x = 1115 and
1190 um, and VSS at (3582.7, 412.0) um in the logic band south of partition
``u_group2``. The grid
is not short on this basis. Each level uses under 6% of its 18 mV share, and
even the tool's default activity (99.50 mW, 0.704%) stays within it, so no
change of strap pitch or width on Metal5 or TopMetal1 is called for.

What is left of the gap
-----------------------

On the partition the new split and sign-off agree to the reported 1 uV on
both rails, with the same worst pins. The power differs by 0.041 mW
(25.106 against 25.147 mW, 0.16%). A comparison per instance with sign-off's
``power/instances.tsv`` puts 0.042 mW of it on 64 flops (and 0.0003 mW on the
two SRAMs) that have pins left without an activity in our session (128 pins,
which then switch at zero), and +0.002 mW on 1,729 cells whose clock pins take
the constraints' clock instead of the workload's count. Sign-off's own
parasitics in place of the flow's give the same power to five digits.

The top cannot be compared, because sign-off's ``ir`` did not run there
(the same 160 cells). Its own power is 0.06 mW under sign-off's (17.76
against 17.82 mW), with 4,028 of 88,827 pins left without an activity. The
top's share of pins with an activity is therefore 95.5%, just over the 95%
floor.

Failing runs on bad inputs
--------------------------

An activity file without the AES core's 32,975 lines (the run's
``report.json`` beside it, unchanged):

.. code-block:: text

   dsmac_group activity from .../activity_cut/activity/activity.tcl: workload on 129283 pins, clocks on 2180, none on 33055 of 164518
   ir-split: dsmac_group: the workload sets the activity of 79.9% of the pins, below 95%
   IR SPLIT FAIL
   make: *** [flow/checks.mk:32: ir-split] Error 1

A partition database with the 3,094 VDD vias to TopMetal1 removed stops at
the database check (``ir-split: .../activity.tcl comes from a sign-off run on
another database than .../no_topvia1.odb``). With that check bypassed in a
scratch driver, the analysis stops on the open grid and the split fails
(``[ERROR PSM-0069] Check connectivity failed on VDD``, then ``dsmac_group:
OpenROAD failed``). A missing activity file stops make before the analysis
(``ir-split: .../activity.tcl is missing; the partition's sign-off run (make
signoff-group) writes it``).

Two other bad grids did not fail. With every VDD strap on Metal5 removed, the
analysis still found every shape connected and gave 0.804 mV (the SRAMs draw
0.045 mW, and the worst pin is among the standard cells). With every VDD
Metal1 rail removed it did the same, presumably because the cells' own
supply pins abut along each row.

Commands
--------

``SNAP`` holds copies of ``build/dsmac_group/final.*``,
``build/dsmac_group/views`` and ``build/dsmac/final.*``, and ``ACT`` copies
of ``build/signoff/LEVEL/activity`` with each level's ``report.json``, all
from the second pass.

.. code-block:: text

   make ir-split GROUP_FINAL=$SNAP/dsmac_group/final TOP_FINAL=$SNAP/dsmac/final \
     GROUP_VIEW=$SNAP/dsmac_group/views/dsmac_group_typ.lib \
     GROUP_ACTIVITY=$ACT/dsmac_group/activity/activity.tcl \
     TOP_ACTIVITY=$ACT/dsmac/activity/activity.tcl IR_OUT=$OUT IR_THREADS=2

The old split ran from the scripts as committed before this change, on the
same databases with 1 thread, in 4 min 13 s. The new split took 3 min 46 s
on 1 thread and 3 min 59 s on 2 (about 2 min for the partition and 1.5 min
for the top). Each row of the first table that the two
splits do not give came from the new scripts with one step undone.

Output of the new split:

.. code-block:: text

   dsmac_group power 25.11 mW, 25.10 mW in the analysis
   dsmac_group VDD worst pin FILLER_24_2548 on Metal1 at (1228.8, 98.3) um, 0.804 mV
   dsmac_group VSS worst pin clkload16 on Metal1 at (1273.2, 819.9) um, 0.863 mV
   dsmac power 17.76 mW without its partitions, 116.00 mW in the analysis with them
   level        rail fed on      drop mV  drop %  limit %  result
   dsmac_group  VDD  TopMetal1     0.804   0.067      1.5  met
   dsmac_group  VSS  TopMetal1     0.863   0.072      1.5  met
   dsmac        VDD  TopMetal2     0.961   0.080      1.5  met
   dsmac        VSS  TopMetal2     0.844   0.070      1.5  met
   sum          VDD                1.765   0.147      3.0  met
   sum          VSS                1.707   0.142      3.0  met
   ir-split: dsmac: 160 cells (trunk_leaf_0, core_sram_tap_1_rep_2, core_tap_0_rep_2 ...) have supply pins on no net, so their 1.687 mW is not in the analysis
   IR SPLIT FAIL

Not checked
-----------

The split was not run through ``make signoff``. There, ``project-reports``
needs both sign-off runs to have finished, which a parallel make does not
ensure. Current density is not judged, and the workload's activity leaves
glitches out, as sign-off's does. Only the typical corner was analysed. The
top's figure with the 160 cells tied rests on the scratch copy until a top
database with them tied is built.

Strap removal traced
--------------------

The two bad grids above did not move the split because neither removal took
away metal that carries the standard cells' current. The analysis was
reading the grid it was given all along. We traced it on the release 1.0
databases (the ninth pass's clean-checkout build) with the strap removal
done inside the split's own session, so that the activity check still
compares the untouched database file and nothing is bypassed.

What the analysis reads
   ``analyze_power_grid`` builds each net from its special wires and vias
   and from the instances' own supply pin shapes, anew in every call (the
   split never passes ``-allow_reuse``). The pins count as metal. With every
   VDD ``Via1`` removed, ``check_power_grid`` lists cell pin pieces as
   unconnected Metal1 shapes, for example
   ``bbox = (5.2550, 135.8600) - (5.5800, 136.6950) on Layer Metal1``.

Metal1 rails
   A standard cell's VDD and VSS pins are Metal1 strips 0.44 um high along
   its top and bottom edges, the same place and width as the grid's
   followpin rail, and the fill cells close every gap in a row. Removing the
   199 VDD rails therefore leaves the same Metal1 on the net, and the voltage
   map of all 116,549 VDD pins came out byte for byte the same as the intact
   one. The row of cell pins carries the current in silicon as well, so the
   result is right, and the experiment removed nothing.

Metal5 straps
   In the partition, Metal5 holds only the SRAM grid (17 straps a net, over
   the two SRAMs' Metal4 supply pins) and the landing pads of the stacked
   vias. Every standard cell is fed from the TopMetal1 straps straight down
   the stacks to Metal1, past Metal5 without using its straps. The SRAMs draw
   0.045 mW, and they stay on the grid without the straps (the connectivity
   check passes), we take it through the stacks that land where a TopMetal1
   strap lies right over an SRAM supply pin. Three pins moved (the channel
   buffer SRAM's two supply pins and one fill cell), by at most 7 uV; the
   worst pin, among the standard cells, did not.

TopMetal1 straps
   These are the partition's supply pins, which the split and sign-off's
   ``ir`` take as ideal sources. A strap removed with its pin leaves the
   Metal1 rows between its neighbours fed from 151.2 um apart instead of
   75.6 um, which is the change the split must see.

Fix
~~~

The analysis is unchanged. The experiment is now part of the split:
``scripts/ir_split.py --remove LEVEL:NET:LAYER:PLACE`` removes the named
straps of one net and layer (PLACE in um across the straps, or ``all``) in
the session before the analysis, takes a strap's block pin box with it, and
prints how many wires and pins went. With ``--baseline`` it compares each
rail with the intact split's ``summary.json`` and fails when a rail that
lost straps reads no higher drop. ``make ir-strap-test`` runs it after
``make ir-split``, by default without the partition's VDD strap at
x = 1190 um, one of the two beside the worst VDD pin. A removal that matches
no wire stops the session.

.. list-table:: Partition VDD, workload activity (25.11 mW), worst static drop
   :header-rows: 1

   * - grid
     - removed
     - worst VDD pin
     - VDD drop
     - result
   * - intact (``make ir-split``)
     - none
     - (1228.8, 98.3) um
     - 0.811 mV (0.068%)
     - IR SPLIT PASS
   * - without the TopMetal1 strap at x = 1190 um
     - 1 wire, 1 pin box
     - (1228.8, 98.3) um
     - 1.561 mV (0.130%), +92.5%
     - IR STRAP TEST PASS
   * - without every VDD wire on Metal5
     - 2,982 wires (17 straps, 2,965 via pads)
     - (1228.8, 98.3) um
     - 0.811 mV, +0.0%
     - IR STRAP TEST FAIL
   * - without every VDD Metal1 rail
     - 199 wires
     - (1228.8, 98.3) um
     - 0.811 mV, +0.0%
     - IR STRAP TEST FAIL

The VSS rail, the top and the VSS sum stay as they were in every row; the
VDD sum rises from 1.797 to 2.547 mV with the TopMetal1 strap gone. Lines
of the strap test:

.. code-block:: text

   dsmac_group grid without VDD TopMetal1 at 1190: 1 wires and 1 block pins removed
   dsmac_group VDD worst pin FILLER_24_2548 on Metal1 at (1228.8, 98.3) um, 1.561 mV
   level        rail  intact mV  altered mV  change %
   dsmac_group  VDD       0.811       1.561     +92.5
   dsmac_group  VSS       0.857       0.857      +0.0
   sum          VDD       1.797       2.547     +41.7
   IR STRAP TEST PASS

Commands, with the release build read in place and every output in a
scratch folder ``OUT``:

.. code-block:: text

   make ir-split BUILD_DIR=$RELEASE/build IR_OUT=$OUT/ir_func
   make ir-strap-test BUILD_DIR=$RELEASE/build IR_OUT=$OUT/ir_func IR_STRAP_OUT=$OUT/strap_tm1
   make ir-strap-test BUILD_DIR=$RELEASE/build IR_OUT=$OUT/ir_func IR_STRAP_OUT=$OUT/strap_m5 \
     IR_STRAPS=dsmac_group:VDD:Metal5:all
   make ir-strap-test BUILD_DIR=$RELEASE/build IR_OUT=$OUT/ir_func IR_STRAP_OUT=$OUT/strap_m1 \
     IR_STRAPS=dsmac_group:VDD:Metal1:all

Each took 4.5 to 6 minutes on 2 threads. Without an intact split in
``IR_OUT``, make stops before the analysis (``ir-strap-test:
.../summary.json is missing; make ir-split writes it``); the split writes
that summary only when it passes on an untouched grid. The intact split reads 0.811 and
0.857 mV in the partition and 0.986 and 1.030 mV in the top, the figures of
the ninth pass's ``make ir-split``.

Not checked: a top strap set (TopMetal2) was not removed, and neither was a
VSS set. The partition's TopMetal1 straps are ideal in the partition's own
analysis. In the top's, the voltage map gives each partition one node a net,
at its centre, and how the top spreads a partition's current along those
straps was not examined.
