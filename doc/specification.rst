Specification
=============

balabac-dsmac is the downstream MAC front end of a DOCSIS 3.0 cable modem SoC. Sixteen downstream channels arrive from
the demodulators in four groups of four. Each group is served by a hardened partition, ``dsmac_group``, which finds the
MPEG transport packets of its channels, rebuilds the MAC frames, decrypts them (BPI+, DES and AES-128 in CBC mode) and
checks their CRC-32. The top, ``dsmac``, stores the frames of all groups in one packet buffer, puts the frames of every
bonded DSID back into sequence order, and hands them to the host DMA on a 64-bit AXI4-Stream port. Software programs
DSIDs, SAIDs and keys over AXI4-Lite. The block is built in IHP SG13G2 for a 120 MHz core clock.

The ports, formats and registers are specified in the Interface chapter.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Clocks
     - SRAMs
     - Planned placed cells
   * - partition
     - ``dsmac_group``
     - ``u_group0`` to ``u_group3``
     - core, grp
     - 2
     - 18,000
   * - top
     - ``dsmac``
     - 1
     - core, ctl
     - 6
     - 11,000 of its own

The partition is hardened once and placed four times. It has no parameters, and its constraint set names its clocks
``core`` and ``grp`` so that one set serves every copy. The top has one sizing parameter, ``DSID_CONTEXTS``, the number
of resequencer contexts (8 to 24). It moves the top's size more than anything else, so we set it from the first
synthesis. Each context adds about 420 cells, mostly its 69-bit entry in flops with its compare and update logic
(Resequencer, section Synthesis), and the top without the resequencer already exceeds the 11,000-cell estimate. We
therefore set ``DSID_CONTEXTS`` to 8, the accepted value that comes nearest the estimate (see Size).

Data rates
----------

A group clock of 55.6 MHz is eight times the symbol rate, and a channel delivers one byte every eight group cycles, so a
channel carries 6.95 MB/s (55.6 Mbit/s) and a partition 27.8 MB/s (222 Mbit/s). The ingest accepts one byte every group
cycle, eight times line rate, so that a burst from the demodulator is not refused.

.. list-table:: Rates at the main points
   :header-rows: 1

   * - Point
     - Capacity
     - Load at line rate
   * - channel buffer port A (one 32-bit word per grp cycle, four ingests)
     - 222 MB/s
     - 27.8 MB/s (12.5%)
   * - deframer (one byte per core cycle)
     - 120 MB/s
     - 27.8 MB/s
   * - decryption engine (16 bytes per 44 core cycles)
     - 43.6 MB/s (349 Mbit/s)
     - 27.8 MB/s (64%)
   * - packet writer at the top (one 64-bit word per core cycle)
     - 960 MB/s
     - 111 MB/s from four partitions, about 0.12 words per cycle
   * - release to AXI4-Stream
     - 960 MB/s
     - the same, in bursts

The engine serves its four channels round-robin by block, so each channel is guaranteed a quarter of it (10.9 MB/s, about
87 Mbit/s), well above its 6.95 MB/s.

Partition
---------

Ingest
~~~~~~

Each channel has an ingest on its group clock. The pins are registered first. The packet sync, filter and error rules of
the Interface chapter decide whether a packet is kept. A kept packet is packed into 47 words of 32 bits. Word 0 holds the
three transport header bytes after the sync byte and, in place of the sync byte, a flags byte that tells the deframer what
happened since the previous kept packet.

.. list-table:: Flags byte (word 0, bits 7:0)
   :header-rows: 1

   * - Bits
     - Meaning
   * - 2:0
     - packets discarded for a full channel buffer since the previous kept packet (saturates at 7)
   * - 5:3
     - uncorrectable packets discarded since the previous kept packet (saturates at 7)
   * - 6
     - the previous kept packet was cut by an error and stuffed with 0xFF
   * - 7
     - a packet start was missed or the continuity counter broke

Words 1 to 46 hold the 184 payload bytes, first byte in bits 7:0. A packet is admitted at its first byte only if its
channel has 47 free words, so a packet is either written whole or not at all, and the deframer's count of 47 words per
packet never slips (an admitted packet that is cut by an error is still written whole, with 0xFF in place of the rest).
Any nonzero flag except bit 6 alone means that bytes are missing, and the deframer ends the frame in progress as failed
and waits for the next pointer field. We count every event on the core side from these flags, so the only signals that
cross from grp to core are the Gray pointers and synchronized single bits.

Channel buffer
~~~~~~~~~~~~~~

One two-port 512x32 SRAM serves the four channels, 128 words each (2.7 packets). Port A writes on the group clock and is
shared by the four ingests round-robin. At line rate a channel needs one word every 32 group cycles. At the ingest's
full rate of one byte a cycle it needs one word every four cycles, so four channels at full rate fill port A. Port B
reads on the core clock for the deframer.

Each channel has an 8-bit write pointer on grp and an 8-bit read pointer on core (7 bits of address and a wrap bit). Both
are kept in Gray code and cross through two-flop synchronizers, 8 buses a partition and 32 in the block. The write pointer
advances in the group cycle after the word's write edge, so the reader never reads a word in the cycle it is written. The
pointer registers have no asynchronous reset, and in operation a pointer seen from the other side moves by one Gray step
at a time. A reset makes them jump. While either reset is seen on the core side, each read pointer is set to the
synchronized write pointer in one cycle, and while both resets are seen on the group side, each write pointer goes to 0
in one cycle. No data is harmed, because the side that samples a jumped pointer sees the reset through its own
synchronizer no later than it sees the pointer, and ignores the pointer while it does (Resets).

Latency
  From the pin to the deframer a word takes at most 4 group cycles (pin register, packing, port A write, pointer
  register) plus 7 core cycles (two synchronizer stages and up to one cycle of phase, the compare and read request, the
  SRAM cycle and the capture register), when no other channel contends for port A or port B.

Deframer
~~~~~~~~

The deframer runs on the core clock with one context per channel. It reads port B round-robin over the channels that
have words waiting and whose output queue has room, and walks each channel's packets: flags, transport header, pointer
field, payload. It finds MAC frames as the Interface chapter describes, accumulates the HCS over the header, and parses the
extended header for the BPI+ element (key sequence, enable, SAID) and the downstream service element (DSID, traffic
priority, sequence change count, sequence number). The SAID is looked up in the 16-entry SAID table.

A good header gives a frame descriptor word (the Interface chapter's layout) and then the PDU, cut into 16-byte blocks
for the engine. The first 12 bytes, and every byte of an unencrypted frame, go as clear blocks, and the encrypted part
goes in blocks of 16 with the first and last marked. A bad HCS drops the frame, counts it, and sends the context back to
hunting for a pointer field. Each channel has a queue of two blocks, so the deframer works ahead while the engine is
busy with another channel. When a channel's queue is full, that channel is not read, its channel buffer fills, and the
ingest then discards whole packets. Back-pressure does not break a frame.

BPI+ decryption
~~~~~~~~~~~~~~~

One engine serves the four channels, one 16-byte block at a time, round-robin between channels with a block waiting.
AES-128 runs a 32-bit round datapath, one column a cycle and four cycles a round, in both directions. Decryption runs the
inverse cipher with the key schedule unrolled backwards from round key 10, which is cached per channel with the key.
Residual blocks and runt frames need the forward cipher (see Decryption in the Interface chapter), which is why both
directions are built. DES runs one round a cycle.

The key store is one 256x32 single-port SRAM. It holds a key and an IV, eight words, for each of the two key sequences
of each of the 16 SAIDs. A key load reads the store at the start of a frame, or when the frame's key differs from the
channel's cached key. Within a frame the engine never reads the store, so the steady-state loop is 10 rounds of 4 cycles
plus the cycles to take a block in and hand it out, at most 44 core cycles a block. A configuration write to the store
wins over the engine's read in the same cycle and marks every channel cache of that key entry stale. A frame already
started finishes with the key and IV it loaded, and the next frame that starts loads the new ones.

CRC-32 and frame output
~~~~~~~~~~~~~~~~~~~~~~~

The decrypted blocks go through a CRC-32 check with one state per channel. The frame output packs each channel's bytes into
64-bit words and sends them on ``frm_``, channels interleaved word by word. The descriptor word goes first and the status
with the last word. A frame that fails its CRC still ends with a last word marked failed, so that the top consumes its
sequence number. The output stage is reset by the core reset only. When a group reset is seen on the core side, every
started frame of the group's channels is ended with a last word marked aborted, and the blocks of those channels still in
the engine are discarded as they come out.

Configuration
~~~~~~~~~~~~~

The ``cfg_`` port reaches the SAID table, the key store and the counters. Counters are 16 bits, per channel, and are all
kept on the core side.

Top
---

Merge and packet writer
~~~~~~~~~~~~~~~~~~~~~~~

The four ``frm_`` streams are merged round-robin into one write stream of one word a cycle. The packet buffer is one pool
of 256 pages of 64 bytes (8 words) over four 512x64 SRAM banks, 16 KB in all. Any frame can take a page in any bank. The
writer keeps an open page chain for each of the 16 channels and takes a page when the previous one is full. The head page
of a frame holds the descriptor word (with the group filled in) followed by the PDU.

A frame of L bytes takes 1 + ceil(L / 8) words, so a 1518-byte frame takes 191 words, or 24 pages. The pool therefore holds
about ten maximum-length frames in progress or held. When a frame needs a page beyond its head and the reserve below
forbids it, it is ended as failed. Its pages are handed on to be freed, the rest of its words are discarded, the event
is counted, and its sequence number is consumed at the resequencer.

A head page is never refused for good, because one page per channel is held back. A page beyond a frame's head is taken
only while the free count (POOL) reads 18 or more, whereas a head page may take any free page. The count can stand one
high for a cycle after a take, so at least 16 pages are left after such a take. Without that reserve the pool can
deadlock. Twelve channels, three per partition, can hold all 256 pages in open chains while each partition's next word
is the head of a frame on its fourth channel. That word waits, the words that would close the twelve chains queue behind
it, and no page is ever freed. With the reserve, a waiting head always finds a page that a failed or finished frame
returns.

Each partition's words pass through a two-word buffer, and ``frm_ready`` is that buffer's room. So ``frm_ready`` drops when
the partition's word loses the round-robin, when a release read takes the bank it needs, when a head page waits, or when
the queue of finished frames towards the resequencer is nearly full.

Descriptor store
~~~~~~~~~~~~~~~~

The 256x64 descriptor store has one entry a page, and the page index is the descriptor index. Status is written in the
head and last pages of a frame, and the sequence fields in the head page only.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Bits
     - Field
     - Written by
   * - 7:0
     - next page
     - writer
   * - 8
     - last page of the frame
     - writer
   * - 11:9
     - words used in this page minus 1
     - writer
   * - 12
     - head page
     - writer
   * - 14:13
     - status (0 good, 1 failed, 2 aborted, 3 no page)
     - writer
   * - 22:15
     - link between held frames
     - resequencer
   * - 27:23
     - context
     - resequencer
   * - 43:28
     - sequence number
     - writer
   * - 44
     - sequence change count
     - writer
   * - 45, 46
     - sequence number present, DSID present
     - writer

The store is single-ported. The writer, the resequencer and the release engine share it through an arbiter that serves
the release engine first and the other two in turn. A request is granted in the cycle it is made when nothing ahead of it
waits, and read data follows two cycles after the grant. The writer and the resequencer write only their own fields,
with the SRAM's bit mask.

Release
~~~~~~~

The release engine takes released and discarded frames from the resequencer in the order it decides them. A released frame
is streamed page by page at one word a cycle. The next page's descriptor is fetched while the current page streams, and
each page is freed once it has been read. The first read of the next frame issues in the cycle after the last read of the
current one, so the frames that the engine already holds leave with no gap between them. How often frames reach it,
and so which backlogs leave back to back, is in the Interface chapter (AXI4-Stream output). A discarded frame's pages are freed by walking its
descriptors. ``m_axis_tready`` is registered at the pin, and a skid buffer of six words takes the beats that are already
on their way when ``tready`` falls. A release read has priority over the writer at a bank.

Registers
~~~~~~~~~

The AXI4-Lite registers run on the ctl clock (60 MHz). Requests to a partition leave over its ``cfg_`` port on the core
clock. ctl is core divided by two and the two are timed as one synchronous system, so no synchronizer sits between them.
The counters are kept on the core side and read synchronously.

.. include:: resequencer.rst

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Clock
     - Role
   * - channel buffer (partition)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - A grp, B core
     - 4 x 128 words
   * - key store (partition)
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.6 x 118.8
     - core
     - 16 SAIDs x 2 key sequences x (key, IV)
   * - packet banks 0 to 3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - core
     - 64 pages each, one pool
   * - reorder window
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.3
     - core
     - shared by all contexts
   * - descriptor store
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.5 x 118.8
     - core
     - one entry a page

Every signal pin of these macros is on the bottom edge. At the slow corner the 512-word macros take 6.3 to 6.9 ns from
clock to data out (the two-port one is the slowest) and the 256-word ones 5.1 to 5.5 ns, against a period of 8.333 ns. So
every read is captured in a register inside the wrapper with no logic between the data pins and that register, and a read
requested in cycle t is available in cycle t+2. The capture register is placed at the pins. A_DLY and B_DLY are tied to 1
and the BIST pins are tied off.

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC name
     - Source
     - Period (ns)
     - Mode
     - Insertion target
     - Skew target
   * - core
     - ``core_clk``, southwest corner
     - 8.333
     - func
     - 4.3 to 5.1 ns
     - 0.8 ns over core and ctl
   * - ctl
     - divider on core, at the core root
     - 16.667
     - func
     - as core
     - with core
   * - grp0 to grp3 (grp in the partition)
     - ``grp<g>_clk``, north edge
     - 17.98
     - func
     - at most 3.0 ns
     - 0.5 ns
   * - scan
     - ``scan_clk``
     - 40.0
     - shift
     -
     -

Every root has a ``clock_mux`` that selects ``scan_clk`` when ``scan_mode`` is 1: the core root at the ``core_clk`` pin,
the ctl root after the divider, and each partition's grp root at its ``grp_clk`` pin. The ctl generated clock is defined
on its mux output. Clock gates are ``clock_gate`` wrappers on sg13g2_slgcp_1, whose test enable is ``scan_en``.

Core insertion budget
~~~~~~~~~~~~~~~~~~~~~

The requirements cap core insertion at 5.1 ns to every flop and SRAM and limit the skew over core and ctl sinks to
0.8 ns. We combine the two into one window. Every core and ctl sink must see the clock between 5.1 - 0.8 = 4.3 ns and
5.1 ns after the ``core_clk`` pin at the slow corner, so a tree that meets the window also meets the skew limit. The
floor of 4.3 ns is ours, and the port budgets rest on it. A neighbour in the SoC is clocked at the 5.1 ns cap, so it
is no earlier than any of our registers and at most 0.8 ns later.

A partition sink is reached in two parts, the top's trunk from the ``core_clk`` pin to the partition's own
``core_clk`` pin, and the partition's tree behind that pin. We split the window between them. The trunk gets 2.6 to
2.9 ns and the partition's tree 1.7 to 2.2 ns, so a partition sink lands between 2.6 + 1.7 = 4.3 ns and
2.9 + 2.2 = 5.1 ns. The trunk gets the narrower share, 0.3 ns of the 0.8 ns, because its four branches are of equal
length and every partition pin sees the same cells, whereas the partition's tree has to reach every core flop and
clock gate of the partition from one pin on its south edge. The centres of the windows match what each part takes
as built. The designed trunk (Trunk and taps) put the partition pins at 2.689 to 2.697 ns (run Top clock trunk, on
placement parasitics). The partition's tree, with buffers 300 um apart, had a mean of 1.915 ns with 98% of its core
sinks between 1.810 and 2.049 ns (run Partition clock tree). Both sit near the middle of their windows.

The top's own sinks have no partition tree in front of them, so they hang on taps of the trunk that are padded to the
partitions' pin mean plus 1.95 ns, the middle of the partition's window. With the trunk in the middle of its own window,
the sinks of both levels then average near 4.7 ns, the middle of 4.3 to 5.1 ns. Port registers of the core and ctl
domains sit at that mean, and the clock report holds each within 0.3 ns or 2% of the period of its clock's mean,
whichever is wider. The ctl divider is a clock source, not a sink, for the skew figures.

The window holds only while each part keeps to its own share, and the two are padded by different steps. The trunk is
padded at the root until the pins' mean is at the middle of 2.6 to 2.9 ns, and the flow stops if a pin falls outside.
The partition's tree is padded on its mean alone (Partition tree), so an early branch can still stand under 1.7 ns.
Both pads read estimated wires. In the fifth pass the trunk read 2.704 to 2.709 ns at the tree stage but 2.526 to
2.656 ns on sign-off's parasitics of the routed top, and the earliest sinks of the block arrived at 4.253 ns (clock
report). The top's functional ECO round therefore pads ``core_clk`` once more on the routed wires, ahead of the root
mux. For a partition sink it counts the pin's arrival plus the ``min_clock_tree_path`` (or ``max_clock_tree_path``)
of ``core_clk`` in the partition's slow view (1.713 to 2.024 ns in release 1.0.1). A pad goes in while the earliest
sink is under 4.27 ns, and above that only while it brings the window's middle nearer 4.61 ns. Sign-off reads the
window about 0.1 ns later than that session, so these aim at 4.37 ns and at 4.7 ns, the middle of 4.3 to 5.1 ns. The
partitions' trees of release 1.1 spread 0.44 ns against 0.31 ns before, which leaves no room for a pad too many.
Every core and ctl sink moves by the same amount, and the port budgets count from the clock's mean arrival, so no path
changes. Only the flat clock report
(``make clock-report``) judges every sink against 4.3 to 5.1 ns.

Trunk and taps
~~~~~~~~~~~~~~

The trunk is built by the flow's own script before the tree builder runs. It puts the root mux beside the ``core_clk``
pin and drives an H-tree along the logic band, with sg13g2_buf_16 at the root, the branch points and the pin drivers,
and pairs of sg13g2_inv_8 about 300 um apart between them. Root to centre is about 3,450 um, each second-level branch
about 1,570 um and each first-level branch about 790 um, so every partition pin sees the same 26 cells and about
5,870 um of wire. Delay cells at the root bring the pins to the middle of their window. The top's own sinks are split
into eight columns along the band, each with up to three taps (registers, clock gates, SRAMs) fed from the nearest
leaf, and the tree builder grows trees only below the taps and the clock gates. Once those trees exist, delay cells in
front of each tap bring its mean to the target above.

In shift, each partition's grp registers take ``scan_clk`` at the partition's ``scan_clk`` pin, on its south edge,
and the grp root mux and tree behind it add about 2.6 ns. A second run of sg13g2_inv_8 pairs carries ``scan_clk``
from its port buffer under the partition row, a sg13g2_buf_16 under each pin taps it, and delay cells in front of the
nearer taps bring all four pins to the farthest one, about 2.8 ns at slow. The grp registers then sit near the
top's own registers in shift, as the port budgets assume.

The ctl divider takes its clock from the root run at about 1.2 ns, ahead of every branch. Clocked at the trunk's end,
it missed recovery from the core reset synchronizer, whose released reset arrives about 3 ns after that flop's own
4.7 ns clock. Clocked much earlier, the core-to-ctl hold paths need more repair.

Partition tree
~~~~~~~~~~~~~~

The partition's tree is built by the stock tree builder with buffers 300 um apart and leaf clusters of 8 sinks (the
kit's fanout limit). At 100 um the builder repeated every branch and padded the ungated registers to the depth of the
265 clock gates, which gave a mean of 2.48 ns and 1.0 ns of spread.

A tree that comes out short is padded at its root. While the mean arrival of the core sinks at the slow corner is under
1.80 ns, delay cells go in one at a time between the ``core_clk`` pin and the root, aiming at 1.95 ns. The pad looks
at the mean only.

.. include:: budgets.rst

Resets
------

Resets are ``core_rst_n`` (core and ctl) and ``grp0_rst_n`` to ``grp3_rst_n`` (in the partition ``core_rst_n`` and
``grp_rst_n``), active low. Each is asserted asynchronously and released synchronously through a ``reset_sync`` wrapper in
its own domain. When ``scan_mode`` is 1, ``reset_sync`` passes its reset pin straight through and its flops stay out of
the scan chains, so shifting never resets a domain.

The channel buffer needs more care, because its two sides are reset by different pins. An asynchronous clear of a Gray
pointer would change several bits at once, and the other side could sample a value in between (a write pointer at 85,
Gray 0111_1111, clearing to 0 could be read as 0100_0000, which decodes as 127, and 42 stale words would be read as new).
So the pointer registers have no asynchronous reset. Each raw reset pin goes through a two-flop synchronizer into the
other domain (and into its own, for the pointer logic), and the buffer is emptied synchronously:

- While the core side sees either reset, it sets each read pointer equal to the synchronized write pointer. The write
  pointer does not move then, because the ingest is in reset or has stopped writing.
- The ingest stops writing within three group cycles of seeing the core reset and drops its packet in progress. It starts
  again at the first packet start after the reset has ended.
- The write pointer holds its value through a group reset alone. Both pointers are cleared only while both resets are seen,
  which at power-up is the case because all resets are asserted together.

The minimum reset pulse of 16 cycles of the slowest clock (288 ns) covers the synchronizers and the last words that the
ingest may write before it sees the core reset. The observable outcome of each reset alone is in the Interface chapter.

Scan
----

Scan is inserted after synthesis by our own odb scripts. Flops are replaced by their scan twins in the floorplan stage
and stitched by location after global placement. There is one chain set per clock domain, at most 800 flops a chain. A
chain that changed domain would need a lockup latch (sg13g2_dllrq_1), but with one chain set per domain none does. The
reset synchronizers and the first stage of every two-flop synchronizer stay out of the chains, so no chain ends on a
first stage and a shift cannot reset a domain. The second stage of a two-flop synchronizer is a scan flop in a chain,
64 Gray-bus bits and 4 reset bits in each partition. The scan ports stand in the RTL of both levels, with the outputs tied low
there, so that the partition's abstract and its RTL agree, and the stitching moves each output onto its chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Scan ports
   * - partition
     - 0 to 9 core, 10 and 11 grp
     - 716 or 717 core, 311 grp (7,787 flops)
     - ``scan_in[11:0]``, ``scan_out[11:0]``
   * - top
     - 48 to 57 core, 58 and 59 ctl
     - 429 or 430 core, 145 or 146 ctl (4,590 flops)
     - ``scan_in[59:0]``, ``scan_out[59:0]`` (bits 12g to 12g+11 are partition g's)

In shift mode every clock root selects ``scan_clk`` and ``scan_en`` holds every scan flop on its scan input. The
synchronizer flops outside the chains then capture nothing that a shift depends on, because their outputs reach only
data inputs that the scan muxes deselect and reset pins that ``scan_mode`` bypasses. The partition's shift constraints
therefore leave their hold unchecked between the core and grp trees, which are timed as one clock in that mode. The scan shift simulation flushes a 0
through every position of every chain on the final netlists (review finding R3).

Size
----

The requirements give the placed cell counts as estimates, 18,000 a partition and 11,000 for the top's own logic. The
first synthesis of the full RTL came out well above both, so the outlines are sized from the measured area rather than
from the estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis, without buffers
     - Flops
     - Largest units
   * - partition
     - 18,000
     - 33,027 (40,510 with the area script of ABC)
     - 7,859 (7,203 core, 656 grp)
     - BPI+ engine 19,282 cells with 2,718 flops, deframer 6,273, frame output 4,679, configuration 3,109 (area script)
   * - top, ``DSID_CONTEXTS`` = 8
     - 11,000
     - 14,336 (20,363 with the area script)
     - 4,646
     - writer, frame queue, page pool, registers and counters, resequencer 5,829 (area script)

Flops dominate both levels. The engine keeps a CBC chaining value, a key and a cached round key 10 for each of its four
channels (1,536 flops), the block queues hold two 16-byte blocks a channel, and every IHP flop has a reset pin, so scan
replacement takes a flop from 49 to 64 um2. Nothing was added to reach a size, and nothing required by the interface was
left out to meet one. The partition stays under the size check's bound (1.5 times the locked ceiling of 36,000).

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The requirements set the partition's core at 1.2:1 and 52% utilization, counted as cells and macros over the core. The
two macros take 150,673 um2 (channel buffer) and 49,492 um2 (key store), 200,165 um2 in all. Sized from the plan's
18,000 cells at 16 um2 a cell, the core would have been (288,000 + 200,165) / 0.52 = 938,800 um2, or about
1061 x 884 um.

The floorplan generator sizes the core from the synthesized netlist instead. It adds up the cells without ABC's
buffers, with every flop at the area of its scan twin, adds the macros and divides by 0.52. The width is the square
root of 1.2 times that area, rounded up to a multiple of 10 sites (4.8 um), and the height is the width over 1.2,
rounded up to whole rows (3.78 um), so the utilization ends a little under 52%. For example, the netlist of the run
Partition, first synthesis had 780,136 um2 of cells at scan area and 200,139 um2 of macros. That gives
980,275 / 0.52 = 1,885,144 um2, a width of 1504.0 um rounded up to 1507.20 um, and a height of 1256.0 um rounded up to
1258.74 um, at 51.7%. In the fifth pass the netlist of RTL freeze gave a core of 1516.8 x 1266.3 um the same way.

The die adds a margin of 10 sites (4.8 um) on the west and east sides and one row (3.78 um) on the north and south
sides. No rail or SRAM strap may reach the edge, because the grid generator would make it a supply pin (run Partition,
core margin). The die is therefore 1526.40 x 1273.86 um, or 1,944,420 um2. The limits hold the die area to
1,950,000 um2, set from this outline at RTL freeze with 0.3% to spare.

The channel buffer sits flush with the north edge, centred, with its pins facing south. The ``demod_`` pins sit on the
north edge beside it, channels 0 and 1 to the west and 2 and 3 to the east. The ingest and buffer logic sits in the band
under the buffer, then the deframer, decryption and CRC to the south. The key store sits flush with the south edge in
the southwest corner, mirrored so that its pins face north. The ``frm_`` and ``cfg_`` pins sit on the south edge east of
it, at the same offset in every copy. Signals route on Metal2 to Metal5, inside the Metal1 to Metal5 that the
requirements allow. The grid runs Metal5 straps over the macros and TopMetal1, which carries the partition's supply
pins.

Top outline
~~~~~~~~~~~

The top places the four partitions in a row along the north edge, under the demodulator row, and its six SRAMs in one
row flush with the south edge, mirrored so that their pins face north. From west to east the SRAM row holds bank 0,
bank 1, the reorder window, a gap for the south pins, the descriptor store, bank 2 and bank 3. The top's logic fills
the band between the two rows, so every partition's south-edge pins and every SRAM's pins open straight into it and no
signal crosses a macro. The core trunk runs along the same band.

The width follows from the two rows, each with a 10 um keep-out at its ends:

- The partition row is 4 x 1526.40 + 3 x 30 = 6195.6 um.
- The SRAM row is 5 x 784.5 + 236.8 = 4159.3 um of macros, four channels of 40 um and the gap, 4804.1 um in all. The
  gap takes the 320 pins of the AXI4-Lite, ``ctl_phase``, AXI4-Stream and scan ports at 1.44 um a pin, alternating
  between Metal2 and Metal4. That is 460.8 um, or 484.8 um with a keep-out at each end and rounded up to 10 sites, well
  above the plan's 200 um.

The partition row is the wider, so the core is 6195.6 + 2 x 10 = 6215.6 um, rounded up to 6216.0 um. The requirements
ask for about 3.5:1, so the height is 6216.0 / 3.5 = 1776.0 um, rounded up to whole rows at 1776.6 um. With the same
margins as the partition, the die is 6225.60 x 1784.16 um (3.49:1), or 11,107,466 um2. The limits hold the die area to
11,140,000 um2, set from this outline at RTL freeze with 0.3% to spare.

The channels between the partitions are 30 um, the most that the requirements allow. The 10 um keep-outs on both sides
leave a strip of rows 9.6 um wide in each channel. No TopMetal1 strap falls into a strip that narrow, so its Metal1
rails could not be joined to the grid (run Top, rows in the partition channels). Row pieces narrower than 20 um are
therefore cut, and the channels hold no cells.

Between the partitions and the north edge lies a strip of the 10 um keep-out and four rows, 25.12 um in all, which holds
the port buffer of each ``demod`` and ``grp_rst_n`` port right under its pin. Sign-off wants a buffer at every port that
switches, and with the keep-out alone (up to the fourth pass) no row stood there.

The logic band is what the height leaves. From the core's 1776.6 um we take the north strip (25.12 um), the partition
(1273.86 um) and the SRAM row (191.3 um), which leaves 286.3 um. Before the fifth pass the strip was the keep-out alone
and the band 301 um. The band must hold the top's cells at 60% or less of its free area, which is what remains after
the macros, their channels and their keep-outs. If it did not, the generator would grow the height until it did and
report that the floorplan needs a redesign, since we redesign the floorplan rather than squeeze the cells in. In the
run Top, placement and the SRAM capture registers, a band of 305 um held the 23,889 cells of the first synthesis at 20
to 23%, and the netlist has shrunk since (see Size). So the aspect ratio, not the logic, sets the height of the band.

The ``m_axis_``, ``s_axil_``, ``scan_in`` and ``scan_out`` pins sit on the south edge in the gap, under the resequencer
and release logic. ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en`` and ``scan_mode`` sit on the west edge at the
foot of the band. Top signals use Metal2 to TopMetal1, TopMetal2 carries power, and the grid joins the partitions'
TopMetal1 pins from TopMetal2.

Power
-----

Static IR drop is at most 3% per rail. Each level is analysed from its own supply pins as ideal sources, the partition
from its TopMetal1 straps and the top from its TopMetal2 straps, which the SoC grid meets. A cell inside a partition
therefore sees the top's drop at the partition's pins plus the partition's own drop. We split the limit evenly, 1.5%
inside a partition and 1.5% in the top, which is 18 mV each at the 1.2 V of the typical corner where the analysis runs.
The split takes the whole 3% and leaves nothing for the SoC grid that feeds the straps, for which the requirements give
no figure. Both levels are far below their shares. In the fifth pass the two together dropped 0.154% on VDD and 0.141%
on VSS (``make ir-split``).
