Resequencer
===========

The resequencer puts the frames of each bonded DSID back into sequence
order. The packet writer hands it every complete frame (an arrival) as the
page index of the frame's head page together with the fields from the frame
header. For each arrival the resequencer decides whether the frame is
released now, held until the frames before it are released, or discarded.
Released and discarded frames go to the release engine in the order decided.
The release engine streams released frames and frees the pages of both.

The block is ``reseq`` with parameter ``CONTEXTS`` (the top's
``DSID_CONTEXTS``, 8 to 24). Each context has a programmed DSID and an
enable bit. All of it runs on the core clock.

Context state
-------------

Each context keeps the following state in flops.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - in sync
     - 1
     - An expected number has been set since the context was enabled.
   * - count (SCC)
     - 1
     - Sequence change count of the current epoch.
   * - expected
     - 16
     - Next sequence number to release.
   * - held
     - 8
     - Frames of the current count held in the window.
   * - new held
     - 8
     - Frames of the new count held during a count change.
   * - phase
     - 2
     - Normal, change (new-count frames wait) or straggle (old-count
       frames are discarded).
   * - timer running
     - 1
     - The skew deadline is armed.
   * - deadline
     - 16
     - Tick count at which the skew wait or change wait ends.
   * - auxiliary
     - 16
     - Change base during a change, straggle deadline during straggle.

Distances are taken modulo 65536. For a frame whose count equals the
context's, ``d = (seq - expected) mod 65536``.

Decisions
---------

A frame goes through the DSID lookup, then the context stage, which decides
it in one cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Context update
   * - no sequence number, or no DSID
     - released in arrival order
     - none
   * - DSID matches no enabled context
     - discarded and counted, or released when ``pass_unknown`` is set
     - none
   * - context not in sync
     - released
     - expected := seq + 1, count := frame's, in sync
   * - d = 0
     - released, then the held frames that follow it with no gap (drain)
     - expected := seq + 1 in the same cycle, advanced past the drained frames
   * - 1 <= d <= 255
     - held, or discarded and counted if the same number and count is held
     - first hold of a context with nothing held starts the skew timer
   * - 256 <= d <= 32767
     - every held frame of the context released in order (flush), then the
       frame, counted as a loss
     - expected := seq + 1, timer stopped
   * - d >= 32768
     - discarded and counted as late
     - none

A failed frame (CRC failure, no page or aborted) is decided exactly like a
good one, so its number is consumed, but it always leaves as a discard.

When a drain or flush ends with frames still held, the skew timer restarts
with a full wait, and it stops when nothing is held. So the wait always
measures the current gap.

Skew timer
^^^^^^^^^^

A tick occurs every ``tick_divider`` core cycles (0 counts as 1), and a
16-bit tick count runs freely. Starting a timer sets its deadline to the tick
count plus ``skew_wait``. A running timer has expired when
``(now - deadline) mod 65536 < 32768``, so ``skew_wait`` must stay below
32768 ticks.

The engine checks one context per cycle in turn, so an expiry is seen at
most ``CONTEXTS`` cycles after its deadline. When it is taken, expected
moves to the lowest held number, that frame and its consecutive successors
are released, and the timer restarts only if frames are still held behind
another gap. The skip is counted once per expiry.

A frame in the context stage always goes before an expiry. If the frame
fills the gap, its drain restarts or stops the timer, and the expiry no
longer holds when its context comes round again.

Sequence change count
^^^^^^^^^^^^^^^^^^^^^

A frame whose count differs from the context's starts a change. The context
enters the change phase, arms its timer for one skew wait and records a
change base 32 below the frame's number. During the wait, frames of the new
count are held when ``1 <= (seq - base) mod 65536 <= 255`` and discarded
and counted otherwise. That keeps all held new-count frames within one hold
range. Frames of the old count go on as in the table above, except that
their holds and drains leave the timer alone.

When the wait ends, the held old-count frames are released in order. The
context then takes the new count with expected := base + 1 and treats the
moment like a timer expiry, so the lowest held new number is released with
its successors and the timer runs on if frames remain. For one further skew
wait (the straggle phase) a frame of the old count is discarded and counted.
A change that starts during the straggle phase is therefore lost, and its
frames are discarded until the phase ends.

With channel skew, count-0 frames 100 and 101 on a slow channel and count-1
frames 0, 1 and 2 on a fast one, the release order is 100, 101, 0, 1, 2.

Enable and disable
^^^^^^^^^^^^^^^^^^

When a context's enable falls, its DSID stops matching at once and a flush
is queued. The flush releases the old-count frames in order, then any
new-count frames in order, and clears the context, which leaves it out of
sync. A context that is enabled again before its flush has run does not
match until the flush is done. Software must change a context's DSID only
while it is disabled.

Reorder window
--------------

Held frames are found through one shared 512 x 16 SRAM. A frame of context
``c`` with number ``s`` belongs to slot ``(s + 32 c) mod 512``. A slot word
holds the head of a chain of held frames.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - valid
   * - 14
     - chained (the head has a successor)
   * - 13
     - head frame failed
   * - 12:8
     - head frame's context
   * - 7:0
     - head page

The chain continues through the link field of each frame's head descriptor,
and the tail's link points to its own page. A hold writes the link and
context fields of its frame's head descriptor by masked write, whether or
not the slot was taken.

Slots of different contexts can collide. For example, context 0 holding 1033
and context 1 holding 489 both map to slot 9. The held frames of one context
and count always lie within 255 numbers, so within one slot the pair of
context and count identifies exactly one frame, and the sequence number
itself never needs to be compared. A colliding frame is pushed onto the head
of the chain and no valid frame is dropped for a collision.

Lookups read the slot word. The head is taken as a match without a
descriptor read when its context matches, the context is not in a change
and the slot is not chained. Otherwise the walk reads head descriptors one
at a time and compares their context and count fields. Removing a head with
a successor reads the successor's descriptor to rebuild the slot word.
Removing the tail behind the head clears the chained bit and points the
head's link back to itself.

Pipeline
--------

The lookup register takes an arrival when it is empty or moving on. The
parallel DSID compare sits between the lookup register and the context
stage. The context stage reads one context's entry by index, compares the
number and writes the entry back in the same cycle, so a frame of the same
context in the next cycle sees the new expected number. It has no window or
descriptor access.

Holds, drains, flushes, expiries and count changes run as walks on a
separate engine. A walk owns the window port and the resequencer's
descriptor requests, and the context stage stalls while it runs. The engine
picks work in this order: the frame in the context stage, a queued disable
flush, an expiry of the swept context, the end of a straggle phase.

One window step takes three cycles: the read, the wait, and the cycle in
which the data is checked and the slot word is written. The next read comes
in the following cycle, after every write of the walk before it. So a hold
of 101 followed by the release of 100 in the next cycle finds 101 in its
slot, and no write bypass is needed. A descriptor read costs the cycles to
the grant plus two. A drain of unchained frames releases one frame every
three cycles, well ahead of the nine beats a 64-byte frame takes to stream.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``arrival_valid``, ``arrival_ready``
     - in, out
     - Arrival handshake. Ready drops while a walk runs.
   * - ``arrival_page`` [7:0]
     - in
     - Head page of the frame.
   * - ``arrival_dsid`` [19:0], ``arrival_dsid_present``
     - in
     - DSID and whether the frame carries one.
   * - ``arrival_seq`` [15:0], ``arrival_seq_present``, ``arrival_scc``
     - in
     - Sequence number, whether present, and change count.
   * - ``arrival_failed``
     - in
     - CRC failure, no page or aborted.
   * - ``desc_request``, ``desc_grant``, ``desc_write``, ``desc_page`` [7:0]
     - out, in, out, out
     - Descriptor request, held until granted. Read data arrives two cycles
       after the grant.
   * - ``desc_write_data``, ``desc_write_mask`` [63:0]
     - out
     - Link [22:15] and context [27:23] only.
   * - ``desc_read_data`` [63:0]
     - in
     - Descriptor read data.
   * - ``release_valid``, ``release_ready``, ``release_page`` [7:0],
       ``release_discard``
     - out, in, out, out
     - Frame for the release engine. With discard set its pages are only
       freed.
   * - ``context_enable``, ``context_dsid``
     - in
     - Per context.
   * - ``pass_unknown``, ``skew_wait`` [15:0], ``tick_divider`` [11:0]
     - in
     - Controls.
   * - ``context_state`` [31:0]
     - out
     - Per context, see below.
   * - ``event_pulse`` [7:0]
     - out
     - One-cycle pulse per counted event, see below.

``context_state`` is {held frames of both counts [8:0], in sync, count,
timer running, phase [1:0], 2'b00, expected [15:0]}, with phase 0 normal,
1 change and 2 straggle.

.. list-table::
   :header-rows: 1

   * - ``event_pulse`` bit
     - Event
   * - 0
     - frame with an unknown DSID discarded
   * - 1
     - late frame discarded (d >= 32768)
   * - 2
     - duplicate discarded
   * - 3
     - loss of sequence (256 <= d <= 32767)
   * - 4
     - skew timer expiry skipped a gap
   * - 5
     - old-count straggler discarded
   * - 6
     - new-count frame outside the change range discarded
   * - 7
     - count change completed

Model checking
--------------

The ordering rules and the pipeline were checked in Murphi with rumur before
the RTL was written (``make model``). Both models use two contexts, three
pages, a sequence space of 8 with a hold range of 1 to 2, a loss range of 3
and a late range of 4 to 7, and a window of 4 slots where context 1 is
offset by one slot, so that the two contexts share slots. The change base
sits one number below the first new-count frame.

The message model takes every arrival, timer expiry and enable change as one
atomic step, with frames of any number, count and context in any order, so
duplicates, losses and the wrap all appear. It checks that a page is held by
exactly one chain or free, that a lookup never matches another number, that
the held counts and timer agree with the held frames, that released numbers
of each context and count ascend without repeats, that a failed frame never
streams, that no state is stuck, and that held frames can always leave.

The pipeline model steps one core cycle at a time through the lookup
register, the context stage and the walk engine, with the context table, the
window and its two-cycle read, and the link and context fields of the
descriptors. A reference copy of the message rules takes each frame when the
context stage decides it, and each expiry and disable when the engine starts
it. Every pipeline release must be the reference's next one, and whenever
the engine is idle the context table and the held frames must equal the
reference's.

Both models leave out the following to finish within five minutes. Context 1
keeps count 0 and is never disabled. A frame's failed status is a fixed
function of its number. Frames without a number appear only in the message
model. The release engine frees a page as soon as the frame is handed over,
so the pool runs out only through held frames. The pipeline model grants
every descriptor request at once, its release output is always ready, and
it sends context 1 only numbers 0 to 3.

Cases for the testbench
^^^^^^^^^^^^^^^^^^^^^^^

The design passed both models. The cases below are the counterexamples the
models gave when a fault was put into them on purpose, and they go into the
unit testbench together with the cases the rules name.

.. list-table::
   :header-rows: 1

   * - Fault
     - Arrivals (context, number, count)
     - Right outcome
   * - the slot lookup looks only at the head
     - (0, 0, 0), (0, 2, 0), (0, 2, 1), (0, 1, 0)
     - 0, 1 and 2 of count 0 released, count-1 frame 2 held until the change
       wait ends
