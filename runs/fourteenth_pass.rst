Fourteenth pass: the top's capacitance margin, both levels signed off on the new trees
=======================================================================================

This pass built both levels from an empty build folder in one make call, in a fresh clone:

.. code-block:: text

   make -j2 signoff FLOW_THREADS=14 JOBS=8      17:30:04 to 20:06:23 (UTC, 2026-12-25)

The call started on e81f27b. At 17:37, while both levels were still in synthesis, the clone was moved to fb2ec04,
which changes only the top's electrical round (``flow/scripts/eco_electrical.tcl``, ``flow/eco_top.mk``) and the
build notes, and the stamps of that round and of sign-off's sources were written again from it
(``make $PWD/build/stamps/top_eco_electrical $PWD/build/stamps/signoff_sources``). No stage had read the changed
files by then: the top's electrical round ran at 19:17 from fb2ec04's script with ``ECO_CAP_MARGIN`` at its default
of 10, which the make call already running could not pass, and which is the value that ``flow/eco_top.mk`` of fb2ec04
passes. The partition's inputs are the same in both commits. The clone held no lock folder beside it, so sign-off's
lock check was not applicable; the two locked limit files are byte for byte those of the checkout that this record
was written in.

The log ends with the hand-off's manifest and holds no make error; the exit status itself was not captured. Times,
read from the results' file times:

- Partition: detailed route done 17:54, ECO rounds 17:55 to 18:30, final database and views 18:33 to 18:35, sign-off
  18:35 to 19:06.
- Top: detailed route done 18:23. ECO rounds: views 18:35, shift 18:41, functional 19:00, setup 19:17, electrical
  19:23, last hold 19:26, last antennas and finishing 19:28; sign-off ended 19:45. ``make project-reports`` and
  ``make handoff`` followed, as ``make signoff`` runs them.

Why the top's electrical round left wire16862
---------------------------------------------

The electrical round (``flow/scripts/eco_electrical.tcl``) took the nets to mend from
OpenSTA's ``report_check_types -max_slew -max_capacitance -violators``. In this pass the round read, on the setup
round's extraction at slow:

.. code-block:: text

   eco_electrical: wire16862/X drives 0.6008 of 0.6000 pF (100.1%)
   eco_electrical: wire16863/X drives 0.5982 of 0.6000 pF (99.7%)
   eco_electrical: place11726/X drives 0.5886 of 0.6000 pF (98.1%)

so the pin that sign-off failed in the thirteenth pass was over its limit, by the same 0.8 fF, when that round ran,
and the violator report of the same session listed slew misses only, no capacitance section. A probe on three
buffers with port loads (``sg13g2_buf_2`` at 0.6008 pF, ``sg13g2_buf_1`` at 2.0 pF, slow Liberty; OpenROAD 26Q2)
shows why:

.. code-block:: text

   report_check_types -max_capacitance -violators -digits 4
   b2/X      0.3000    2.0000   -1.7000 (VIOLATED)

   report_check_types -max_capacitance -max_count 100 -digits 4
   b2/X      0.3000    2.0000   -1.7000 (VIOLATED)
   b1/X      0.6000    0.6008   -0.0008 (VIOLATED)
   b3/X      1.2000    0.0500    1.1500 (MET)

With ``-violators`` the report leaves out a capacitance miss of 0.8 fF that its full listing marks as violated; at
0.62 pF the same pin is listed. Sign-off counts it. The probe ran by hand and is not kept as a test.

The round now reads the full capacitance listing (``-max_count``, four digits), stops on any line it does not read
(seen to stop on a garbled line in a probe of the same kind), and takes every driver above 90% of its limit
(``TOP_ECO_CAP_MARGIN``, the margin that the other rounds give ``repair_design``) to its size step: the next buffer or
inverter size, or a ``sg13g2_buf_8`` by a logic cell's pin. Clock tree pins and the largest sizes are left alone and
logged. Its slew list still comes from the ``-violators`` report, so a slew miss of the same smallness would be left
as the capacitance miss was; sign-off's slew items pass at every corner in this pass.

The electrical round of this pass
---------------------------------

Excerpt of its log; the slew list, the other eight near-limit pins and the six lines of the new buffers are left out:

.. code-block:: text

   eco_electrical: 2 nets over their slew or capacitance limit
   eco_electrical: 22811 driver pins read for capacitance
   eco_electrical: 11 nets within 10% of their driver's capacitance limit and over no limit
   eco_electrical: net3790, 3365 um of wire for 3156 um between its pins, 3365 um to its farthest load, 1 repeaters: 2496 um at (5338, 360)
   eco_electrical: wire16991 on net16984, sg13g2_buf_1 to sg13g2_buf_2
   eco_electrical: wire16992 on net16985, sg13g2_buf_1 to sg13g2_buf_2
   eco_electrical: wire16862 on net16855, sg13g2_buf_2 to sg13g2_buf_4
   eco_electrical: wire16863 on net16856, sg13g2_buf_2 to sg13g2_buf_4
   eco_electrical: place11726 on net11724, sg13g2_buf_2 to sg13g2_buf_4
   eco_electrical: place13188 on net13186, sg13g2_buf_1 to sg13g2_buf_2
   eco_electrical: wire16861 on net16854, sg13g2_buf_2 to sg13g2_buf_4
   eco_electrical: 7 drivers resized, 6 given a buffer
   eco_electrical: 30 nets to route again

The six buffers went behind six register outputs at 90.8% to 95.2% of their 300 fF limit
(``u_buffer/u_writer/write_data[51]`` and ``[52]``, ``u_buffer/u_bank0/read_data[36]``,
``u_buffer/u_bank1/read_data[16]`` and ``[40]``, ``u_buffer/u_bank3/read_data[1]``).

Partition: SIGNOFF PASS
-----------------------

``signoff run signoff/dsmac_group.toml``: SIGNOFF PASS, 28 checks passed. Every figure below equals the thirteenth
pass's: power 17.851 mW (goal at most 19.0), func setup slow +0.105 ns, shift hold slow +0.083 ns, clock slew worst
112.9 ps, cell area 950,094 um2. It recorded 216 excepted endpoints.

Top: SIGNOFF PASS
-----------------

``signoff run signoff/dsmac.toml``: SIGNOFF PASS, 29 checks passed (not applicable: lock, frozen, rebuilt, faults,
record).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - Fourteenth pass
     - Thirteenth pass
   * - Worst capacitance at slow, func and shift (limit per pin)
     - ``u_buffer/u_bank3/read_data[63]$_DFF_P_/Q`` 267.1 fF of 300, no pin over
     - ``wire16862/X`` 600.8 fF of 600, 1 pin over
   * - Worst slew at slow
     - 0.4063 ns of 0.5952 (an SRAM's ``A_MEN``), no pin over
     - no pin over
   * - Power of the top with its partitions on the workload (goal at most 92.0 mW)
     - 86.113 mW (goals check: pass)
     - 86.113 mW
   * - func setup slow / typ / fast
     - +0.125 / +2.076 / +2.652 ns
     - +0.134 / +1.602 / +2.397 ns
   * - func hold slow / typ / fast
     - +0.175 / +0.094 / +0.037 ns
     - +0.175 / +0.094 / +0.041 ns
   * - shift hold slow / typ / fast
     - +0.175 / +0.094 / +0.037 ns
     - +0.175 / +0.094 / +0.041 ns
   * - static IR drop, VDD / VSS
     - 0.058% / 0.055%
     - 0.058%
   * - DRC; router violations; antenna
     - 0; 0; 0 nets
     - 0; 0
   * - placed cells; die area
     - 25,888; 11,107,466 um2
     - 25,880; 11,107,466 um2
   * - mutants caught; control mutants
     - 86.7%; 100%
     - 86.7%; 100%

The worst fast hold, +0.037 ns, ends at ``u_buffer/u_writer/write_data[51]``, one of the registers that took a
buffer in the electrical round.

Project reports and hand-off
----------------------------

``make signoff`` ran them after both sign-off runs, each reporting PASS in the log:

.. list-table::
   :header-rows: 1

   * - Report
     - Fourteenth pass
   * - x-propagation; scan shift at both levels (12 and 60 chains); scan proofs in func and shift
     - PASS
   * - flat timing, func slow / fast
     - setup +0.109 / +2.276 ns, hold +0.175 / +0.037 ns; shift hold slow +0.174, fast +0.037 ns
   * - clock report
     - core and ctl 4.347 to 4.925 ns, skew 0.579 ns; each grp 1.577 to 1.817 ns, skew 0.239 ns: met
   * - clock port registers
     - 530, worst offset from the mean 0.236 ns
   * - Gray pointer buses, slow / fast
     - worst bit 1.062 / 0.368 ns, worst spread 0.707 / 0.224 ns, 0 problems
   * - IR split, func (workload)
     - sum 0.103% (VDD) and 0.095% (VSS) of 3.0%; partition 0.045%, top 0.058% of 1.5%
   * - IR split, shift
     - sum 0.394% (VDD) and 0.404% (VSS); partition 0.328%, top 0.076% at most
   * - current density on the supply grids
     - worst ratio 0.1077 (partition VDD) and 0.1365 (top VDD), 0 unmatched
   * - floorplan check; power classes
     - all targets met; PASS at both levels (17.8514 and 86.1134 mW, equal to sign-off's)
   * - hand-off
     - 41 files with their manifest; LEF pins 0 faults at both levels; Liberty arcs 0 faults at each corner; hand-off
       SDC check 0 faults over 386,274 slacks

Not run in this pass
--------------------

The release runs of both levels (``make release``) were not run, so release 1.1 is not made.

Repeat from a clean clone of aab80c9
------------------------------------

A second ``make -j2 signoff FLOW_THREADS=14 JOBS=8`` ran from 20:13 in a fresh clone of aab80c9 with an empty build
folder, placed beside the locked limits so that sign-off's lock check applied. The partition gave SIGNOFF PASS with 29
checks and the top with 30, the lock check passing at both (0 of 221 locked files missing or changed). The electrical
round again read 11 nets within 10% and resized 7 drivers and buffered 6. Every item of both sign-off reports reads as
in the first build, apart from the coverage items, whose text differs past its first 90 characters (not read further),
and the top's levels item, which names the partition report's folder; the top's worst capacitance is again 267.1 fF of
300, and ``runs/signoff.csv`` came out equal to the committed one. Its project reports and hand-off were still running
when this record was written, at 22:57, and their result is not recorded.

Result
------

Both levels give SIGNOFF PASS on the new clock trees, with both power goals met. ``signoff/pending`` lists no item.
Sign-off's ``--record`` wrote both levels' figures into ``runs/signoff.csv``, which is committed with this record.
