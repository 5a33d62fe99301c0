Partition, first synthesis
==========================

The first synthesis of the full partition RTL (``make group-synth``) came out
at more than twice the planned size. Clock gates from the clockgate pass and
the kept unit hierarchy were in, and the netlist was mapped at the slow
corner with the area script of ABC.

.. code-block:: text

   dsmac_group: 44071 cells, 3331 of them buffers, 40740 without buffers against an estimate of 18000
   dsmac_group: cell area 672114 um2 without buffers, 780136 um2 with 7442 scan flops, macros 200139 um2
   dsmac_group: outline 1507.20 x 1258.74 um, aspect 1.197, utilization 51.7%

A later synthesis, after changes to the RTL, gave 46,245 cells,
3,490 of them buffers, so 42,755 without buffers.

The cells go mostly to registers. 7,442 flops take 361,000 um2 before scan
and 468,000 um2 after, about 60% of the logic. The largest units are these.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``u_bpi_decrypt`` (with ``u_aes``, ``u_des``)
     - 9,847
     - 2,114
   * - ``u_deframer``
     - 5,624
     - 923
   * - ``u_group_config``
     - 3,753
     - 904
   * - ``u_frame_output`` (with ``u_crc32``)
     - 2,982
     - 536
   * - ``u_buffer_writer``
     - 1,864
     - 404
   * - four ``u_block_queue``
     - 3,038
     - 1,152

Consequences for the flow. The floorplan is sized from this measurement, so
the partition grows to 1531 x 1278 um and the top to about 6240 um wide. The
locked cell ceiling of 36,000 is already passed without a single repair
buffer. The core domain held 6,617 scan flops, which gave chains of 1,103 flops on
the six core scan ports of the time against a limit of 800. The scan script
reported this (FLW-0904), and the chain check of the floorplan script failed
on it. Each level has since received twelve scan ports, ten of them on core,
so the 7,165 core flops of the current RTL make chains of 717.

Nothing of the RTL was changed by the flow. The figures are from the
synthesized netlist and count no clock tree or repair buffers.
