ABC script
==========

The flow first mapped both levels with ABC's area script, which maps for
delay despite its name. The partition then came out at 40,510 cells without
buffers, against a locked ceiling of 36,000 placed cells, while its worst
logic path met the placement target with room to spare. The same RTL of both
levels was therefore placed once more with the speed script
(``ABC_AREA=0``), everything else equal.

.. list-table::
   :header-rows: 1

   * - partition
     - area script
     - speed script
   * - cells after synthesis, without buffers
     - 40,510
     - 33,027
   * - cell area without buffers (um2)
     - 685,431
     - 679,874
   * - placed instances
     - 48,884
     - 41,640
   * - reg-to-reg core, worst slack (ns)
     - +0.246
     - -0.071
   * - reg-to-reg grp, worst slack (ns)
     - +10.320
     - +10.620
   * - SRAM read, worst slack (ns)
     - +0.847
     - +0.847

The top, placed the same way on the partition views of the speed-script
partition, gave the same picture and a better core path:

.. list-table::
   :header-rows: 1

   * - top
     - area script
     - speed script
   * - cells after synthesis, without buffers
     - 20,349
     - 14,336
   * - placed instances
     - 28,619
     - 21,852
   * - reg-to-reg core, worst slack (ns)
     - -0.130
     - +0.319
   * - SRAM read, worst slack (ns)
     - +0.991
     - +0.991

The speed script gives 18% fewer cells in the partition and 30% fewer in the
top, for about 1% less area. It costs the partition's core 0.32 ns of its
worst logic path, which stays inside the target of -0.42 ns at placement,
and gains the top's 0.45 ns. Both levels are now mapped with the speed
script. Every run fails the same way on ``scan_en``, which neither script
touches.

A full rebuild of both levels with ``make group-place group-views top-place``
then reproduced the speed-script figures above to the last digit, in 26
minutes on eight threads.
