Partition, placement with scan and clock gates
==============================================

Two runs placed the full partition with scan flops, clock gates, 5% OCV and
the constraints' uncertainty, and the timing triage read each placed database
at the slow corner (``make group-place``, eight threads). Between them the
RTL of the decryption engine, the deframer and the CRC changed.

.. list-table::
   :header-rows: 1

   * - class, clock
     - first run
     - second run
   * - reg-to-reg, core
     - -1.320 (``u_frame_output`` to ``u_group_config``, 48 cells)
     - -0.048 (``u_bpi_decrypt``, 32 cells)
   * - reg-to-reg, grp
     - +9.305
     - +7.585
   * - SRAM read, core
     - +0.720
     - +0.808
   * - input, core
     - -6.868 (``scan_en``)
     - -6.343 (``scan_en``)
   * - crossing, grp to core
     - -6.868 (``scan_en``)
     - -6.343 (``scan_en``)
   * - WNS, TNS, failing endpoints
     - -6.868, -38,506, 8,386
     - -6.343, -39,670, 8,008
   * - placed instances, utilization
     - 53,955, 57%
     - 51,815, 56%
   * - global placement, final overflow
     - 0.0998
     - 0.0988

Every path below -0.05 ns in the second run starts at ``scan_en``. The flow
leaves the scan enable free (``SCAN_ENABLE_FREE=1``) so that the shift paths
are timed, and the constraints then give it an input delay of 4.167 ns on
core and 8.99 ns on grp. The net reaches about 7,800 scan flops and clock
gates across 1.5 x 1.3 mm, and the placement stage only buffers it for slew
and capacitance:

.. code-block:: text

   input, core
     -6.343   10 cells  port -> u_frame_output
              from scan_en
              to   u_frame_output/word_bytes[37]$_DFFE_PN0P_/SCE

With ``scan_en`` held at 0 instead, the first run's WNS was -1.320 ns with
757 failing endpoints, so the enable accounts for the rest. The timing target
at placement (core no worse than -0.42 ns, grp no worse than -0.9 ns) is met
by the logic of the second run and missed by the enable. Either the enable is
timed against the scan clock alone, or the flow builds its tree for timing;
neither was done in these runs.

Global placement took 285 s in the second run, and the flow through global
placement about 11 minutes, synthesis included. Hold, routing overflow and
DRC were not measured at this stage.
