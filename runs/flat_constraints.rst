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

Third pass against the hierarchical sign-off
--------------------------------------------

In the third pass the flat check failed where the top's sign-off with the
partition views met timing (func setup +0.072 ns at slow, shift hold +0.059
ns at fast) and the partition alone read -0.043 ns. We ran the four flat
sessions again on the third-pass databases, with the same netlists and
sign-off parasitics as the third pass's own run, and compared the worst flat
paths with the top's sign-off paths of the same endpoints. Those came from a
session that loads the top's database with the partition's Liberty view and
sign-off's parasitics, which gives sign-off's slack to the picosecond
(``scan_out[41]`` +1.3395 ns, ``u_config_bridge/read_data[5]`` +1.6384 ns).

Causes
~~~~~~

Kit Liberty
   ``flat_load.tcl`` read the standard cells from the kit's ``libs.ref``
   (revision 0.1.4), while the flow, the partition views and sign-off read
   the platform copy in the flow's folder (revision 0.1.3). The tables differ
   by one to two percent, and that alone made 164 of the 183 failing
   endpoints at slow. The ctl path from ``u_reseq/g_state[5].state_entry[35]`` to
   ``u_registers/s_axil_rdata[28]`` read -0.071 ns flat against +0.144 ns in
   sign-off, and reads +0.1440 ns flat on the platform file. The func fast
   hold miss (``u_reseq/link_target[6]`` into ``A_DIN[21]`` of the
   descriptor store, -0.002 ns) reads +0.0674 ns, as in sign-off. This was
   an error of the flat check.

Reference register of the port budgets
   ``at_mean_arrival`` picks the register nearest the clock's mean arrival
   among the registers that the session sees. The top's sign-off sees only
   the top's own registers, since the partitions and SRAMs are macros there,
   but the flat session also saw every register inside the partitions. At
   slow in func the top's core budgets counted from
   ``u_group3/u_bpi_decrypt/mask[110]`` (4.886 ns) instead of
   ``u_reseq/sweep_index[0]`` (4.805 ns). The grp budgets counted from a
   register inside each partition, where sign-off, which finds no top
   register on grp0 to grp3, counts from the clock's edge. The flat check
   read the same constraint line with a different result.

Partition views without the partition's own tree
   The views are written from the constraints saved at placement, which have
   no propagated clocks, so every clock-to-output arc of the partition starts
   at its clock pin and leaves out its own core tree. The top's sign-off and
   its ECO therefore see every partition output about 2 ns early. This is a
   real miss that sign-off cannot see. The two worst such paths at slow, in
   ns, from the top's sign-off to the flat run:

   .. list-table::
      :header-rows: 1

      * - Step
        - ``scan_out[41]``
        - ``u_config_bridge/read_data[5]``
      * - Top sign-off with the views
        - +1.339
        - +1.638
      * - Clock at ``u_group3/core_clk`` (2.755 ns in both)
        - 0.000
        - 0.000
      * - Partition's core tree behind the pin, not in the view
        - -1.971
        - -2.032
      * - View arc against the partition's netlist to the pin
        - -0.001
        - -0.009
      * - First top stage after the pin (boundary parasitics)
        - -0.023
        - -0.011
      * - Flat, platform Liberty and sign-off's reference register
        - -0.655
        - -0.413
      * - Flat in the third pass (kit Liberty, flat reference register)
        - -0.692
        - -0.564

   .. code-block:: text

      top sign-off, view arc
                          0.0309    0.0015    2.7545 ^ u_group3/core_clk (dsmac_group)
           2    0.1052    0.6714    1.9068    4.6613 ^ u_group3/scan_out[5] (dsmac_group)
      flat
                          0.0333    0.0016    4.7250 ^ u_group3/u_group_config/said_value[215]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
           3    0.0722    0.4617    0.6389    5.3639 ^ u_group3/u_group_config/said_value[215]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
           2    0.1052    0.6733    1.2692    6.6331 ^ u_group3/hold20632/X (sg13g2_dlygate4sd3_1)

   Eleven endpoints miss this way at slow: the core chain ends of
   ``u_group3`` at ``scan_out[36]`` to ``scan_out[45]`` and of ``u_group2``
   at ``scan_out[26]`` (down to -0.655 ns against the 4.167 ns budget), and
   ``u_group3/cfg_read_valid`` into ``u_config_bridge/read_data[5]``
   (-0.413 ns). In the last one the partition's port is driven by the hold
   delay cell ``hold20131`` (1.30 ns into 158 fF of the top's wire). The
   remaining eight failing endpoints are the partition's own
   ``u_bpi_decrypt/result_data[64]`` and ``[34]`` at every instance, -0.043
   ns and -0.037 ns, as in the partition's sign-off. The same views give the
   input pins hold arcs that are short by the tree, so the top's hold check on
   the partition inputs is optimistic by it too. The fix is in the view
   session, which must propagate the clocks once the level is routed. The top's
   ECO and sign-off then have to be run on the new views.

Demodulator inputs in shift
   The top's shift constraints give ``demod*`` 0 ns of hold against the scan
   clock's mean arrival. In shift the grp root of each partition takes
   ``scan_clk`` from the partition's own pin, and the top routes that pin as
   a plain net, so ``u_group2`` and ``u_group3`` clock their ingest pin flops
   at about 7.1 ns against the top's mean of 4.6 ns:

   .. code-block:: text

           4    0.3850    2.4257    2.0370    3.9421 ^ wire17527/X (sg13g2_buf_1)
           2    0.1662    1.0505    1.5231    5.4652 ^ u_group3/input2218/X (sg13g2_buf_1)
           2    0.0431    0.1838    0.6513    6.1165 ^ u_group3/u_grp_clock_mux/u_cell/X (sg13g2_mux2_2)

   The top's sign-off never times these pins in shift, because the view
   relates them to ``grp_clk``, which the top holds at 0. No demodulator bit
   is captured while the chains shift, though. In a shift session the 176
   ``demod`` ports reach 176 timing endpoints, all of them ``D`` pins of
   ingest pin flops (``sg13g2_sdfrbpq_1``) with ``SCE`` at 1, and otherwise
   only 132 antenna diodes. The intent is
   therefore no timing requirement in shift, and the constraints should say
   so with a false path and its proof. That is a constraint change, so
   nothing was added to the flat scripts for it.

Other shift misses
   With the demod inputs set aside, one miss is left at each corner, and the
   top's sign-off sees neither. At slow, ``scan_in[35]`` reaches the first
   flop of chain 11 of ``u_group2``
   (``u_buffer_writer/g_read_sync[2].u_read_sync/data_out[2]``, ``SCD``) at
   6.432 ns against a clock at 7.078 ns, -0.328 ns. That is a real shift
   path, whose clock comes late over the same ``scan_clk`` net. At fast,
   ``u_registers/access_word[9]`` into ``u_group1/u_group_config/key_write``
   holds -0.012 ns, where the top's sign-off reads +0.857 ns on the view's
   hold arc at ``u_group1/cfg_address[9]``, which is short by the
   partition's tree as above. This path ends on a ``D`` pin, which
   ``scan_en`` deselects in shift, but no constraint says so.

Changes
~~~~~~~

``scripts/flat_load.tcl`` reads the standard-cell Liberty from
``$FLOW_HOME/platforms/ihp-sg13g2/lib``, the folder that the flow and
sign-off read, and stops with exit code 2 when ``FLOW_HOME`` is not set or
the file is missing. The SRAMs still come from the kit, as in the flow.

While the top's SDC is read, the clock pin of every register inside a
partition and of every SRAM is held at 0 by case analysis, and released
afterwards. ``at_mean_arrival`` then picks its register among the top's own,
as sign-off does, and a clock that reaches only partition registers (grp0 to
grp3) gets no reference register and counts from its edge. ``set_disable_timing`` on those pins was tried
first and left the reference unchanged, because a disabled clock pin still
has an arrival. ``scripts/flat_timing.tcl`` prints the reference registers
and the Liberty file in the report header:

.. code-block:: text

   Constraints        /work/main/constraints/dsmac_func.sdc
     reference  core budgets from u_reseq/sweep_index[0]$_DFF_PN0_/CLK
     reference  ctl budgets from u_registers/context_dsid[44]$_DFFE_PN0P_/CLK
   Liberty            /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

Every session picks the register that the top's sign-off of the same mode
and corner picked (``u_buffer/u_frame_queue/entries[204]`` and
``u_registers/context_dsid[64]`` at fast in func,
``u_buffer/u_writer/channel_head[72]`` and ``channel_word[19]`` in shift).

Proposed constraint
~~~~~~~~~~~~~~~~~~~

The shift constraints of both levels would get a false path from the
demodulator ports, each with its reason:

.. code-block:: tcl

   # dsmac_shift.sdc
   set_false_path -from [get_ports demod*]

   # dsmac_group_shift.sdc
   set_false_path -from [get_ports {demod_data* demod_valid* demod_sync* demod_error*}]

It is a false path inside one clock, so it needs a proof before it goes in:
with ``scan_en`` and ``scan_mode`` tied high in the final netlists, no
register's next state and no output may depend on a ``demod`` bit. The
structural check above is not that proof. The flat sessions below were run
on a copy of the constraints with these lines, by setting ``PROJECT_ROOT``.

Commands
~~~~~~~~

Each session was run on two threads as ``make flat-timing`` runs it, with
the netlists and parasitics of the third pass given by the variables of
``flow/reports.mk`` (as in the commands above). The "before" sessions ran
the scripts as committed, on the current constraints.

Results
~~~~~~~

Worst slack in ns, with the number of failing endpoints in parentheses.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Hold, proposed constraint
     - Result after
   * - func, slow
     - -0.692 (183)
     - -0.655 (19)
     - +0.164
     - +0.298
     - not run
     - FAIL, setup
   * - func, fast
     - +1.957
     - +1.935
     - -0.002 (1)
     - +0.067
     - not run
     - PASS
   * - shift, slow
     - +16.012
     - +15.884
     - -1.453 (89)
     - -1.370 (89)
     - -0.328 (1)
     - FAIL, hold
   * - shift, fast
     - +20.958
     - +20.872
     - -0.481 (105)
     - -0.461 (89)
     - -0.012 (1)
     - FAIL, hold

The top's sign-off of the third pass read func hold +0.298 ns at slow, as
the flat run now does. The sessions took 162 to 275 s each.

Bad inputs
~~~~~~~~~~

With ``FLOW_HOME`` unset, and with it pointing to an empty folder, the
session stopped at once with exit code 2:

.. code-block:: text

   ERROR: FLOW_HOME is not set
   ERROR: input .../flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib is missing

Open points
~~~~~~~~~~~

* Func setup at slow fails on the eleven partition outputs above, a real
  miss of the layout. The views must carry the partition's tree, and then
  the top's ECO has to close these paths.
* The top routes ``scan_clk`` to the partitions' ``scan_clk`` pins as a
  plain net (a ``sg13g2_buf_1`` into 385 fF, 2.4 ns of slew at slow), which
  puts the grp roots of ``u_group2`` and ``u_group3`` about 2.5 ns behind
  the top's registers in shift. It needs a clock driver that lands these
  pins with the core trunk. The views have no ``scan_clk`` arcs, so only the
  flat check times the partitions' grp side in shift.
* The demod false path waits for its proof.
* The Gray and clock reports read the same loader. At slow they ran with it
  and moved by at most 4 ps (Gray: worst bit 2.327 ns, spread 1.994 ns, FAIL
  as before; clock: core and ctl 4.167 to 4.714 ns, skew 0.547 ns, MISS as
  before). The Gray report at fast and the typical corner were not run.
