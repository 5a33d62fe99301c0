Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row is a fault that was shown with
a failing case, together with the fix that the specification now carries and the test or run that covers it. Bench runs
are named by their ``+case`` argument, and the Murphi models are run by ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 30 25 15

   * - #
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Per-partition banks run out of pages and lock the partition
     - high
     - Four 1518-byte frames start together on one partition and need 96 pages against the 64 of its bank. No frame
       completes, ``frm_ready`` stays low and the channel buffers overflow for good.
     - One pool of 256 pages over four banks, pages on demand. A frame that finds no page beyond its head ends as failed,
       its pages are freed, it is counted and its sequence number is consumed. A head page waits for a free page, which
       the release engine frees independently.
     - bench ``pages`` (maximum-length frames on all 16 channels) and the Murphi message model (deadlock with the pool
       exhausted)
   * - R2
     - A group reset mid-frame leaves the top's page chain open
     - high
     - A group reset arrives in the middle of a frame. The next frame on that channel is appended to the open chain and
       reaches the host with stale bytes, marked good.
     - The frame output is on the core reset only and ends each started frame of the group with a last word marked
       aborted. The top discards it and consumes its sequence number.
     - bench ``reset_group``
   * - R3
     - Scan shift resets the domains through the reset synchronizers
     - high
     - A 0 shifted into the second flop of a reset synchronizer resets the whole domain and wipes the chains.
     - ``reset_sync`` passes its pin straight through when ``scan_mode`` is 1 and its flops stay out of the chains. The
       reset crossing entry applies to mode func, and shift has its own.
     - scan shift simulation (``make scan-shift``) with a 0 in each position, passed on the netlists of both levels in
       the fourth pass, and the crossings check in both modes
   * - R4
     - Reorder window slots have no rule when already taken
     - high
     - A duplicate of a held number overwrites the slot and leaks the first chain's pages. With a hold of 101 and the
       release of 100 in the next cycle, the drain misses the pending write.
     - A hold reads its slot first, and a duplicate is discarded and counted. Window walks run one at a time and the
       writes of a walk land before the next walk reads, so the drain finds the held frame without a bypass. An arrival
       wins over a timer expiry on one context in one cycle. A sequence change count change flushes held frames of the
       old count first. Frames 256 or more ahead have a rule (loss of sequence).
     - Murphi pipeline model and bench ``sequence`` (duplicate, hold then release in consecutive cycles, expiry with an
       arrival)
   * - R5
     - A newly enabled DSID context never passes a frame
     - high
     - A context enabled with expected number 0 while the CMTS is at 40000 drops every frame as late.
     - An in-sync bit, cleared on enable and on a change of sequence change count. The first frame at a context out of
       sync is released and sets the expected number.
     - bench ``sequence`` (enable mid-stream at 40000 and at 20) and the Murphi message model
   * - R6
     - The decryption figure cannot reach 44 at line rate
     - high
     - At line rate the engine idles and the figure measured at the ports is 72 to 110 cycles a block.
     - A saturating segment in the workload run, where one partition's channels deliver above the engine's rate with
       long AES frames. Power is taken on the line-rate segment.
     - bench ``workload`` printing ``FIGURE decrypt_cycles_per_block``, held to its goal by sign-off
   * - R7
     - The stream figure was defined on internal state
     - medium
     - "While released frames wait" cannot be seen at the ports, and counting from the missing frame's arrival includes
       the pipeline.
     - Words over cycles from the first ``tvalid`` to the last ``tlast`` of a backlog built by delaying one frame of a
       bonded DSID, ``tready`` high. The next frame's first read issues in the cycle after the current frame's last.
     - bench ``workload`` printing ``FIGURE stream_words_per_cycle``, held to its goal by sign-off
   * - R8
     - A 32-slot window per context loses frames under bonding skew
     - medium
     - One long frame on a slow channel while four others complete 76 numbers ahead: no slot for n+32.
     - One shared window of 512 slots, slot (sequence + 32 x context) mod 512, up to 255 frames ahead per context. 512
       divides 65536, so the wrap is safe.
     - bench ``sequence`` (skewed bonding, sequence wrap, two contexts on one slot) and the Murphi message model
   * - R9
     - A full channel buffer breaks the 47-word packet framing
     - medium
     - A channel buffer fills mid-packet, the rest of the packet is lost, and the deframer counts the next header as
       payload for good.
     - A packet is admitted at its first byte only with 47 free words, else discarded whole, counted and flagged in the
       next header word.
     - bench ``workload`` (saturating segment) and ``backpressure`` (``tready`` held low until the buffers fill, then
       clean frames)
   * - R10
     - The locked cell ceilings allow three times the estimate
     - high (as raised)
     - ``cells`` is twice the estimate and the size check allows 1.5 times that.
     - None in the limits, because the requirements give the counts as estimates. We report the measured count against
       18,000 and 11,000 at each synthesis, set ``DSID_CONTEXTS`` to come nearest, and size the outlines from measured
       area.
     - size report at each synthesis and the placed utilization check against 52%
   * - R11
     - Partition pins cannot line up with gaps in the top SRAM row
     - medium
     - One abstract has one set of pin offsets, and the gaps under the partitions fall at different offsets.
     - The top SRAMs move to one row along the south edge with pins facing north, and the top logic fills the band
       between the partitions and that row.
     - floorplan check script (pin sides, macro orientation, channels) and the top global route with no overflow (run
       record Top, first route)
   * - R12
     - The core insertion budget closes only with a 0.2 ns partition spread
     - medium
     - Trunk 2.7 ns plus partition tree 1.8 ns leaves the partition tree 0.2 ns of spread above the 4.3 ns floor.
     - Each core and ctl sink lands in 4.3 to 5.1 ns. The trunk takes 2.6 to 2.9 ns and the partition tree 1.7 to
       2.2 ns, padded at its root. Top sinks hang on taps matched to the partitions' mean, port registers sit at that
       mean, and the ctl divider counts as a source.
     - clock report script (``make clock-report``), with insertion and skew over each flop and SRAM through the
       partitions, and the run record Top clock trunk for the trunk and taps

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 30 25 15

   * - #
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - Reorder slots collide between DSIDs
     - high
     - Context 0 holds 1033 in slot 9 and context 1's frame 489 maps to slot (489 + 32) mod 512 = 9, so a good frame
       would be dropped with one slot of 512 in use.
     - Held frames that share a slot are chained through a link field in their head descriptors, and a lookup matches
       context, number and sequence change count. No frame is dropped for a collision.
     - bench ``sequence`` (the case above) and the Murphi message and pipeline models (two contexts sharing a slot)
   * - S2
     - After a gap of 256 or more numbers a DSID stays blocked until the wrap
     - high
     - Expecting 100 with nothing held, frame 400 arrives. Without a rule it is dropped, no timer runs, and each later
       frame is dropped for about 65,000 frames.
     - A frame 256 to 32767 ahead is a loss of sequence and is counted. The held frames are released in order, then the
       new frame, and the expected number follows it.
     - bench ``sequence`` and the Murphi message model
   * - S3
     - Late frames with the old sequence change count switch the context back
     - high
     - Count 0 frames 100 and 101 arrive on a slow channel and count 1 frames 0, 1 and 2 on a fast one. The host would
       get 0, 100, 1, 101, 2.
     - New-count frames are held for one skew wait while old-count frames finish in order, then the context switches and
       starts at the lowest held new number. Old-count stragglers are discarded for one further wait.
     - bench ``sequence`` (the case above must give 100, 101, 0, 1, 2) and the Murphi message model
   * - S4
     - A reset of one domain sends asynchronous pointer changes into running logic
     - high
     - A group reset clears a write pointer at 85 in seven Gray bits at once. The core side can read 127 and take 42
       stale words as new data. A core reset does the same to the ingest.
     - Pointer registers have no asynchronous reset. Each reset crosses to the other domain through a synchronizer.
       While either reset is seen, the read pointer follows the stopped write pointer, and the pointers clear only when
       both domains are in reset.
     - bench ``reset_core`` and ``reset_group`` (mid-traffic, first-cycle access, no stale data) and the partition unit
       bench of the pointer crossing
   * - S5
     - A skew timeout skipped only one missing number
     - medium
     - Frames 100 to 149 are lost and 150 is held. Stepping one number per expiry would release 150 only after 50 skew
       waits, while the frames behind it fill the pool.
     - An expiry moves the expected number to the lowest held frame, releases it and its consecutive successors, and
       restarts the timer only if frames are still held behind another gap.
     - bench ``sequence`` (several missing numbers) and the Murphi message model. The reference model follows the same
       rule.
   * - S6
     - Frames without a DSID or sequence number had no path to the host
     - high
     - A MAP message without a downstream service element reaches the top with both fields 0 and is dropped for lack of
       a context, so the modem never ranges.
     - The descriptor carries DSID-present and sequence-present flags. Frames without a sequence number are released in
       arrival order, bypassing the context update. A DSID that no context matches is discarded and counted, or released
       in arrival order when pass-unknown is set.
     - bench ``sequence`` and ``errors``
