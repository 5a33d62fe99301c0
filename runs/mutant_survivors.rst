Surviving mutants of the partition
==================================

The partition's last sign-off run caught 26 of the 30 mutants drawn over all modules and 15 of the 20 drawn in
control logic, which meets both bars. Sign-off builds the bench with its mutated partition netlist in place of the
``dsmac_group`` module, so all four partitions of the top carry the same mutant, and a mutant counts as caught when one
of the ten bench runs fails or hangs. Nine survived. For each we read the changed line and worked out what it changes
at the ports of the partition and of the top. Four now fail a run that got new traffic. For the other five we found
no input that the bench as it stands can give, and the reasons follow.

.. list-table::
   :header-rows: 1

   * - Mutant (draw)
     - Change (sign-off's own words, shortened)
     - With the new case files
   * - 25 (all)
     - ``ingest.sv:175``, ``core_reset_seen`` inverted in the logic of ``continuity_known``, ingest channel 0
     - ``errors`` fails
   * - 28 (all)
     - ``group_config.sv:128``, ``increment[5]`` stuck at 0 in the counter adder (CRC-32 failures of channel 0)
     - ``errors`` fails
   * - 94 (control)
     - ``deframer.sv:685``, ``commit[3]`` stuck at 1 as the condition of the ``info_entry_key_missing`` write
     - ``keys`` fails
   * - 106 (control)
     - ``deframer.sv:562``, write select of ``context_element_type[2][0]`` inverted
     - ``errors`` fails
   * - 0 (all)
     - ``ingest.sv:183``, the value after ``if (lock_now || at_start)`` stuck at 1 for ``continuity_known``, channel 0
     - all ten runs pass
   * - 17 (all)
     - ``clock_mux.sv:9``, ``scan_clk`` stuck at 0 at pin A1 of ``u_grp_clock_mux``
     - all ten runs pass
   * - 90 (control)
     - ``deframer.sv:323``, the condition ``state == HEADER || data != 8'hFF`` stuck at 1 for ``key_sequence_next``
     - all ten runs pass
   * - 97 (control)
     - ``frame_output.sv:237``, ``flush_late`` stuck at 1 in the logic of ``final_bytes``
     - all ten runs pass
   * - 108 (control)
     - ``bpi_decrypt.sv:493``, ``aes_expanding && aes_last`` stuck at 1 in ``expansion_done``
     - all ten runs pass

In sign-off's run every one of them passed all ten runs. Each was run again in two forms, with the same outcome in
both. The first is a copy of the frozen RTL in which the changed line is written out by hand and switched on in the
one submodule instance that carries it, built with Verilator as sign-off's bench check builds the bench. The second
is sign-off's own mutated netlist of the partition, built with the current testbench and run with
``+signoff_mutant=N``, as its mutant check runs it.

Caught by new traffic
---------------------

Mutant 25 turns the continuity check of channel 0 off outside a core reset. A continuity step other than one must end
the frame in progress as failed and count a loss. The only continuity break in the runs was on channel 1.1. The
``errors`` run now sends on channel 0.0 a 500-byte frame whose second packet steps the continuity counter by two. The
mutant delivers the frame as good and counts no loss:

.. code-block:: text

   ERROR 319375.548 ns, core cycle 38278: received frame matches no expected frame: group 0 channel 0 DSID 0x00000 L 500, 64 beats
   ERROR 416645.829 ns, core cycle 49949: event 41: read of 0x160c gave 0, expected 1 to 2
   BENCH FAIL (6 errors)

Mutant 28 stops counter 5 (CRC-32 failures) of channel 0. CRC-32 failures were sent on channel 1 only. Channel 0.0
now gets a 240-byte frame with a bad CRC-32, and the read of its counter at the end of the run expects 1:

.. code-block:: text

   ERROR 416912.517 ns, core cycle 49981: event 43: read of 0x1614 gave 0x00000000, expected 0x00000001 under mask 0x0000ffff
   BENCH FAIL (1 errors)

Mutant 106 stops channel 2 from storing bit 0 of its element type at the end of its own words and lets every other
channel's word end write it. An element whose bytes run on into the channel's next buffer word then resumes with
that bit taken from another channel. Every element sent so far had an even type, so every stored bit 0 was 0 and
nothing changed. The interface says that other element types are skipped by their length. Channel 0.2 now sends
four 51-byte frames with a type 5 element of length 4 whose second byte has the BPI+ enable bit, and the frames put
the type byte at offsets 1, 0, 3 and 2 of a buffer word. Where the enable byte lies in the next word, the mutant
resumes the element as type 4, takes the frame as encrypted with SAID 0x0012, which group 0 does not have, and fails
it:

.. code-block:: text

   ERROR 2497795.641 ns, core cycle 299667: watchdog: event 18, no beat for 250000 core cycles with 2 required frames missing
     missing: expected frame 78 (expect.hex line 1777, class 2): group 0 channel 2 DSID 0x00000 L 40
     missing: expected frame 79 (expect.hex line 1783, class 2): group 0 channel 2 DSID 0x00000 L 40

Mutant 94 rewrites the key-missing bit at the write index of channel 3's frame information queue in every cycle, from
the deframer's working context. That index points at the frame being sent only while the queue holds two frames, and the
working context has BPI+ on without a key only while a frame with no usable key is parsed. The only such frames were on
channels 2.0 and 2.1, while channel 2.3 was idle. The ``keys`` run now ends with channel 0.3 sending, at one byte a grp
cycle, a 108-byte AES frame of SAID 0x1234, right behind it a 100-byte frame of SAID 0x0E5, which is not in the table,
and then a 64-byte plain frame. The second header is taken while the engine still decrypts the first frame, so the
mutant marks the first frame as lacking a key and fails it:

.. code-block:: text

   ERROR 377080.164 ns, core cycle 45202: received frame matches no expected frame: group 0 channel 3 DSID 0x00000 L 64, 9 beats
     it equals expected frame 115 (expect.hex line 1458, class 3), which is not due yet: group 0 channel 3 DSID 0x00000 L 108 encrypted is first
   BENCH FAIL (2 errors)

On the frozen RTL both runs pass:

.. code-block:: text

   case errors: 167 events, 80 expected frames (80 required) in 15 ordering classes
   80 frames received, 0 optional frames dropped, 1788 beats, 51933 core cycles
   BENCH PASS
   case keys: 305 events, 116 expected frames (116 required) in 16 ordering classes
   116 frames received, 0 optional frames dropped, 1466 beats, 50521 core cycles
   BENCH PASS

Survivors left
--------------

Mutant 0 arms the continuity check of channel 0 after every valid byte. The frozen ingest disarms it after a reset, a
missing start, an uncorrectable packet, a core reset and an error on byte 3, and a missing start raises a loss in any
case. For the first kept packet after a lock, after an uncorrectable packet and after a core reset, the interface leaves
open whether a loss is counted, and the reference model plays both readings (``lock_flag`` and ``cc_after_discard`` in
``model/receiver.py``). The extra loss falls on a packet whose flags already end the frame in progress, or where no
frame is in progress, so only counter 3 changes, and the runs read that counter as a range (0 to 1 on the channels of
group 0 in most runs, up to 1 to 5 in ``errors``). An error on byte 3 is not covered (tests/cases/README.rst, "Not
covered"). The mutant can be caught once the interface settles these two points.

Mutant 17 stops the group clock root only while ``scan_mode`` is 1 and ``scan_clk`` runs. The RTL has no chains and
``scan_out`` is 0, so a run would have to run the partition on ``scan_clk`` and look at its frames. No run toggles
``scan_clk``. ``design.json`` and ``designs/dsmac_group.json`` give it no period, which sign-off's bench check takes
to mean that no run toggles it ("period_ns is null; no run toggled it (null says so)"). Such a run needs a period of
40 ns there, and a testbench that moves the core side to ``scan_clk`` for the length of the run, neither of which was
done here. On a netlist, the scan shift simulation (``make scan-shift``) shifts chains 10 and 11 through this mux.

Mutant 90 is equivalent. The condition is false only for a stuffing byte of an idle channel. The header path then
sees ``header_index`` 0, which leaves the key sequence alone, as the idle path does. Yosys (``read_slang``, ``proc``,
``async2sync``, ``equiv_make``, ``equiv_simple``, ``equiv_induct``) proves all 1,742 equivalence points of the
``deframer`` module equal between the frozen deframer and a copy with the change. A control copy that also drops the
element position test leaves ``key_sequence_next`` unproven, so the check does see this signal.

Mutant 97 holds ``final_bytes`` at its reset value, so ``frm_bytes`` reads 0 on every last word. The interface
defines ``frm_bytes`` at the partition port, but the top does not read it. ``dsmac.sv`` connects the four
partitions' ``frm_bytes`` to a bus that nothing uses, and the release logic takes the byte count of the last beat from
L in the descriptor. The bench sees the partition only through the top, so no run can catch it. A bench with
``dsmac_group`` as its top, in the partition's sign-off configuration, would.

Mutant 108 writes round key 10 and the key cache's valid bit of the stage channel in every cycle of the expansion
stage instead of its last. The last cycle writes the right key. A key store write that restarts the load clears the
valid bit in the same cycle, since the expansion write is then held off and the store write has the last word. The
channel reads round key 10 only when one of its blocks starts and the valid bit only at a cache check, and neither
happens while its stage is expanding. We take it as equivalent at the ports. Sign-off's proof was left undecided,
so the evidence is a simulation. A copy with the change and with shadow registers that follow the frozen logic compared
the two at every use in the ten runs. It saw 5,174 early writes, 63 restarts during an expansion (all in ``keys``),
3,034 uses of round key 10 and 324 cache checks, with no difference.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught in the sign-off run
     - Caught with the new case files
   * - all modules
     - 26 of 30
     - 28 of 30
   * - control logic
     - 15 of 20
     - 17 of 20

The last column comes from the runs of the nine mutants above, not from a new mutant check. ``make cases`` wrote the
case files, and only ``errors`` (72 to 80 expected frames, 1,721 to 1,788 beats) and ``keys`` (114 to 116 frames)
changed. ``make model-test`` passes its seven checks.
``signoff run signoff/dsmac_group.toml --only lock,design,bench -j 2`` passes on the frozen RTL, ten of ten runs,
with 19.6 s of simulation against 19.2 s before and a limit of 40 s.

Not run: the full mutant check, coverage, gate simulation, the four-state reset simulation, the scan shift
simulation and the top's bench check. The top's bench plays the same case files with the same testbench on the same
RTL as the partition's bench check, which builds the whole top.

Surviving mutants of the top
============================

The top's sign-off run caught 26 of the 30 mutants drawn over all modules and 17 of the 20 drawn in control logic,
which meets both bars. At this level sign-off builds each mutant into one named instance of the flat netlist (for
example ``u_group3.u_deframer`` or ``u_buffer.u_pool``), so a partition mutant lives in one group only, and traffic
must reach that group and channel. Seven survived. The change behind each one was read in sign-off's ``mutated.v``,
where it is a gate on one bit of the mutant select. Two now fail the ``errors`` run. The other five are left.

.. list-table::
   :header-rows: 1

   * - Mutant (draw)
     - Change (sign-off's own words, shortened)
     - With the new case files
   * - 97 (control)
     - ``deframer.sv:308``, bit 3 of the value after ``if (state == HUNT && data <= POINTER_LIMIT)`` stuck at 0, for
       ``element_left_next`` of ``u_group3``
     - ``errors`` fails
   * - 90 (control)
     - ``deframer.sv:308``, ``key_ok`` stuck at 1 in the same ``if``, for ``key_ok_next`` of ``u_group3``
     - ``errors`` fails
   * - 98 (control)
     - ``bpi_decrypt.sv:161``, ``write_pending`` of ``u_group1`` never reset
     - all ten runs pass
   * - 6 (all)
     - ``bpi_channel_state.sv:70``, ``tag_write`` stuck at 0 for ``key_valid``, ``u_group1``, engine channel 0
     - all ten runs pass
   * - 10 (all)
     - ``dsmac_page_pool.sv:20``, ``below[i-1] | bits[i-1]`` stuck at 0 in ``group_lowest``
     - all ten runs pass
   * - 14 (all)
     - ``dsmac_registers.sv:171``, ``s_axil_rdata[5]`` inverted after ``if (access_write)``
     - all ten runs pass
   * - 25 (all)
     - ``sram_1p_512x64.sv:17``, ``~write`` stuck at 1 in ``read_enable`` of ``u_buffer.u_bank2``
     - all ten runs pass

Each run below uses sign-off's own mutated netlist of the top, in the bench that its mutant check built with the
current testbench, and runs it on the new case files as that check does, with ``+signoff_mutant=N``. Number 150
selects no change and stands for the frozen RTL.

Caught by new traffic
---------------------

Mutant 97 is wider than its source line suggests. In the netlist the stuck bit sits after the mux that picks between
the pointer byte and the case statement, so the element count loses bit 3 on every payload byte of group 3, not only
on a pointer byte. An element of 8 to 15 bytes then ends early. Group 3 had only plain frames with the usual
elements of 5 bytes or less. Channel 3.0 now sends a 60-byte frame with a type 5 element of 15 bytes, each 0x04. The
mutant ends the element after 7 bytes, reads the rest as elements of length 4 that overrun MAC_PARM, and drops the
frame as a header error:

.. code-block:: text

   ERROR 2497795.641 ns, core cycle 299667: watchdog: event 19, no beat for 250000 core cycles with 1 required frames missing
     missing: expected frame 30 (expect.hex line 870, class 12): group 3 channel 0 DSID 0x00000 L 60
   BENCH FAIL (1 errors)

Mutant 90 sets ``key_ok`` on a pointer byte of a channel that is in step. The flag is loaded at the first HCS byte and
used at the second, so the mutant shows only when a pointer field lies between the two. No run had that, because the
reference model marks a header that is open at a pointer field as an open point and the generator refused such
streams. The interface says that a channel uses a pointer field to find its first frame and again after missing data
or a header error, so a channel in step skips it. The generator now accepts this one open point on a channel where
it puts one on purpose, and the model's reading (skip the byte) is the interface's. Channel 3.1 sends a filler frame
whose length puts the first HCS byte of the next frame in the last byte of a packet, and the packet after it has a
pointer field. That frame names SAID 0x0F7, which group 3 has with mode off, and its PDU goes out in the clear. It
must fail for its key. The mutant takes it as having a usable key, with mode off passes the clear PDU unchanged, and
delivers it as good:

.. code-block:: text

   ERROR 316491.984 ns, core cycle 37932: received frame matches no expected frame: group 3 channel 1 DSID 0x00000 L 100 encrypted, 14 beats
   ERROR 414462.321 ns, core cycle 49687: event 21: read of 0x0200 gave 0x00000054, expected 0x00000053 under mask 0xffffffff
   ERROR 430930.305 ns, core cycle 51663: event 149: read of 0x4638 gave 0x00000009, expected 0x00000008 under mask 0x0000ffff
   BENCH FAIL (4 errors)

With no mutant selected the run passes:

.. code-block:: text

   case errors: 168 events, 83 expected frames (83 required) in 15 ordering classes
   83 frames received, 0 optional frames dropped, 1828 beats, 51935 core cycles
   BENCH PASS

A first try at mutant 97 put the long element across a pointer field and filled it with 0x0F. It passed, because the
cut element and the elements read from its bytes happened to end exactly at MAC_PARM. The fill of 0x04 does not.

Survivors left
--------------

Mutant 98 takes the asynchronous reset off the ``write_pending`` flop of group 1's engine (``mutated.v`` ties its
reset pin high when the mutant is on). The flop still clocks during reset and then follows ``key_write``, which is 0.
It differs only when ``core_rst_n`` falls in the one core cycle after a key write has reached the partition. The
frozen RTL then drops that write. The mutant keeps the store's select and write enable up to the next edge, while
address and data are already reset, so it writes zero into word 0 of the key store. The interface keeps key store
contents through a core reset, so a frame of key index 0, key sequence 0 in group 1 after the reset, with only the
SAID table written again, would fail its CRC-32. The testbench cannot place the reset there. It runs its events one
after another and starts a core reset only when the access before it has completed, while the configuration bridge
hands the write to the partition before it answers, and the answer then crosses to the ctl clock. A scratch copy of
``reset_core`` wrote word 0 of key 0 in group 1 again with its own value, asserted the core reset as the next event,
wrote only the SAID table again and sent a frame of that key on channel 1.0. It passed with no mutant and with mutant
98, so the write had landed before the reset. Catching this mutant needs a testbench that can assert ``core_rst_n``
while an AXI4-Lite write is still in flight, and the testbench was not changed here.

Mutants 6, 10, 14 and 25 match the descriptions of the four survivors of the top's earlier draw. They were not
examined again here, and the reasons in "Testbench cases", section "Mutants that survive", stand: the key
cache's valid bit is read again only after a write that also marks the entry stale, the page search change alters
only which free page is taken and when, ``s_axil_rdata`` changes only while ``rvalid`` is 0, which the interface
leaves open, and a bank read is used before a later write through can change it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught in the sign-off run
     - Caught with the new case files
   * - all modules
     - 26 of 30
     - 26 of 30
   * - control logic
     - 17 of 20
     - 19 of 20

The last column comes from the runs of mutants 90 and 97 above, not from a new mutant check. ``make cases`` wrote the
case files, and only ``errors`` changed (80 to 83 expected frames, 1,788 to 1,828 beats).
``signoff run signoff/dsmac_group.toml --only lock,design,bench -j 2`` and the same with ``signoff/dsmac.toml`` pass on
the frozen RTL (bench items 15 of 15 and 18 of 18), with 19.7 s and 20.7 s of simulation against a limit of 40 s.
``make model-test`` passes its seven checks.

Not run: the full mutant check, coverage, gate simulation and the four-state reset simulation. The five survivors
left were not run against the new ``errors`` case.
