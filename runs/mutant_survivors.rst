Surviving mutants
=================

Sign-off's mutant check of the release build drew 30 mutants over all modules and 20 in control logic at each level.
At the partition level the mutated ``dsmac_group`` netlist stands in for all four partitions of the top. At the top
each mutant sits in one named instance of the flat netlist, so a partition mutant there lives in one group only.
A mutant counts as caught when one of the bench runs fails or hangs.

.. list-table:: Release draw
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - partition
     - 29 of 30
     - 17 of 20
     - 17, 90, 97, 108
   * - top
     - 26 of 30
     - 19 of 20
     - 6, 10, 14, 25, 98

For each survivor we read the changed line in sign-off's report, worked out what it changes at the ports, and either
added traffic that shows it, proved it equivalent, or wrote down why no port shows it. The earlier draws' survivors
that new traffic caught (the continuity, CRC-32, key-missing, element type, element count and pointer cases of the
``errors`` and ``keys`` runs) are caught in this draw as well.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change (sign-off's words, shortened)
     - Outcome
   * - top 98 (control)
     - ``bpi_decrypt.sv:161``, ``write_pending`` of ``u_group1`` never reset
     - caught by ``reset_core``
   * - partition 17 (all)
     - ``clock_mux.sv:9``, ``u_grp_clock_mux.clk1`` (``scan_clk``) stuck at 0
     - caught by the ``scan_clock`` run
   * - top 6 (all)
     - ``bpi_channel_state.sv:70``, ``tag_write`` stuck at 0 in the logic of ``key_valid``, group 1, channel 0
     - equivalent, proved
   * - partition 108 (control)
     - ``bpi_decrypt.sv:493``, ``aes_expanding && aes_last`` stuck at 1 in ``expansion_done``
     - equivalent, proved
   * - partition 90 (control)
     - ``deframer.sv:323``, ``state == HEADER || data != 8'hFF`` stuck at 1 for ``key_sequence_next``
     - equivalent, proved
   * - partition 97 (control)
     - ``frame_output.sv:237``, ``flush_late`` stuck at 1 in the logic of ``final_bytes``
     - not seen at the top's ports
   * - top 25 (all)
     - ``sram_1p_512x64.sv:17``, ``~write`` stuck at 1 in ``read_enable`` of ``u_buffer.u_bank2``
     - equivalent given the buffer's bank rule
   * - top 10 (all)
     - ``dsmac_page_pool.sv:20``, ``below[i-1] | bits[i-1]`` stuck at 0 in ``group_lowest``
     - timing only
   * - top 14 (all)
     - ``dsmac_registers.sv:171``, ``s_axil_rdata[5]`` inverted after ``if (access_write)``
     - only while ``rvalid`` is 0

Caught by new traffic
---------------------

Mutant 98 takes the asynchronous reset off the flop that delays a key store write by one cycle. If ``core_rst_n``
falls in that cycle, the frozen engine drops the write. The mutant keeps the select and write enable up to the next
edge, while address and data are already reset, so it writes zero into word 0 of the key store, which the interface
says a core reset keeps. The testbench could not place a reset there, because it started a reset only after the
access before it had completed. It now has event kind 9: a write whose address and data handshake starts a count of
core cycles, after which the bench asserts ``core_rst_n`` and drops the write, which then gets no response. The bench
fails the event if the write is answered first or no reset cut it. ``reset_core`` ends with a new AES key at index 0
of group 1, a frame of it on channel 1.0, then word 0 of that key written again with its own value and cut 5 core
cycles after its handshake. After the reset only the SAID entry is written again, and a 92-byte frame of that key
must decrypt. Since the cut write repeats the word's value, the outcome is the same whether it lands or not, and the
generator refuses a cut write that would change its word.

We found the delay on a scratch copy of the RTL with the change written out in ``u_group1`` alone, trying 0 to 20
cycles. Only 5 places the reset in the cycle in which the word is in flight. From 8 on, the bench reports that the
write was answered before the reset. The hand-made mutant fails and the frozen RTL passes:

.. code-block:: text

   ERROR 412191.306 ns, core cycle 49415: received frame matches no expected frame: group 1 channel 0 DSID 0x00000 L 64, 9 beats
   ERROR 2521230.849 ns, core cycle 302479: watchdog: event 38, no beat for 250000 core cycles with 2 required frames missing
     missing: expected frame 83 (expect.hex line 1587, class 4): group 1 channel 0 DSID 0x00000 L 92 encrypted
   BENCH FAIL (2 errors)

   case reset_core: 187 events, 85 expected frames (85 required) in 17 ordering classes
   85 frames received, 0 optional frames dropped, 1608 beats, 54749 core cycles
   BENCH PASS

Sign-off's new draw at the top catches 98 in ``reset_core`` (below).

The reference model applies a core reset to a channel only when that channel's next byte arrives, so a reset after a
channel's last byte left its counters uncleared in the model and the end-of-run counter reads failed. The case sends
two stuffing packets on every channel after the reset, which the interface needs for relocking anyway.

Mutant 17 stops the group clock root whenever ``scan_mode`` is 1. The interface says that with ``scan_mode`` at 1
every clock root takes ``scan_clk``, so the block must also work from ``scan_clk`` alone. With ``+scan_clock`` the
testbench sets ``scan_mode`` to 1 and ``scan_en`` to 0 from power-up, runs ``scan_clk`` at 40 ns, and drives and
samples the core side, the AXI4-Lite port (whose ctl root then runs at the core rate) and all four groups on
``scan_clk``. The functional clocks keep running. The new ``scan_clock`` case sends three frames on every channel,
one of them DES-encrypted on one channel of each group. The frozen RTL passes it in 1.0 s. A scratch copy with
``clk1`` of ``u_grp_clock_mux`` tied to 0 delivers nothing, and so does sign-off's own mutated partition netlist
(``+signoff_mutant=17`` on the bench that the new partition draw built, below), while 150, which selects no change,
passes:

.. code-block:: text

   ERROR 10567942.300 ns, core cycle 264177: watchdog: event 6, no beat for 250000 core cycles with 48 required frames missing
     missing: expected frame 0 (expect.hex line 1, class 0): group 0 channel 0 DSID 0x00000 L 64

The run ``+case=scan_clock +scan_clock`` now stands in the bench's run list of both levels, and ``scan_clk`` has its
period of 40.0 ns in both design descriptions, since sign-off fails a run that toggles a clock whose period is null
(``clock/scan_clk: period_ns is null; the runs applied 40.0 ns``, seen on a scratch copy of the checkout before the
change). In the tenth pass's partition sign-off, mutant 17 hangs that run.

Proved equivalent
-----------------

``python3 tests/mutants/prove.py`` writes each proof's sources from the RTL in ``rtl/`` into ``build/mutants`` and runs
it. Each proof has a control with a change that a port can show, and the script fails unless every control fails.

Mutants 6 and 108 change the key cache of the decryption engine. The script appends to a copy of ``bpi_decrypt`` the
mutant's own copy of ``key_valid`` per channel and a flag that is set when only the mutant has written round key 10
(both copies take the same value when both are written). It asserts that every read agrees: the cache hit in the
check state, the start key when a cipher core starts, and the word that the AES core takes a cycle ahead. The cipher
cores and the key store are replaced by free outputs, which only widens the behaviour. SBY with ``abc pdr`` proves
both. For 6 the bit is read only at a cache check, and a load returns to a check only after a write to the entry being
loaded, which marks it stale in the same cycle. For 108 the last expansion cycle writes the right key, and a restart
clears the valid bit before the channel's next block or check reads either. The controls, a store write that no longer
marks channel 0 stale and a round key also written at a block start, fail at steps 12 and 7 of a bounded run.

Mutant 90 changes the key sequence only on a stuffing byte of an idle channel, where the header path sees header index
0 and leaves the key sequence alone. Yosys (``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct -seq 5``) proves
all 1,742 equivalence points of the ``deframer`` module between the frozen module and a copy in which the header path
writes ``key_sequence_next`` alone on that byte. The control, which also drops the idle test and the element position
test, leaves ``key_sequence_next`` unproven.

.. code-block:: text

   pass  key cache mutant 6: proof PASS
   pass  key cache mutant 108: proof PASS
   pass  key cache control_stale_key: bounded run FAIL, must fail
   pass  key cache control_round_key: bounded run FAIL, must fail
   pass  deframer mutant 90: proven
   pass  deframer control: not proven, must not be
   pass  frm_bytes of the partitions: no reader in dsmac
   MUTANT PROOFS PASS

Left without a test
-------------------

Mutant 97 holds ``final_bytes`` at its reset value, so ``frm_bytes`` reads 0 on every last word. The interface defines
``frm_bytes`` at the partition port, but the top takes the byte count of the last beat from L in the descriptor and
nothing in ``dsmac`` reads the four partitions' ``frm_bytes``. The script checks that on the elaborated top
(``frm_status``, which the buffer reads, has a reader as the control). The bench sees the partition only through the
top, so no run can catch it. A bench with ``dsmac_group`` as its top, as an extra bench in the partition's sign-off
configuration, would.

Mutant 25 keeps the read enable of bank 2 on during writes, so the macro drives the written word at its output after a
write. A bank read issued in cycle t is captured in ``read_data`` at the end of cycle t + 1 and used in cycle t + 2,
both by the release (``read_valid_3``) and by the descriptor read-back (``readback_flight_2``). A write in cycle t + 1
changes the output only after that capture, and a write to the bank in cycle t itself is excluded by the writer's bank
rule, which ``dsmac_buffer`` asserts in every bench run. So the used word is always the one that was read. A proof on
``dsmac_buffer`` with free SRAM outputs, a flag for a bank 2 output that only the mutant can have changed, and
assertions at both points of use, passed a bounded run of 25 cycles from reset, together with the buffer's own two
bank assertions. The unbounded run (SBY, ``abc pdr``) gave no result in runs of 25 and 46 minutes (frame 14) and was
stopped, and k-induction to depth 8 failed on unreachable states. The equivalence therefore rests on the reasoning
above and on the bank assertions holding in every bench run, not on a proof, and the check is not in ``prove.py``.

Mutant 10 drops pages 176 and 177 from the free map when the search reaches them, and hands out 190 and 191 early. The
free count does not see the loss, and every decision of the writer (a later page only while more than 17 pages are
counted free) reads the count, so only the time at which a head word gets one of the last two pages changes. The
runs that drain the pool (``pages``, ``backpressure``) mark those frames optional, since their fate depends on
timing the interface does not fix.

Mutant 14 inverts bit 5 of ``s_axil_rdata`` on each write to a top register. It shows only while ``rvalid`` is 0,
where the interface leaves ``rdata`` open.

New draw
--------

Both levels ran sign-off's mutant check as CI does, on the checkout with the new testbench and case files:
``signoff run signoff/dsmac.toml --only mutants -j 4 --out ...`` (1,430 s) and
``signoff run signoff/dsmac_group.toml --only mutants -j 2 --out ...`` (1,046 s). The draw is the same as the
release's.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - partition
     - 29 of 30 (1 proved equivalent by sign-off)
     - 17 of 20
     - 17, 90, 97, 108
   * - top
     - 26 of 30 (1 proved equivalent by sign-off)
     - 20 of 20 (1 proved equivalent by sign-off)
     - 6, 10, 14, 25

At the top, mutant 98 is caught in ``reset_core``. The partition's sign-off of the tenth pass, with ``scan_clock`` in
the run list, caught 30 of 30 over all modules (mutant 17 hangs ``scan_clock``) and 17 of 20 in control logic, the
survivors being 90, 97 and 108 as above. The top's sign-off of the same build caught 26 of 30 over all modules and 20 of
20 in control logic, with 6, 10, 14 and 25 surviving.

``signoff run signoff/dsmac_group.toml --only lock,design,bench -j 1`` and the same with ``signoff/dsmac.toml`` pass
on the checkout, with 15 of 15 and 18 of 18 bench items and 17.8 s and 17.0 s of simulation against a limit of 40 s
(the release runs: 14.2 s and 17.0 s, on a machine with other work, so the figures move by a few seconds from run to
run). ``reset_core`` alone grew from 1.22 s to 1.48 s, and a ``scan_clock`` run would add about 1.0 s at each level,
so the time of CI's bench and mutant parts does not change to speak of. ``make cases`` rewrote only ``reset_core``
and wrote ``scan_clock``; ``make model-test`` passes.

The tenth pass's sign-off ran coverage, gate simulation and the mutant check with the new testbench and run list at
both levels, and ``make xprop`` ran on the same checkout (runs/tenth_pass.rst).

After the ctl capture change
----------------------------

With the ctl divider assigned so that ctl registers take core state from before the common edge, CI's top mutant part
ran on a clone of b868c5d while a full build used the rest of the machine (load about 25 on 15 cores). The draw is the
same. It caught 25 of 30 over all modules and 19 of 20 in control logic, and sign-off's own equivalence and spread
tries of the survivors stopped at their 15-minute limit, so none counted as proved, and the part failed at 83.3%
against 85%. In the runs above, sign-off proved one survivor at each draw. Survivors 6, 10, 14 and 25 are those
above. Two are new.

Mutant 9 (all) takes the reset off ``sweep_timer`` in ``reseq``. The flop is loaded from the context table in every
cycle out of reset, so a stale value can reach only ``sweep_hit`` in the second cycle after a reset. Every reset puts
the walk engine in its window clear, which lasts 512 cycles, and every use of ``sweep_hit`` (the expiry start, the skip
count and the sweep's write-back) needs the engine idle. We therefore hold it equivalent by this reading, without a
proof. It was caught in the earlier draws, where the bench's timing after ``reset_core`` differed by a ctl cycle, so
what caught it then was not its own effect.

Mutant 93 (control) holds ``state == HEADER || data != 8'hFF`` at 1 for ``element_length_next`` in ``deframer``. Like
90, it acts only on a stuffing byte of an idle channel, where the header index is 0 and the element fields are left
alone. The testbench and its cases are locked, so neither survivor can get new traffic.
