Interface
=========

The block takes sixteen downstream channels from the demodulators in four groups of four, one group to each
``dsmac_group`` partition. A partition finds the MAC frames in the transport streams of its channels, decrypts them and
checks them. The top, ``dsmac``, hands the good frames to the host on AXI4-Stream, with bonded DSIDs back in sequence
order, and software programs the block over AXI4-Lite. Below is what is seen at the ports and registers of both levels,
enough to write a testbench from. Sizes and timing that follow from the floorplan and the clock plan are in the
Specification chapter.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - ``core_clk``
     - 120 MHz (8.333 ns)
     - Core clock. Every core-side unit, the SRAMs and the AXI4-Stream port.
   * - ``grp0_clk`` to ``grp3_clk``
     - 55.6 MHz (17.98 ns)
     - One per demodulator group, asynchronous to ``core_clk`` and to each other.
   * - ``scan_clk``
     - 25 MHz (40 ns)
     - Scan shift. Selected at every clock root while ``scan_mode`` is 1.
   * - ``core_rst_n``
     - asynchronous
     - Active low. Resets the core and ctl domains of the top and of all four partitions.
   * - ``grp0_rst_n`` to ``grp3_rst_n``
     - asynchronous
     - Active low. Resets the ingest side of one partition.

The ctl clock (60 MHz) is ``core_clk`` divided by two inside the block. The AXI4-Lite port runs on it. ``ctl_phase`` is 1
in the core cycle that ends with a ctl rising edge, so a neighbour on ``core_clk`` can tell the two phases apart.

Resets are asserted asynchronously and released synchronously inside the block. Every clock must run while its reset is
asserted. A reset pulse must last at least 16 cycles of the slowest clock (288 ns). At power-up all five resets must be
asserted together. ``scan_mode`` and ``scan_en`` are 0 in functional operation.

Demodulator inputs
------------------

Each partition takes four channels. Channel ``c`` of group ``g`` uses ``demod<g>_data[8c+7:8c]``, ``demod<g>_valid[c]``,
``demod<g>_sync[c]`` and ``demod<g>_error[c]``, sampled on the rising edge of ``grp<g>_clk``. A byte is transferred in
each cycle where ``valid`` is 1. At line rate a channel delivers one byte every eight cycles, and the block accepts one
byte a cycle on all four channels.

The byte stream is an MPEG-2 transport stream of 188-byte packets. ``sync`` is 1 on the first byte of a packet, which
must be 0x47. ``error`` is 1 on bytes of a packet that the demodulator's Reed-Solomon decoder could not correct.

Packet sync
  A channel starts unlocked. It locks when two packet starts (``sync`` 1 and byte 0x47) lie 188 bytes apart, and the
  first of the two packets is discarded. While locked, each 188th byte must be a packet start. A packet whose start is
  missing is discarded, and after three missing starts in a row the channel unlocks and hunts again. A ``sync`` on a byte
  that is not a packet start is ignored while locked. While unlocked, a clean packet start begins a new attempt, also in
  place of an attempt in progress. The attempt locks the channel if the byte 188 bytes after its start is a clean packet
  start, and otherwise it ends.

Packet filter
  A locked packet is kept only if its PID (13 bits from bytes 1 and 2) is 0x1FFE. Other PIDs are discarded without a
  count. A kept packet is discarded whole and counted if its channel buffer lacks room for 47 words when its first byte
  arrives. The adaptation field control is taken as payload only.

Errors on the packet header
  Bytes 0 to 2 carry the packet start and the PID, so an ``error`` on any of them makes the whole packet uncorrectable.
  While locked, a byte with ``error`` set at a start position counts as a packet start whatever its value and ``sync``,
  so it never counts towards losing lock. That packet, like one with ``error`` on byte 1 or 2, is discarded and counted
  as uncorrectable, and the MAC frame in progress on the channel ends as failed (see Continuity). The check comes before
  the PID and room checks, so a packet of another PID is counted too, and a packet that meets a full buffer is counted
  as uncorrectable, not as full. While unlocked, a start with ``error`` set neither begins nor completes a lock. For
  example, after an unlock the starts A to E follow 188 bytes apart and A and C have ``error`` set. A is ignored, C ends
  the attempt that began at B, D begins a new one, and E locks the channel.

Error inside a packet
  If ``error`` rises on byte 3 or later of a kept packet, that byte and the rest of the packet are replaced by 0xFF and
  the next kept packet carries a flag. No byte is missing, so the MAC frame that the packet cuts runs to its length,
  fails its CRC-32 and is counted as a CRC-32 failure.

Continuity
  The continuity counter (byte 3, bits 3:0) of consecutive kept packets of a channel must step by one. A step of any
  other size, a missing packet start or a discarded packet tells the deframer that data is missing, and the MAC frame in
  progress on that channel ends as failed (see Frame status). A counter that arrives with ``error`` set has no usable
  value. It is not checked, and the counter of the next kept packet is not checked either but becomes the reference for
  the packet after it. After an uncorrectable packet, too, the counter of the next kept packet is not checked but
  becomes the reference. An error on byte 3 therefore never counts as a continuity loss on its own.

MAC frames
----------

MAC frames follow one another in the payload of the kept packets of a channel. A packet whose payload unit start
indicator (byte 1, bit 6) is 1 has a pointer field as its first payload byte, which gives the offset of the first MAC
frame that starts in the packet, counted from the byte after the pointer field. A channel finds its first frame at a
pointer field, and again after missing data or a header error. Bytes of 0xFF where a frame header would start are
stuffing and are skipped. A pointer field above 182 is ignored.

.. list-table:: MAC header
   :header-rows: 1

   * - Bytes
     - Field
     - Use
   * - 0
     - FC: ``[7:6]`` FC_TYPE, ``[5:1]`` FC_PARM, ``[0]`` EHDR_ON
     - FC_TYPE is passed on, and frames of all four types are delivered.
   * - 1
     - MAC_PARM
     - Length of the extended header when EHDR_ON is 1.
   * - 2, 3
     - LEN, most significant byte first
     - Extended header length plus PDU length.
   * - 4 ...
     - extended header (MAC_PARM bytes when EHDR_ON)
     - Elements of ``[7:4]`` type, ``[3:0]`` length, then that many bytes.
   * - next 2
     - HCS
     - CRC-16 over FC to the end of the extended header.

HCS is the CRC-16 of ITU-T X.25 (polynomial 0x1021, bits reflected, initial value 0xFFFF, final XOR 0xFFFF, low byte
sent first). Its check value for the ASCII string ``123456789`` is 0x906E. A frame with a bad HCS is dropped and counted,
and the channel looks for the next pointer field. So is a frame whose PDU length is 0, or larger than 2047 bytes, or whose
extended header elements overrun MAC_PARM (counted with the HCS errors as header errors). After a header error the
channel resumes at the first pointer field that it reads after the bad header, so frames that start in the packet where
that header ends are lost. A header that missing data cuts before its HCS is dropped without a count.

The PDU is the LEN minus extended header bytes that follow the HCS. It ends in a CRC-32 (Ethernet: polynomial
0x04C11DB7, reflected, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF, low byte sent first) over the rest of the PDU.
The block checks that CRC on each frame after decryption, and delivers the whole PDU including the CRC.

.. list-table:: Extended header elements used
   :header-rows: 1

   * - Type
     - Length
     - Content (most significant bit first)
   * - 4 (BPI+ downstream)
     - 4
     - Byte 0 holds the key sequence ``[7:4]`` and version ``[3:0]``. The next two bytes hold enable (1), toggle (1)
       and SAID (14). The last byte is reserved.
   * - 8 (downstream service)
     - 1
     - traffic priority (3), reserved (5)
   * - 8
     - 3
     - traffic priority (3), reserved (1), DSID (20)
   * - 8
     - 5
     - traffic priority (3), sequence change count (1), DSID (20), packet sequence number (16)

Other element types, and elements of types 4 and 8 with lengths other than those in the table, are skipped by their
length. A frame has a DSID when a type 8 element of length 3 or 5 is present, and a sequence number when the element
has length 5.

Decryption
  A frame with a BPI+ element whose enable bit is 1 is encrypted. Its SAID is looked up in the partition's SAID table.
  The key store entry is the table index with the least significant bit of the key sequence. The encrypted part of the PDU
  starts at byte 12 (after the destination and source addresses) and runs to the end, the CRC included. It is decrypted in
  CBC mode with the entry's IV, AES-128 with 16-byte blocks or DES with 8-byte blocks, as the table entry says. A final
  part shorter than a block (n bytes) is decrypted as the XOR of the ciphertext with the first n bytes of the forward
  cipher of the last full ciphertext block, or of the IV when there is no full block (a runt frame). A frame whose SAID
  is not in the table, or whose table entry has mode off, is delivered as failed.

Frame status
  A frame is good when its CRC-32 matches. It is failed when the CRC-32 does not match, data was missing inside the
  frame, or its key was not available. A PDU of 1 to 3 bytes fails as a CRC-32 failure. A frame is aborted when a
  reset of its group cut it. Only good frames reach ``m_axis_``, but failed and aborted frames still consume their
  sequence number at the resequencer.

AXI4-Stream output
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``m_axis_tdata``
     - 64
     - out
   * - ``m_axis_tkeep``
     - 8
     - out
   * - ``m_axis_tlast``
     - 1
     - out
   * - ``m_axis_tuser``
     - 4
     - out
   * - ``m_axis_tvalid``
     - 1
     - out
   * - ``m_axis_tready``
     - 1
     - in

The port follows AXI4-Stream. A released frame is one header beat followed by ``ceil(L / 8)`` data beats, where L is
the PDU length. The header beat has ``tuser[0]`` = 1, ``tkeep`` = 0xFF and the frame descriptor below. Data beats
carry the PDU with its first byte in ``tdata[7:0]`` and ``tuser`` = 0. The last data beat has ``tlast`` = 1 and ``tkeep``
with the low ``L mod 8`` bits set (all eight when L is a multiple of 8). ``tuser[3:1]`` is always 0.

.. list-table:: Frame descriptor (header beat ``tdata``, and the first word on ``frm_``)
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - DSID (0 when absent)
   * - 35:20
     - packet sequence number (0 when absent)
   * - 36
     - sequence change count
   * - 37
     - DSID present
   * - 38
     - sequence number present
   * - 39
     - encrypted
   * - 50:40
     - PDU length L in bytes, 1 to 2047
   * - 53:51
     - traffic priority (0 when absent)
   * - 55:54
     - FC_TYPE
   * - 57:56
     - channel within the group
   * - 59:58
     - group (0 on ``frm_``, filled in by the top with the partition number)
   * - 63:60
     - 0

Order
  Frames of one DSID with sequence numbers leave in sequence order as the resequencer rules give (Specification
  chapter, section Resequencer). Frames without a sequence number, and frames of a DSID that no context matches when
  pass-unknown is set, leave in the order in which their last word reached the packet buffer. The order between
  different DSIDs is free.

While ``tready`` is 1 a frame streams at one beat per cycle. When ``tready`` rises on a backlog at the top, the frames
that have already passed the queue of finished frames (in the resequencer, the release engine and the skid buffer)
stream back to back, and the queue hands the resequencer more frames while they do. So the first 16 frames of a
backlog, or all of it when it is shorter, leave back to back whatever their length, and more of them when they take
three beats or more. The frames after them reach the output at one every seven core cycles at best, because the queue
of finished frames hands the resequencer one frame in seven cycles. Only those frames leave with idle cycles between
them, and only when they take fewer than seven beats (L of 40 bytes or less).

A stalled host leaves a limited backlog at the top. The queue of finished frames holds 16 entries, one for each frame
and one for each page that a frame fills before its last page. Behind it, the resequencer holds up to three frames, and
the release engine up to four frames to stream, four prefetched head descriptors and the frame it reads. That is some
28 one-page frames (L of 56 bytes or less) and the beats in the skid buffer, and fewer frames when they span several
pages. Once that is full, ``frm_ready`` stays low, and the rest of the backlog waits in the partitions and follows at
the rate at which they deliver it.

``m_axis_tready`` is registered at the pin, so ``tvalid`` may stay 1 for up to two cycles after ``tready`` falls. Those
beats wait in the block and are not lost.

Latency
  The bound holds for a frame sent at line rate (one byte every eight group cycles) with no other traffic and ``tready``
  at 1. It runs from the ``grp<g>_clk`` edge that samples the fourth byte of the word holding the frame's last byte to
  the ``core_clk`` edge at which the frame's last beat transfers. The ingest packs four bytes of a channel into one
  32-bit word, and the word reaches the deframer within 4 group cycles plus 7 core cycles. The last beat leaves within a
  further 40 plus ``ceil(L / 8) + 1`` core cycles for a frame sent in clear. An encrypted frame adds 44 core cycles for
  every 16 bytes of its PDU, counted on the whole PDU and rounded up, and an AES frame 16 core cycles more
  (``44 * ceil(L / 16)`` for DES, ``44 * ceil(L / 16) + 16`` for AES). The first frame after its key changed (a key
  write, or another SAID entry or mode) also waits for the key to load, which adds up to 25 core cycles for AES and 2
  for DES. A write to that key entry during the load starts the load again.

  A frame's last byte can sit anywhere in its word, so the word completes only when the next three bytes of the channel
  (stuffing or the next frame) have arrived. Bytes sent faster than line rate reach the deframer and the decryption
  engine faster than they drain, so the bound does not hold for them.

AXI4-Lite registers
-------------------

The port follows AXI4-Lite with a 16-bit byte address and 32-bit data on the ctl clock (``s_axil_awaddr``,
``awprot``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``,
``araddr``, ``arprot``, ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid``, ``rready``). The protection bits are
ignored. One transaction is served at a time. A write needs its address and data together, and ``awready`` and
``wready`` rise in the same cycle. Byte strobes are ignored, so a write always writes the whole register. All responses
are OKAY. Reads of unmapped addresses return 0 and writes to them do nothing. Bits outside a register's fields read
as 0.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x44534D30
     - block identifier
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - ``[0]`` pass unknown DSIDs: release frames with a sequence number whose DSID no enabled context matches, in
       arrival order, instead of discarding them. A frame without a sequence number is always released in arrival
       order, whatever its DSID.
   * - 0x0008
     - SKEW_WAIT
     - RW
     - 1000
     - ``[14:0]`` skew wait in ticks
   * - 0x000C
     - TICK_DIVIDER
     - RW
     - 120
     - ``[11:0]`` core cycles per tick (0 acts as 1)
   * - 0x0010
     - POOL
     - RO
     - 256
     - ``[8:0]`` free pages of the packet buffer
   * - 0x0014
     - CONTEXTS
     - RO
     - DSID_CONTEXTS
     - number of DSID contexts
   * - 0x0100 + 8i
     - CONTEXT_DSID i
     - RW
     - 0
     - ``[19:0]`` DSID, ``[31]`` enable. Enabling a context (writing enable 1 while it is 0) clears its in-sync state,
       and writing 1 over 1 with the same DSID changes nothing. Disabling it releases its held frames in sequence
       order. Change the DSID only while the context is disabled.
   * - 0x0104 + 8i
     - CONTEXT_STATE i
     - RO
     - 0
     - ``[15:0]`` expected sequence number, ``[19:18]`` phase (0 normal, 1 change, 2 straggle), ``[20]`` skew timer
       running, ``[21]`` sequence change count, ``[22]`` in sync, ``[31:23]`` frames held
   * - 0x0200 + 4k
     - COUNTER k
     - RO
     - 0
     - 32-bit event counts, wrapping (table below)
   * - 0x1000 + 0x1000g + 4a
     - GROUP g word a
     - per word
     -
     - configuration word a (0 to 1023) of partition g
   * - 0x8000 + 4a
     - ALL_GROUPS word a
     - WO
     -
     - writes configuration word a of all four partitions (keys and SAIDs of bonded flows). Reads return 0.

.. list-table:: Top counters
   :header-rows: 1

   * - k
     - Event
   * - 0
     - frame released to ``m_axis_`` (counted at its last beat)
   * - 1
     - frame discarded as late or duplicate (behind the expected number)
   * - 2
     - frame discarded as a duplicate of a held frame
   * - 3
     - skew timer expiry that skipped missing numbers (the end of a change wait counts in 5 instead)
   * - 4
     - loss of sequence (a frame 256 to 32767 ahead)
   * - 5
     - sequence change count change completed
   * - 6
     - frame discarded for an unknown DSID
   * - 7
     - old-count straggler discarded after a change, or new-count frame outside the change range discarded
   * - 8
     - frame failed for lack of a free page
   * - 9
     - failed or aborted frame from a partition discarded, unless it already counted in 8

The packet buffer holds 256 pages of 64 bytes, shared by all channels. A frame holds pages for its 1 + ``ceil(L / 8)``
words from its first word until it has left or been discarded. A page beyond a frame's head is taken only while POOL
reads 18 or more, which keeps at least 16 pages for the heads of new frames. A frame that needs such a page at any other
time fails at once and is counted in counter 8. For example, sixteen channels at line rate that carry 1518-byte frames
at the same time need up to 384 pages, so some of those frames fail.

Partition configuration words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Content
   * - 0x000 to 0x0FF
     - KEY
     - WO (reads return 0)
     - Key store word {SAID index[3:0], key sequence LSB, word[2:0]}. Words 0 to 3 hold the key and 4 to 7 the IV. Byte k
       of a key or IV is in word k/4, bits ``[8(k mod 4)+7 : 8(k mod 4)]``. DES uses words 0 and 1 for the key (parity
       bits ignored) and 4 and 5 for the IV.
   * - 0x100 + s
     - SAID s (s < 16)
     - RW
     - ``[13:0]`` SAID, ``[15:14]`` mode (0 off, 1 DES, 2 AES-128, 3 off), ``[16]`` valid. If two valid entries hold
       the same SAID, the lower index is used.
   * - 0x180 + 8c + k
     - COUNTER (channel c, k < 8)
     - RO
     - 16-bit wrapping event count (table below)
   * - 0x1A0
     - GROUP_ID
     - RO
     - 0x47525030

.. list-table:: Channel counters
   :header-rows: 1

   * - k
     - Event
   * - 0
     - packet kept
   * - 1
     - uncorrectable packet discarded
   * - 2
     - packet discarded for a full channel buffer
   * - 3
     - sync or continuity loss
   * - 4
     - header error
   * - 5
     - CRC-32 failure
   * - 6
     - good frame
   * - 7
     - other failed or aborted frame

Counts 1 and 2 are accumulated from per-packet flags that saturate at 7 between two kept packets, so a longer run of
discarded packets is counted as 7. A packet and the events in its flags are counted when the deframer reads the
packet's first word. A packet that a group reset cuts short is therefore counted as kept when its first word was read
before the core side saw the reset, and the words that were read before then are deframed as usual.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - key store write and the engine's key-store read
     - The write wins and the read is repeated next cycle. A frame already started finishes with the key and IV that it
       loaded. A frame that starts after the write uses the new words.
   * - SAID table write and a frame header being parsed
     - The lookup uses the table as it is in the cycle of the lookup. The order of the two is free.
   * - frame arrival and skew timer expiry on one DSID context
     - The arrival is taken first. The expiry is taken in a later cycle if the gap is still open.
   * - release read and packet writer write at one bank
     - The release wins. The writer's word waits (``frm_ready`` low to its partition) and is written in a later cycle.
   * - hold write to a reorder window slot and the drain read of that slot
     - Window walks run one at a time, and the writes of a walk land before the next walk reads. The drain sees the
       held frame.
   * - a page freed and a page allocated
     - A freed page can be allocated from the next cycle.
   * - counter increment and register read
     - The read returns the value before the increment.
   * - CONTEXT_DSID write and an arrival for that DSID
     - The arrival sees the old or the new value. The order of the two is free.
   * - AXI4-Lite write and read waiting together
     - The write is served first.

Reset of one domain
-------------------

``core_rst_n`` alone
  All core and ctl registers of the top and of the partitions are reset. All pages are free, the contexts are out of
  sync, disabled and cleared, the SAID tables and counters are cleared, and the registers return to their reset values.
  The key store contents are kept but unusable until the SAID table is written again. Frames in flight are lost, not
  released. The channel buffers are emptied. Each ingest stops writing within three group cycles of seeing the reset,
  drops the packet in progress and starts again at the first packet start after the reset ends. It keeps its packet
  sync through the reset, and an unlocked channel hunts and locks as usual. Its loss flags and continuity reference are
  cleared, so packets discarded just before the reset are not counted and the counter of the first packet after it is
  not checked.

``grp<g>_rst_n`` alone
  The ingests of partition g unlock and drop their packets in progress, and its four channel buffers are emptied. The
  core side of the partition sees the reset through a synchronizer, ends each frame of those four channels that has
  started on its output with a last word marked aborted, and discards their blocks in the decryption engine. The top
  discards the aborted frames and consumes their sequence numbers, so no stale bytes reach the host. Keys, SAID table,
  counters and the other partitions are not affected. After the reset the channels lock again (two packet starts).

Neither side of a channel buffer sees the other side's pointer change asynchronously. A reset is passed to the
other domain through a synchronizer, and while either reset is seen the reading side sets its read pointer to the
synchronized write pointer, which is then not moving. The pointers are cleared only while both domains are in reset.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Port
     - Not accepted while
   * - ``demod<g>_*``
     - ``grp<g>_rst_n`` or ``core_rst_n`` is in effect (bytes are ignored and no packet is written)
   * - ``s_axil_*``
     - ``core_rst_n`` is in effect (``awready``, ``wready``, ``arready`` low, ``bvalid``, ``rvalid`` low)
   * - ``m_axis_*``
     - ``core_rst_n`` is in effect (``tvalid`` low)

"In effect" includes the two cycles of the receiving clock that the synchronous release takes. An access started in the
first cycle after a reset ends is held by the ready signals until the logic is out of reset, and then completes normally.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
   * - ``grp_clk``, ``grp_rst_n``
     - 1
     - in
     -
   * - ``demod_data``, ``demod_valid``, ``demod_sync``, ``demod_error``
     - 32, 4, 4, 4
     - in
     - grp
   * - ``core_clk``, ``core_rst_n``
     - 1
     - in
     -
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - 1
     - in
     -
   * - ``scan_in``, ``scan_out``
     - 12
     - in, out
     - scan
   * - ``frm_valid``, ``frm_ready``
     - 1
     - out, in
     - core
   * - ``frm_data``
     - 64
     - out
     - core
   * - ``frm_channel``
     - 2
     - out
     - core
   * - ``frm_first``, ``frm_last``
     - 1
     - out
     - core
   * - ``frm_bytes``
     - 3
     - out
     - core
   * - ``frm_status``
     - 2
     - out
     - core
   * - ``cfg_valid``, ``cfg_ready``
     - 1
     - in, out
     - core
   * - ``cfg_write``
     - 1
     - in
     - core
   * - ``cfg_address``
     - 10
     - in
     - core
   * - ``cfg_write_data``
     - 32
     - in
     - core
   * - ``cfg_read_valid``
     - 1
     - out
     - core
   * - ``cfg_read_data``
     - 32
     - out
     - core

``frm_`` carries the frames of the four channels. Words of different channels can be interleaved, while the frames of
one channel are sent one after the other. A word transfers when ``frm_valid`` and ``frm_ready`` are 1, and does not
change until then. A frame is a descriptor word (``frm_first`` = 1, the layout above) and then ``ceil(L / 8)`` data
words. The last one has ``frm_last`` = 1, ``frm_bytes`` = valid bytes minus one, and ``frm_status`` (0 good, 1 failed,
2 aborted). An aborted frame may end early, with fewer data words than L gives.

``cfg_`` is a request port. A request transfers when ``cfg_valid`` and ``cfg_ready`` are 1. ``cfg_ready`` is 1 except
in core reset. A read returns its data with a one-cycle ``cfg_read_valid`` pulse 2 to 4 cycles later. The top issues no
new request while a read is outstanding. Writes have no response.

Scan
----

``scan_in[k]`` and ``scan_out[k]`` are the ends of chain k. Each level stitches twelve chains of its own. In the
partition, chains 0 to 9 run on the core clock and 10 and 11 on its group clock. At the top, bits 12g to 12g+11 belong
to partition g, bits 48 to 57 to the top's core chains and 58 and 59 to its ctl chains. With ``scan_mode`` = 1 all clock
roots take ``scan_clk`` and the reset synchronizers pass their reset pins straight through, so a shift does not reset a
domain. ``scan_en`` = 1 shifts.
In the RTL the outputs are 0 and the chains are added by the implementation flow.
