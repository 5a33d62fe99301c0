Document corrections of December 2026
=====================================

Four statements of the documents were false, and eight groups of outcomes at the ports were left open. We checked
each item against the RTL before writing it, and measured the two figures that the RTL does not give directly. No design file changed. The commit message lists the places in the documents.

What was read
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Read in
     - Found
   * - backlog at the output
     - ``dsmac_frame_queue``, ``dsmac_release``, ``reseq``
     - A frame end takes the queue head through a read-back of the head page's word 0 (five cycles), the last-page
       descriptor write and the arrival handshake before the next entry starts, so seven cycles a frame at best. The
       release engine queues four frames to stream and prefetches four head descriptors. The resequencer holds a frame
       in its lookup register, its context stage and its release register. 16 + 3 + 4 + 4 + 1 gives the 28 one-page
       frames.
   * - channel buffer pointers
     - ``buffer_reader``, ``buffer_writer``, ``dsmac_group``
     - The read pointer is loaded from the synchronized write pointer while either reset is seen, and the write pointer
       is loaded with 0 while both are seen. Each side sees a reset through its own synchronizer, two stages from the
       pin, and the other side's jumped pointer only after that side's synchronizer, the pointer register and two more
       stages.
   * - scan of synchronizers
     - ``scan_replace.tcl``, ``sync_2ff``, ``reset_sync``
     - Only instances named ``first_stage`` or ``second_stage`` are kept out. ``sync_2ff`` names its second stage
       ``data_out``. Each partition has eight 8-bit Gray buses and four single-bit reset synchronizers on ``sync_2ff``.
   * - packet sync, continuity, core reset at the ingest
     - ``ingest``
     - A clean start while unlocked reloads the attempt's count. An uncorrectable start or PID byte clears
       ``continuity_known``. The core reset seen clears the loss flags and ``continuity_known`` and leaves ``locked``
       and ``position`` alone.
   * - MAC frame headers
     - ``deframer``
     - Missing data in the HEADER state sends the channel to HUNT with no event. A pointer byte above 182 leaves HUNT
       unchanged. Type 4 is parsed only at length 4, type 8 only at lengths 1, 3 and 5. A header error goes to HUNT, and
       only a packet's first payload byte is a pointer field.
   * - pool and counters 8 and 9
     - ``dsmac_writer``, ``dsmac_page_pool``
     - A later page needs ``free_pages > 17`` (``RESERVED_PAGES + 1``, since the count can stand one high for a cycle
       after a take). The counter 9 event leaves out the words of a frame that already failed for a page.
   * - registers
     - ``dsmac_registers``, ``group_config``, ``reseq``, ``deframer``
     - Every read pads its fields with zeros. A frame without a sequence number takes the first branch of the decision
       and is released. A disable is found on the enable's falling edge only. The SAID match takes the lowest index.
       The skip event is raised only outside the change phase, and the change's end raises the switch event.
   * - resequencer
     - ``reseq``, ``reseq_timebase``
     - The loss flush in the change phase leaves the timer as it is. The time base reads ``tick_divider`` every cycle.

What was measured
-----------------

A PDU of 1 to 3 bytes. The frame output compares its CRC-32 state with the residue 0xDEBB20E3. A search over every
sequence of 1, 2 and 3 bytes (``zlib.crc32`` equal to 0x2144DF1C, the complement of the residue) found none, while four
zero bytes reach it. So such a PDU always fails its CRC-32.

The key load. ``tests/unit/bpi_decrypt/key_load_probe.sv`` drives the decryption engine alone and times one 16-byte
block from its transfer into the engine to its result, first with the channel's cached key stale and then with it
current. It is built like the unit bench of the engine (the file list of ``tests/unit/bpi_decrypt/run.py`` with the
probe in place of the bench) and is not part of CI.

.. code-block:: text

   AES first block: key miss 76 cycles, key hit 51 cycles, key load 25
   DES first block: key miss 42 cycles, key hit 40 cycles, key load 2
   AES after rewrite, gap 0: 76 cycles      (the same for gaps of 1 to 11 cycles)

The Interface chapter's latency bound adds those 25 and 2 core cycles for the first frame after a key change.

What was not run
----------------

The backlog and latency figures quoted with the change (for example 253 cycles for 48 frames of 4 bytes, or 126 cycles
for a 13-byte AES frame after a key write) were not measured again in this first correction. Its wording of both was
still false, and the second correction below measured them. The 28 one-page frames are a count of queue places, not a
measurement. The top-level testbench checks the latency bound on one clear frame (case ``latency``) and does not check
the key-load allowance.

Second correction: backlogs and the latency of AES frames
---------------------------------------------------------

Two statements of the Interface chapter were still false after the first correction: that a backlog leaves back to
back only when its frames take seven beats or more, and the latency bound for AES frames of 13 to 16 bytes. We measured
both on the RTL with ``tests/unit/top/doc_figures_probe.py`` (a measurement, outside CI). It writes cases with the
reference model's case builder into the build folder and plays them on the top-level bench, built with Verilator for
``DSID_CONTEXTS`` 8 and 24, with ``beat_monitor_probe.sv`` bound into ``dsmac`` to log every transfer. The run on
2026-12-24 (``python3 tests/unit/top/doc_figures_probe.py --jobs 14``, 2 min 48 s) played every case and ended with
"PROBE: every run played, the new bound holds for every length measured".

Backlogs. Frames in clear without a DSID, sent at one byte a group cycle over sixteen channels while ``tready`` is 0;
``tready`` rises 3000 core cycles after it fell. Four seeds on both builds gave the same figures:

.. code-block:: text

   L    frames  beats  cycles  frames before the first idle cycle   then
   4      24      48      84     16                                  7.00 cycles a frame
   8      24      48      86     16                                  7.00
   12     24      72      93     18                                  7.00
   16     24      72      93     18                                  7.00
   24     24      96     107     20                                  7.00
   32     24     120     120     24 (no idle cycle)
   36, 40, 41, 48, 56, 64 (24 frames each): no idle cycle
   4      16      32      32     16 (no idle cycle)
   4      18      36      44     16
   4      48      96     253     16                                  7.03
   16     48     144     261     19                                  7.07
   32     48     240     293     30                                  7.94
   56     48     384     384     48 (no idle cycle)

Over four channels instead of sixteen, 17 frames of 4 bytes left before the first idle cycle, and with lengths drawn
from 4 to 12 bytes 17 or 18. So the first 16 frames of a backlog, or all of it when it is shorter, leave back to back
whatever their length, and the frames after them at one every seven cycles at best. The Interface chapter now says
so. The backlogs of 48 frames exceed what the top holds, so their later frames come from the partitions (the chapter's
next paragraph); with 32-byte frames they came at 7.94 cycles a frame.

A first version of the probe ended every stream in two stuffing packets at one byte a group cycle, and every backlog
case then failed the bench on the channel counters. In smaller cases, a stream that ends in two or more stuffing packets
at that rate on two or more channels of a group gave one or two kept packets fewer than the reference model expects,
and, where a later packet was kept, discards for a full channel buffer where the model expects none (the Interface
chapter counts a discard with the next kept packet). One channel alone, or one trailing stuffing packet, gave no
difference. That input is eight times the line rate, and two channels at the ingest's full rate bring 111 MB/s against
the deframer's 120 MB/s (Specification, Data rates), so we read it as a gap in the model's buffer estimate rather than
in the RTL, but it was not examined further. The probe sends no trailing stuffing, and the difference is listed with the
reference model's weaknesses.

Latency. One frame alone on an idle block at line rate, sent three times on channel 0 of group 0: the first loads the
key, the second finds it cached, the third follows a rewrite of its key entry. Zero to three stuffing bytes before the
frame move its last byte within its word. Lengths 4 to 64, 80, 100, 128, 256, 600 and 1518 bytes, in clear, DES and
AES, nine runs a length (two seeds and four offsets on one build, one seed on the other). Worst figures, in core
cycles from the group edge that samples the fourth byte of the word holding the frame's last byte:

.. code-block:: text

   AES  L 13, 14     cached 106.47, after a key write 131.47   old bound 102.63 (-3.84)   new bound 118.63 (+12.16)
   AES  L 15         cached 107.46, after a key write 132.47   old bound 102.63 (-4.84)   new bound 118.63 (+11.16)
   AES  L 16         cached 105.46, after a key write 130.47   old bound 102.63 (-2.84)   new bound 118.63 (+13.16)
   AES  L 29 to 31   cached 148.31, after a key write 173.32   old bound 148.63 (+0.31)   new bound 164.63 (+16.31)
   DES  L 15         cached  71.46, after a key write  73.02   bound 102.63 (+31.17), the least slack of DES
   clear L 15        52.49                                     bound  58.63 (+5.56), the least slack in clear

The slack in brackets is the smaller of the cached frame's against the bound and the rewritten key's against the bound
plus 25 cycles for AES and 2 for DES. AES frames whose encrypted part is one short block (L 13 to 16, a runt of 1 to 4
bytes) missed the old bound by up to 4.84 cycles, and frames of one full block and a residual of 1 to 3 bytes (L 29 to
31) met it with 0.31 cycles to spare at worst. An AES frame now adds
``44 * ceil(L / 16) + 16`` core cycles, which leaves at least 11.16 cycles at every length measured. DES keeps
``44 * ceil(L / 16)``. At each length the worst figure after a key write exceeds the worst cached figure by at most
25.01 cycles for AES and 1.58 for DES; the engine's own key load is 25 and 2 cycles (first correction, above), and the
hundredths come from the group clock's phase against the core clock.
