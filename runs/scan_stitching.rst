Scan stitching
==============

Scan flops are swapped in at the floorplan and tagged with their clock
domain. ``scan_stitch.tcl`` then builds the chains right after global
placement, so that the repair stage buffers the chain nets with the rest.
Each domain's flops are cut into equal slabs along the die's long axis, one a
chain, and each slab is walked as a U that opens toward its scan pins. No
chain leaves its domain, so no lockup latch was needed.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - lengths (flops)
     - scan flops
     - chain wire, Manhattan
   * - partition
     - 10 core, 2 grp
     - core 716 and 717, grp 311
     - 7,787
     - 126.6 mm
   * - top, own chains
     - 10 core, 2 ctl
     - core 429 and 430, ctl 145 and 146
     - 4,590
     - 102.2 mm

Stitching cost the partition little, on the same floorplan and settings:

.. list-table::
   :header-rows: 1

   * -
     - without stitching
     - with stitching
   * - repair buffers
     - 1,446 in 2 nets
     - 1,468 in 22 nets
   * - cell area
     - 1,080,402 um2
     - 1,080,540 um2
   * - HPWL after detailed placement
     - 1,867.8 mm
     - 1,925.8 mm
   * - worst setup slack
     - -0.06 ns
     - -0.04 ns

The shift simulation (``scripts/scan_shift.py``) passed on the partition's
netlist after its tree (43 s) and on a trial top with four partition copies
(60 chains, 35,738 flops, 4.8 min). It failed as it should on a netlist with
chain 6 cut before flop 400 ("no 1 came out of scan_out[6]"), and on chains 2
and 3 crossed at flop 300 (121 of 1,332 bits wrong on each). Without a 0.1 ns
output delay on the flop models, Icarus read chain 6 of the netlist after the
tree as 713 flops instead of 716, so the script writes that delay into its
copy of the cell models.
