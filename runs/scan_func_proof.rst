Scan inputs in functional mode, constant-propagation proof
==========================================================

The top's functional constraints take setup off the paths from ``scan_in[0]``
to ``scan_in[47]`` (section "Scan inputs of the partitions in this mode"),
because the partitions' timing views carry their scan-input arcs without the
scan enable's condition. The written reason is that ``scan_en`` and
``scan_mode`` are held at 0 in this mode, so no scan flop selects its scan
input. ``make scan-func-proof`` checks that claim on the final gate netlists
of both levels, the top flat with the partition's netlist under ``u_group0``
to ``u_group3``.

With ``scan_en`` and ``scan_mode`` tied low at the level's ports and every
other input free, the proof passes when every scan flop's ``SCE`` is the
constant 0 and no ``scan_in`` bit reaches any input of a flop, latch or clock
gate (data, clock, reset or enable), any SRAM pin, or an output port. We count
an output as a failure as well, because ``scan_out`` carries output delays in
this mode, and a combinational path from ``scan_in`` to it would be an
input-to-output path that the false path hides.

How it works
------------

Yosys reads the cell functions from the kit's typical Liberty file without
``-lib``, so every cell becomes a module of gates, flops and latches. The
functions are the same in the slow and fast files. The SRAMs are read from
their Liberty files as black boxes, and the netlists with ``-noautowire`` and
``hierarchy -check``, so that a misspelled net or an unknown cell stops the
run. Yosys leaves out the two clock gate cells, whose latch is given as a state
table. The script models ``sg13g2_slgcp_1`` from that table (a latch open while
``CLK`` is low that takes ``GATE`` or ``SCE``, and ``GCLK`` as ``CLK`` and the
latch) and fails if the library's table differs from it.
``sg13g2_lgcp_1`` has no model, and a netlist that uses it fails.

``scripts/scan_func_proof.py`` then flattens the design, propagates the
constants through the gates (flop, latch and SRAM outputs stay free), and walks
forward from each ``scan_in`` bit through every gate whose output is not
constant. A missing file, a Yosys error, a cell type without a rule and a net
with two drivers all fail the run.

Results
-------

The passing run used the netlists written with every cell from the second
pass's final databases, passed in through the make variables that
``flow/reports.mk`` defines::

   make -f Makefile -f flow/proofs.mk scan-func-proof \
     FLAT_GROUP_NETLIST=<second pass>/dsmac_group_final.v FLAT_TOP_NETLIST=<second pass>/dsmac_final.v

.. code-block:: text

   scan func proof: 613,601 cells and macros, 557,051 gates, 73,266 state primitives, read in 26 s
   scan func proof: tied low scan_en and scan_mode, free every other input, 79,753 gate outputs constant
   scan func proof: SCE low on 35,738 of 35,738 sg13g2_sdfrbpq_1, 1,192 of 1,192 sg13g2_slgcp_1
   scan func proof: PASS  dsmac: every scan flop has SCE low, and none of 60 scan_in bits reaches an input of 37,236 state elements (14 SRAMs) or an output, 42 s

The check was seen to fail twice. First it ran with ``scan_en`` left free
(``--free scan_en``, used only for this test), directly on each netlist. Then
a copy of the partition's netlist had the ``SCE`` pin of
``u_bpi_decrypt/u_key_store/read_data[8]$_DFF_P_`` tied to ``1'b1`` (the first
flop of chain 0, whose ``SCD`` comes from ``scan_in[0]``). That copy was run
through the make target as ``FLAT_GROUP_NETLIST``, so the top carried it in
all four partitions:

.. code-block:: text

   scan_in[0] reaches 1 sg13g2_sdfrbpq_1 data
       u_group0/u_bpi_decrypt/u_key_store/read_data[8]$_DFF_P_ (sg13g2_sdfrbpq_1) data
   scan func proof: FAIL  dsmac: SCE not held low on 35,738 of 35,738 scan flops, 60 of 60 scan_in bits reach state elements or outputs (60 sg13g2_sdfrbpq_1 data), 33 s

   scan func proof: SCE low on 7,786 of 7,787 sg13g2_sdfrbpq_1, 265 of 265 sg13g2_slgcp_1
       SCE not low: u_bpi_decrypt/u_key_store/read_data[8]$_DFF_P_ (sg13g2_sdfrbpq_1)
   scan func proof: FAIL  dsmac_group: SCE not held low on 1 of 7,787 scan flops, 1 of 12 scan_in bits reach state elements or outputs (1 sg13g2_sdfrbpq_1 data), 17 s

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - SCE low
     - scan_in bits reaching a sink
     - Result
     - Time
   * - second pass netlists
     - partition
     - 7,787 of 7,787
     - 0 of 12
     - PASS
     - 15 s
   * - second pass netlists
     - top
     - 35,738 of 35,738
     - 0 of 60
     - PASS
     - 42 s
   * - ``--free scan_en``
     - partition
     - 0 of 7,787
     - 12 of 12, each at its chain's first flop
     - FAIL
     - 14 s
   * - ``--free scan_en``
     - top
     - 0 of 35,738
     - 60 of 60
     - FAIL
     - 33 s
   * - ``SCE`` tied high on one flop
     - partition
     - 7,786 of 7,787
     - 1 of 12 (``scan_in[0]``)
     - FAIL
     - 17 s
   * - ``SCE`` tied high on one flop
     - top
     - 35,734 of 35,738
     - 4 of 60 (``scan_in[0]``, ``[12]``, ``[24]``, ``[36]``)
     - FAIL
     - 40 s

Each level runs in one thread. The make target took 58 s for both levels,
with a peak of 1.0 GB at the top. Reading the netlists through Yosys takes 12 s
of the partition's run and 26 s of the top's.
Other copies of the partition's netlist also failed as they should. These
were a mid-chain flop with ``SCE`` tied high (the ``SCE`` count alone), an SRAM
pin (``A_DLY`` of the channel buffer) wired to ``scan_in[0]``, ``scan_out[1]``
wired to ``scan_in[1]``, one clock gate changed to ``sg13g2_lgcp_1``, a
truncated file and a missing one.

Limits
------

The walk is structural once the constants are in, so logic whose dependence
on ``scan_in`` cancels would be reported as a failure, never missed. Flop and
latch outputs are free, and the SRAMs are black boxes whose every pin counts.
The proof reads the netlists only. The partition's timing views still carry
the scan-input setup arcs, and the false path is what keeps them out of the
top's functional timing. Hold from the scan inputs stays checked in this
mode. The runs above read the
second pass's netlists. The target without overrides reads
``build/reports`` and first writes those netlists from the final databases
there.
