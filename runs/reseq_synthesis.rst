Resequencer synthesis by number of contexts
===========================================

The size and timing table in the Synthesis section of the Resequencer
chapter had no script or run behind it. We wrote one (``make reseq-synth``,
scripts/reseq_synth.sh) and ran it for 8, 16 and 24 DSID contexts. It
synthesizes ``reseq`` alone in Yosys, buffers the netlist in OpenROAD without
placement and times it at the slow corner. The new figures differ from the
old table in every column but the flop count, and the chapter now gives the
new ones.

Command and tools
-----------------

.. code-block:: text

   make reseq-synth                     (RESEQ_CONTEXTS="8 16 24" by default)
   bash scripts/reseq_synth.sh /work/main/build/reseq_synth 8 16 24

The run was made at commit 925b62a5c79fd5af3a981b42609d4150e81c90b2, with
the three scripts and the make target not yet committed. Tools were Yosys
0.69+post (git sha1 v0.69) with its built-in ``read_slang``, and OpenROAD
26Q2 with its own OpenSTA. Each tool ran on one thread (``read_slang
--threads 1``, ``openroad -threads 1``) and the sizes ran one after another.
The whole target took 142 s (32 s, 48 s and 62 s a size) on a machine that
was running a flow at the same time, with a load average of 6 to 10 on 15
cores. An earlier run of the same target, before an unused variable was
taken out of the timing script, gave the same figures in 146 s.

Results
-------

This is the table that the script printed (build/reseq_synth/reseq_synth.txt),
with the suffix ``$_DFFE_PN0P_`` taken off the loop's start and end registers.

.. code-block:: text

   CONTEXTS  cells  flops  worst slack (ns)  worst slack without SRAM (ns)  context loop (ns)  context loop slack (ns)  loop start          loop end        buffers added  seconds
   8         4511   1016   1.627             4.336                          3.464              4.336                    decide_entry_q[53]  table_q[133]    649            32
   16        5855   1591   1.627             4.269                          3.502              4.367                    decide_entry_q[54]  table_q[1027]   887            48
   24        7535   2166   1.627             4.042                          3.815              4.042                    decide_entry_q[52]  table_q[1032]   1145           62

The worst path at every size is the window SRAM's read into the wrapper's
output register. It is the same at every size, as the kit's slow model gives
the macro 6.251 ns from clock to data out:

.. code-block:: text

   Startpoint: u_window.u_macro (rising edge-triggered flip-flop clocked by core)
   Endpoint: u_window.read_data[0]$_DFF_P_
        1    0.001    0.059    6.251    6.251 ^ u_window.u_macro/A_DOUT[0] (RM_IHPSG13_1P_512x16_c2_bm_bist)
                                        1.627   slack (MET)

Without the SRAM, the worst register path is the context loop itself at 8
and 24 contexts. At 16 contexts it is a path from ``decide_seq[0]`` through
the increment of the sequence number into ``table_q[1032]``, which arrives at
3.600 ns against the loop's 3.502 ns. Bit 53 of ``decide_entry_q``, where the
loop starts at 8 contexts, is bit 2 of the expected sequence number, so the
loop's worst path is the sequence compare feeding the write-back.

How each figure is measured
---------------------------

Synthesis follows the steps of flow/scripts/synth.tcl
(scripts/reseq_synth_yosys.tcl). The kit's slow standard cell Liberty
(``sg13g2_stdcell_slow_1p08V_125C.lib`` under ``$PDK_ROOT``) and the slow
Liberty of ``RM_IHPSG13_1P_512x16_c2_bm_bist`` are read as cell libraries,
and the SRAM enters as a black box, as in the flow. ``reseq`` is elaborated
with ``-G CONTEXTS=N`` and flattened. Then come the flow's clock gate pass
(``sg13g2_slgcp_1``, at least 8 flops), flop mapping with the flow's
don't-use list, ABC with ORFS's speed script (``ABC_AREA=0``, as the flow
maps both levels) at 8,333 ps, tie cells and ``insbuf``.

Buffering and timing run in OpenROAD (scripts/reseq_synth_timing.tcl). The
clock ``core`` is 8.333 ns on ``clk`` with 0.25 ns setup uncertainty. Clocks
are ideal. The ports get no input or output delay, so only paths between
registers, clock gates and the SRAM are timed. The synthesis buffers are
removed, as the flow does at the floorplan, and ``repair_design
-pre_placement`` buffers for slew, capacitance and fanout. The Liberty has no
wire load model, so wires carry no load (OpenROAD warns ``EST-0027``).

- Cells. Every instance of the synthesized netlist except the SRAM, less the
  ``sg13g2_buf_*`` cells, which is how flow/scripts/floorplan.py counts cells
  "without buffers". Tie cells (2 at every size), inverters and clock gates
  (26, 34 and 42) are counted. The buffers that the repair adds are not, and
  the table gives them apart. The script also checks that the count after
  ``remove_buffers`` equals this count.
- Flops. Instances of ``sg13g2_dfrbpq_1``, ``sg13g2_dfrbpq_2``,
  ``sg13g2_dfrbp_1`` and ``sg13g2_dfrbp_2``, which are the floorplan script's
  flops. The script fails unless OpenSTA's edge-triggered registers are
  exactly these flops and the SRAM. The 16 flops of the SRAM wrapper's read
  register are included.
- Worst slack. ``report_worst_slack -max`` after the repair, checked against
  the slack of ``report_checks`` on the worst path.
- Worst slack without the SRAM. The worst setup slack from any flop to the D
  pin of a flop or the GATE pin of a clock gate.
- Context loop. A decision reads the entry captured in the context stage
  (``decide_entry_q``), compares the sequence number, increments the expected
  one and writes the entry back to the context table (``table_q``), and to
  ``decide_entry_q`` when the next frame is of the same DSID. The loop is the
  worst path from a ``decide_entry_q`` flop to the D pin of a ``table_q`` or
  ``decide_entry_q`` flop, and the figure is its data arrival time, clock to
  output included. The script checks that it finds 69 start flops and
  69 x (CONTEXTS + 1) end flops, and that the reported path starts and ends
  on them. Paths from ``decide_seq`` into the table are in the same cycle but
  do not start from the loop's own state, so they are not in this figure.

The row of this run in runs/runs.csv gives the worst slack, which is the
same at all three sizes, and as area the Yosys chip area at 16 contexts
(193,877 um2, with the SRAM's 45,300 um2 and the synthesis buffers).

The script stops with a non-zero status when an input file is missing, a
CONTEXTS value is not a number, Yosys or OpenROAD fails or reports an error,
or a figure is missing from a report or found twice.

Against the earlier figures
---------------------------

The earlier table, for which no script or record exists, gave these
figures. Only the flop counts agree.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Cells, earlier
     - Cells, this run
     - Worst slack (ns), earlier
     - Worst slack (ns), this run
     - Context loop (ns), earlier
     - Context loop (ns), this run
   * - 8
     - 5,829
     - 4,511
     - 0.63
     - 1.627
     - 5.3
     - 3.464
   * - 16
     - 9,213
     - 5,855
     - 0.98
     - 1.627
     - 6.3
     - 3.502
   * - 24
     - 12,504
     - 7,535
     - 0.05
     - 1.627
     - 6.4
     - 3.815

The earlier cell counts are not the synthesized netlist with its buffers
either (5,436, 7,116 and 9,282 in this run), and the earlier text gave about
420 cells a context against 168 and 210 here. We cannot tell how the earlier
figures were made, so we did not try to match them. The chapter now quotes
this run.

A bad input
-----------

The script fails on a CONTEXTS value that the RTL rejects:

.. code-block:: text

   $ bash scripts/reseq_synth.sh build/reseq_synth/bad_contexts 0
   rtl/top/reseq.sv:124:33: error: value must be positive
   reseq_synth: error: yosys failed for CONTEXTS=0, see build/reseq_synth/bad_contexts/contexts_0/yosys.log

Its exit status was 1. With a Liberty that does not exist
(``RESEQ_STDCELL_LIB`` set to a ``slow_1p10V`` file) it stopped at once with
``reseq_synth: error: missing input ...`` and exit status 1.

Not covered
-----------

No placement, wire load, propagated clock, hold check or fast corner was
run, so every figure is an estimate. The flow keeps reseq's submodules apart
in the top, while this run flattens ``reseq``. The flow maps with the copy
of the slow Liberty in the ORFS platform folder (revision 0.1.3), and this
run with the kit's own file (revision 0.1.4). The SRAM's timing is the kit's
model, which is an abstract of the macro.
