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
for a 13-byte AES frame after a key write) were not measured again here. The documents give the limits that the RTL
sets, and the 28 one-page frames are a count of queue places, not a measurement. The top-level testbench checks the
latency bound on one clear frame (case ``latency``) and does not check the key-load allowance.
