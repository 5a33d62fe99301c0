Thirteenth pass: both levels on the new clock trees, one make call from an empty folder
========================================================================================

This pass built commit bfc9546 (the new clock trees of both levels, and the ctl divider of run record *ctl captures in
RTL simulation*) from a fresh clone with an empty build folder, in one make call:

.. code-block:: text

   make -j2 signoff release FLOW_THREADS=14 JOBS=8      06:45:37 to 12:24:35 (UTC), exit status 2

The clone held no lock folder beside it, so sign-off's lock check was not applicable in this pass (its report: nothing
was compared). Times below are read from the make log.

- Partition: detailed route 07:09 to 07:46, then its ECO rounds (shift, functional, setup), finishing and views by
  09:30, sign-off and release run.
- Top: detailed route 08:17 to 08:58 with no router violation. ECO rounds: views and shift 09:32 to 09:48,
  functional 09:49 to 10:34, setup 10:35 to 11:23, electrical 11:24 to 11:39, hold 11:40 to 11:48, then the last
  antenna step and finishing, and sign-off, which ended at 12:24.

Make stopped at the top's failed sign-off, so the top's release run, ``make project-reports`` and ``make handoff`` did
not run in this pass.

Partition: SIGNOFF PASS
-----------------------

``signoff run signoff/dsmac_group.toml`` (as ``make signoff`` runs it): SIGNOFF PASS, 28 checks passed. The release run
of the partition passed with 29 checks.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - Thirteenth pass
   * - Power on the workload (goal at most 19.0 mW)
     - 17.851 mW: clock 6.380, sequential 8.649, combinational 2.777, SRAMs 0.045
   * - func setup slow / typ / fast
     - +0.105 / +0.878 / +1.300 ns
   * - func hold slow / typ / fast
     - +0.175 / +0.130 / +0.098 ns
   * - shift hold slow / typ / fast
     - +0.083 / +0.090 / +0.092 ns
   * - clock slew, worst
     - 112.9 ps
   * - core and grp arrival at slow (mean)
     - 2.033 and 1.726 ns
   * - static IR drop
     - 0.045%
   * - DRC; router violations
     - 0; 0
   * - mutants caught; control mutants
     - 100%; 85%

Top: SIGNOFF FAIL on one pin's capacitance
------------------------------------------

``signoff run signoff/dsmac.toml``: SIGNOFF FAIL, 28 checks passed, one failed (electrical). The electrical check's
capacitance item failed at the slow corner in both modes, on one pin:

.. code-block:: text

   capacitance/func/slow_1p08V_125C   1 pins over; worst wire16862/X 600.8 fF (at most 600)
   capacitance/shift/slow_1p08V_125C  1 pins over; worst wire16862/X 600.8 fF (at most 600)

``wire16862`` is an ``sg13g2_buf_2`` that the flow's design repair placed on a long wire. In the netlist it takes
``scan_in[44]`` after that port's input buffer and drives the ``scan_in`` pin of partition ``u_group3``. Slew, fanout
and every other corner's capacitance pass. Why the top's electrical round left this load was not examined in this
pass, and no ECO was run for it.

Every other check passed, among them the goals:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - Thirteenth pass
   * - Power of the top with its partitions on the workload (goal at most 92.0 mW)
     - 86.113 mW (goals check: pass)
   * - func setup slow / typ / fast
     - +0.134 / +1.602 / +2.397 ns
   * - func hold slow / typ / fast
     - +0.175 / +0.094 / +0.041 ns
   * - shift hold slow / typ / fast
     - +0.175 / +0.094 / +0.041 ns
   * - static IR drop
     - 0.058%
   * - DRC; router violations
     - 0; 0
   * - placed cells; die area
     - 25,880; 11,107,466 um2
   * - mutants caught; control mutants
     - 86.7%; 100%

Result
------

The partition is signed off on commit bfc9546 and meets its power goal. The top meets its power goal at sign-off but is
not signed off, because of the one pin above. ``signoff/pending`` lists no item, so no check of either level is
carried as open there.
