Top, placement and the SRAM capture registers
=============================================

The top places its own logic in the band between the partition row and the
SRAM row. Its first synthesis gave 26,050 cells, 2,161 of them buffers, so
23,889 without buffers against the planned 11,000, with 5,309 flops (4,794 on
core, 459 on ctl). The outline is 6244.8 x 1791.7 um (3.49:1), set by the
partition row, and the band of 305 um holds the top's cells at 20 to 23% (26 to 29%
once placed), well under the 60% that would call for another floorplan.

The first placement missed the SRAM reads, the one path class that the plan
gives no slack to spare:

.. code-block:: text

   SRAM read, core
      -0.207    6 cells  u_buffer -> u_buffer
              from u_buffer/u_bank3/u_macro/A_DOUT[53]
              to   u_buffer/u_bank3/read_data[53]$_DFF_P_/D

The data pin sat at x = 5372 um and its capture flop at x = 3492 um, pulled
toward the release logic by the gap, with four repeaters between them.
Placement regions along every SRAM's pin edge came next, three times:

* four rows shared with other cells, not aligned to the rows: the detailed
  placer left four capture flops outside their strips (DPL-0008),
* six whole rows shared with other cells: the reorder window's strip was
  filled to 108% after global placement, and the detailed placer ran for
  7.7 minutes without finishing before the run was stopped,
* three whole rows for the capture flops alone: global placement still left
  659 other cells in the descriptor store's strip (108% full), and the
  detailed placer stalled again.

The flow now fixes each capture flop before global placement, in one of the
two rows nearest its macro's pin edge, beside its pin. The macro placer
refuses fixed cells, so this happens right after it.

.. list-table::
   :header-rows: 1

   * - capture flops
     - SRAM read, core
     - detailed placement
   * - free
     - -0.207 ns
     - passed in 26 s
   * - regions of four rows, shared
     - not reached
     - four flops outside (DPL-0008)
   * - regions of six rows, shared
     - not reached
     - stopped after 7.7 min
   * - regions of three rows, their own
     - not reached
     - stopped while stalled
   * - fixed at the pins
     - +0.991 ns
     - passed

The run with the fixed capture flops first stopped in global placement, in
the placer's virtual repair on the scan enable (5,390 loads):

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin input3797/X: wire step options empty

``input3797`` is the port buffer of ``scan_en``. The net is now marked
untouchable for global placement only, and the repair stage buffers it
afterwards, where the flow also raises the enable's tree to
``sg13g2_buf_8`` (846 buffers at the top).

The last run used the RTL of that time (22,117 cells, 1,768 of them buffers,
so 20,349 without, and 4,646 flops) and the partition views of the partition's
last placement. Global placement took 426 s and the top through detailed
placement about 14 minutes, with 28,619 placed instances. At the slow corner:

.. code-block:: text

   WNS -16.315, TNS -57638.5, 4905 failing endpoints
   reg-to-reg      core              -0.130        3
   reg-to-reg      ctl               10.900        0
   SRAM read       core               0.991        0
   SRAM write      core               0.380        0
   output          core               1.240        0
   crossing        core to ctl        0.752        0

Every path below -0.2 ns starts at ``scan_en``, most of them into the
partitions' ``scan_en`` pins, whose timing models carry the partition's own
enable tree. The worst logic path runs from
``u_buffer/gen_input[0].u_input/read_pointer`` to
``u_buffer/u_writer/write_data[22]`` through 34 cells (-0.130 ns). A run on
the RTL an hour earlier had -0.685 ns there, through 40 cells into
``u_buffer/u_pool/free_pages``.

The partition's views came from its placement, without a clock tree, and
the top's figures rest on them. Hold, routing and DRC were not run.

Both levels were afterwards mapped with ABC's speed script, which took the
top's worst core path to +0.319 ns (record ABC script).
