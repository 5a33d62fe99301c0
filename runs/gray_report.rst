Gray-bus and synchronizer report, release 1.0
==============================================

This is the hand-off's Gray-bus and synchronizer report, from ``make
gray-report`` as ``make signoff`` ran it in the ninth pass on the
clean-checkout build (runs/ninth_pass.rst; both levels signed off, release
1.0). The full reports are ``build/reports/gray_slow.rpt`` and
``gray_fast.rpt``, and ``make handoff`` copies them into the hand-off folder.
Every one of the 32 buses and 26 other synchronizers passes at both corners.
The bus table below was first written from the seventh pass's databases (the
partition of the fifth pass and the top's run 7c); we compared it by script
with the ninth pass's reports, every bus at all four partitions: each
delay, spread and slack at both corners is the same to the picosecond, as
the partition's layout is. Of the other synchronizers, the partitions' read
the same too; the top's two reset synchronizers, on the top's new layout,
moved from 6.976 to 7.002 ns (core) and 15.096 to 15.091 ns (ctl), and the
excerpt below gives the ninth pass's lines.

How the figures are measured
----------------------------

Both levels are read flat in OpenSTA: the top's netlist and the partition's
netlist at each of the four instances, both written from the final databases
with every cell, with sign-off's parasitics of the corner (maximum RC at
slow, minimum RC at fast), the top's functional constraints and the
partition's at each instance. Clocks are propagated through the routed
trees.

* A bus is the eight ``sync_2ff`` first stages of one pointer: ``read N`` is
  the read pointer of channel N, launched on core and caught on the group
  clock, and ``write N`` the write pointer, launched on the group clock and
  caught on core.
* A bit's delay is the late arrival at the first stage's D pin minus the
  late arrival of the clock at the launching flop's clock pin, on the worst
  setup path into that pin. It is the wire and cell delay of the bit alone,
  without either tree, so bits of one bus compare directly. The limit for a
  bit is 6.0 ns, from the requirements, which the constraints also state as
  the crossing bound.
* A bus's spread is its latest bit's delay minus its earliest. The limit is
  1.0 ns, from the requirements.
* A first stage's slack is the setup slack of the worst path from the first
  stage's Q to any flop on its own clock (the second stage). The limit is 75%
  of that clock's period, from the requirements: 6.250 ns on core, 12.500 ns
  on ctl and 13.485 ns on the group clocks.

Buses
-----

The four partitions read the same figures to the picosecond, so one row
stands for the bus in all four. Delay, spread and slack in ns.

.. list-table::
   :header-rows: 1

   * - bus
     - clocks
     - slow delay
     - slow spread
     - slow slack (limit)
     - fast delay
     - fast spread
     - fast slack (limit)
   * - read 0
     - core > grp
     - 0.322 to 0.472
     - 0.150
     - 16.825 (13.485)
     - 0.134 to 0.195
     - 0.061
     - 17.218 (13.485)
   * - read 1
     - core > grp
     - 0.326 to 0.425
     - 0.098
     - 16.233 (13.485)
     - 0.136 to 0.179
     - 0.043
     - 16.982 (13.485)
   * - read 2
     - core > grp
     - 0.334 to 0.434
     - 0.100
     - 16.197 (13.485)
     - 0.139 to 0.182
     - 0.043
     - 16.974 (13.485)
   * - read 3
     - core > grp
     - 0.330 to 0.419
     - 0.089
     - 16.793 (13.485)
     - 0.137 to 0.177
     - 0.039
     - 17.206 (13.485)
   * - write 0
     - grp > core
     - 0.332 to 0.410
     - 0.078
     - 7.387 (6.250)
     - 0.139 to 0.171
     - 0.032
     - 7.808 (6.250)
   * - write 1
     - grp > core
     - 0.338 to 0.425
     - 0.087
     - 7.399 (6.250)
     - 0.140 to 0.178
     - 0.038
     - 7.798 (6.250)
   * - write 2
     - grp > core
     - 0.338 to 0.410
     - 0.072
     - 7.418 (6.250)
     - 0.140 to 0.170
     - 0.030
     - 7.816 (6.250)
   * - write 3
     - grp > core
     - 0.325 to 0.421
     - 0.096
     - 7.383 (6.250)
     - 0.136 to 0.178
     - 0.042
     - 7.804 (6.250)

The slack column is the worst bit of the bus. In the third pass, bit 6 of
write pointer 0 reached 1.791 to 2.331 ns (spread up to 1.995 ns), because
the partition's port buffer on ``scan_out[11]`` drove its first stage from
the die edge. The partition's last ECO round now gives the first stage back
to the pointer flop (record ``fourth_pass``), and the bit reads about 0.4 ns
like its neighbours.

Other synchronizers
-------------------

The reset synchronizers and the single-bit ``sync_2ff`` of each partition
(``u_core_reset_sync``, ``u_grp_reset_sync``, ``u_core_seen_core``,
``u_core_seen_grp``, ``u_grp_seen_core``, ``u_grp_seen_grp``) and the top's
``u_core_reset`` and ``u_ctl_reset``, at slow:

.. code-block:: text

   clock       slack    limit  result first_stage
   core        7.002    6.250  met    u_core_reset/first_stage$_DFF_PN0_
   ctl        15.091   12.500  met    u_ctl_reset/first_stage$_DFF_PN0_
   core        7.099    6.250  met    u_group0/u_core_reset_sync/first_stage$_DFF_PN0_
   core        7.470    6.250  met    u_group0/u_core_seen_core/first_stage$_DFF_PN0_
   grp0       16.865   13.485  met    u_group0/u_core_seen_grp/first_stage$_DFF_PN0_
   grp0       16.414   13.485  met    u_group0/u_grp_reset_sync/first_stage$_DFF_PN0_
   core        7.471    6.250  met    u_group0/u_grp_seen_core/first_stage$_DFF_PN0_
   grp0       16.864   13.485  met    u_group0/u_grp_seen_grp/first_stage$_DFF_PN0_

The other three partitions repeat u_group0's lines with their own group
clock.

.. code-block:: text

   gray slow: 32 buses, worst bit 0.472 ns, worst spread 0.150 ns, 26 other synchronizers, 0 problems  PASS
   gray fast: 32 buses, worst bit 0.195 ns, worst spread 0.061 ns, 26 other synchronizers, 0 problems  PASS

Not covered: the typical corner, and the shift mode, in which the
synchronizers carry no data.
