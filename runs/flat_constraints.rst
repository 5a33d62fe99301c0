Flat timing with the partition's own exceptions
================================================

Flat timing links the top's netlist with the partition's netlist at
``u_group0`` to ``u_group3`` and times the whole block in OpenSTA, one
session for each mode and corner (``make flat-timing``), with the Gray bus
and clock reports on the same loading (``make gray-report``, ``make
clock-report``). These runs read the second-pass databases (netlists written
from ``final.odb`` with every cell) and each level's sign-off parasitics:
maximum RC at the slow corner and minimum RC at the fast corner.

Causes
------

Missing partition constraints
   The session read only the top's SDC, plus four lines copied by hand from
   the partition's functional constraints (the 6.0 ns bound and the hold
   false path between core and each grp clock). In shift mode it had nothing
   of the partition's. The partition's shift constraints take the hold check
   off every ``*first_stage*/D`` and ``*second_stage*/D`` pin, but the flat
   run kept it, so Gray pointers failed hold into their synchronizers' first
   stages (-1.374 ns over 157 endpoints at slow, -0.807 ns over 181 at fast).

Completeness check on core in func
   The slack table was built from searches with ``-group_path_count 1``.
   OpenSTA puts a clock's register checks and its output checks in one path
   group, named after the clock, so each search returned only the worst end
   of that group. For core that end is an output check on a scan output
   (``scan_out[43]``, -2.018 ns at slow, +1.785 ns at fast). No ``core
   setup`` row was made, and the check reported ``no setup endpoint of clock
   core``. The table also printed only rows that had a worst value, so the
   failing core register endpoints were counted but left out of the table
   and the summary. At slow they were 245 endpoints down to -0.565 ns.

Gray report
   The report already finds 32 buses and prints 256 bit rows at both
   corners, so it was left as it was apart from a line naming both
   constraint sets. The second pass left an empty log and an older report at
   the fast corner, so only the slow figures were quoted. Both corners ran
   here.

Changes
-------

``scripts/flat_load.tcl`` now runs the partition's SDC for the mode once for
every instance, each time in a Tcl interpreter of its own. Object queries
(``get_pins``, ``get_cells``, ``get_nets``) are evaluated with the instance
as the current instance, so ``get_pins -hierarchical {*first_stage*/D ...}``
finds that partition's 72 pins. A partition clock stands for the top's
clocks at the loads of its clock pin inside the instance (core and grp0 at
``u_group0`` in func, scan in shift). False paths, path delays, multicycle
paths, case analysis and disabled arcs are issued with those objects. Any
exception that names a partition port is left out, as are the partition's
clocks, uncertainty, port delays, drivers, loads and derates, because the
top's constraints set those. Any other command, a pattern that matches
nothing, or an exception whose object list comes out empty stops the session
with exit code 2. The hand-copied lines are gone. The report header lists
what was issued and what was left out:

.. code-block:: text

   Partition SDC      /work/main/constraints/dsmac_group_shift.sdc at every partition
     u_group0   set_false_path -hold -to [72 objects: u_group0/u_buffer_reader/g_write_sync[0].u_write_sync/first_stage[0]$_DFF_PN0_/D ...]
     ...
     left out   set_case_analysis 1 [core_rst_n grp_rst_n]
     left out   set_case_analysis 1 [scan_en]
     left out   set_case_analysis 1 [scan_mode]
     left out   set_clock_uncertainty, set_driving_cell, set_input_delay, set_load, set_output_delay, set_propagated_clock, set_timing_derate

In ``scripts/flat_timing.tcl``, when a clock has no register setup (or hold)
row after the first searches, the script searches that clock's endpoints
further, starting with 64 per path group and taking 16 times as many each
round. It stops when a register check turns up or when a round returns fewer
ends than it asked for, which means that every end was seen. Every failing
endpoint now also sets the worst value of its key, so no key that has
failures can drop out of the table. The check itself is unchanged: every
clock of the mode must have a ``setup`` row and a ``hold`` row.

No clock-level exception reaches beyond the partitions. The core to grp0
bound, for example, is issued for the whole design, but no top register is
clocked by grp0 to grp3 (0 each in a probe session of the func loading).

Commands
--------

.. code-block:: text

   make flat-timing gray-report clock-report STA_THREADS=2 \
     FLAT_REPORT_DIR=<scratch>/reports \
     FLAT_GROUP_NETLIST=<snapshot>/reports/dsmac_group_final.v \
     FLAT_TOP_NETLIST=<snapshot>/reports/dsmac_final.v \
     FLAT_GROUP_SPEF_SLOW=<snapshot>/signoff/dsmac_group/parasitics/slow_1p08V_125C.spef \
     FLAT_GROUP_SPEF_FAST=<snapshot>/signoff/dsmac_group/parasitics/fast_1p32V_m40C.spef \
     FLAT_TOP_SPEF_SLOW=<snapshot>/signoff/dsmac/parasitics/slow_1p08V_125C.spef \
     FLAT_TOP_SPEF_FAST=<snapshot>/signoff/dsmac/parasitics/fast_1p32V_m40C.spef

The targets were run one after the other. The "before" runs used the scripts
as committed, on the same inputs and on the current top constraints, which
already take setup off the partitions' scan inputs in func.

Results
-------

Worst slack in ns, with the number of failing endpoints in parentheses.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Result before
     - Result after
   * - func, slow
     - -2.018 (24)
     - -2.018 (269)
     - +0.125 (0)
     - +0.125 (0)
     - FAIL, no setup endpoint of core
     - FAIL, setup
   * - func, fast
     - +1.785 (0)
     - +1.785 (0)
     - +0.010 (0)
     - +0.010 (0)
     - FAIL, no setup endpoint of core
     - PASS
   * - shift, slow
     - +17.393 (0)
     - +17.393 (0)
     - -1.374 (157)
     - +0.021 (0)
     - FAIL, hold
     - PASS
   * - shift, fast
     - +21.236 (0)
     - +21.236 (0)
     - -0.807 (181)
     - -0.097 (53)
     - FAIL, hold
     - FAIL, hold

The core register rows that were missing before now read as follows:

.. code-block:: text

   flat func  slow:  core  setup  -0.565  TNS -41.762  245 failing
   flat func  fast:  core  setup  +2.267

The Gray report gave the same figures before and after, because the
functional exceptions that it depends on are the same four per partition.
The clock report matches the second pass's own run:

.. list-table::
   :header-rows: 1

   * - Report
     - Slow
     - Fast
   * - Gray buses
     - 32 buses, 256 bits, worst bit 2.343 ns, worst spread 2.008 ns, FAIL
     - 32 buses, 256 bits, worst bit 0.799 ns, worst spread 0.659 ns, PASS
   * - Clocks
     - core and ctl 4.308 to 4.755 ns, skew 0.446 ns, PASS
     - not run (the targets are set at slow)

Run times on two threads, with the machine shared:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
   * - flat func slow, func fast
     - 223 s, 204 s
     - 231 s, 235 s
   * - flat shift slow, shift fast
     - 117 s, 150 s
     - 161 s, 137 s
   * - gray slow, gray fast
     - 179 s, 185 s
     - 204 s, 248 s
   * - clock slow
     - not run
     - 233 s

A first run of the new scripts lost its shift fast session with ``can't
read "ke_end": no such variable``, because ``flat_timing.tcl`` was edited
while the session was still reading it. The target failed as it should, and
every figure above comes from the later run of unchanged scripts.

Bad inputs
----------

A copy of the top's functional constraints was given one more clock,
``spare``, which times only the output ``ctl_phase`` and no register. The
session was run on it by setting ``PROJECT_ROOT`` to the folder of the copy:

.. code-block:: text

   flat func  fast setup WNS   -4.211 TNS     -4.211 (1)  hold WNS    0.010 TNS      0.000 (0)  unannotated 0/0  FAIL
     no setup endpoint of clock spare
     setup WNS -4.211 ns, TNS -4.211 ns over 1 endpoints
     no hold endpoint of clock spare

The session exited with code 1 after 188 s. The spare clock's only rows are
``output setup`` and ``output hold``, so neither counts as a register check.

A copy of the partition's shift constraints with ``*first_stage*/D`` changed
to ``*first_flop*/D`` stopped the session while it was loading (exit code 2,
124 s):

.. code-block:: text

   ERROR: .../constraints/dsmac_group_shift.sdc at u_group0: get_pins *first_flop*/D matches nothing

Open points
-----------

* Func setup at slow still fails. Of the 24 failing outputs, 18 are scan
  outputs driven by the partitions' chain ends across the die against the
  4.167 ns output budget (``u_group3`` down to -2.018 ns, ``u_group2`` to
  -0.756 ns, ``u_group0`` to -0.500 ns). The new false path in the top's
  constraints covers only the scan inputs. The other six are AXI4-Stream
  outputs from ``u_buffer/u_stream_out/shown_valid`` (``m_axis_tlast``,
  -0.230 ns). The 245 register endpoints come from the top (``u_buffer/u_frame_queue/read_pointer`` to
  ``u_reseq/walk_state``, -0.565 ns, and to the descriptor store's inputs,
  -0.559 ns) and from every partition (AES and DES into
  ``u_bpi_decrypt/result_data``, -0.441 ns). This change does not act on
  either.
* Shift hold at fast fails on 53 endpoints. 39 of them are demodulator inputs
  into the ingest pin flops of ``u_group3`` (35) and ``u_group2`` (4), down
  to -0.097 ns. These inputs get the top's minimum input delay of 0 ns at
  the scan clock's mean arrival, and the partitions' ingest flops sit about
  0.7 ns later on the scan tree. The other 14 are inside the top
  (``u_registers`` into ``u_reseq``, -0.026 ns, and one scan input, -0.011
  ns).
* The Gray spread at slow (bit 6 of write pointer 0 in every partition) is
  unchanged.
* The partition's ``*second_stage*/D`` pattern finds only the reset
  synchronizers' second stages, because the Gray synchronizers' second
  stages carry other names. The flat session applies the pattern exactly as
  the partition's sign-off does.
* The typical corner was not run, and the clock report was run at slow only.
