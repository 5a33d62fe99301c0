Resequencer
~~~~~~~~~~~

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
^^^^^^^^^^^^^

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
^^^^^^^^^

A frame goes through the DSID lookup, then the context stage, which decides
it in one cycle. The first row of the table that applies decides.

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

A failed frame (CRC failure, no page or aborted) is decided in the same way
as a good one and consumes its number, but it always leaves as a discard.

When a drain or flush ends with frames still held, the skew timer restarts
with a full wait, and it stops when nothing is held. The wait therefore
measures the current gap.

Skew timer
""""""""""

A tick occurs every ``tick_divider`` core cycles (0 counts as 1), and a
16-bit tick count runs freely. Starting a timer sets its deadline to the tick
count plus ``skew_wait``. A running timer has expired when
``(now - deadline) mod 65536 < 32768``, so ``skew_wait`` must stay below
32768 ticks.

The engine sweeps the contexts in turn, so an expiry is seen a few cycles
after its deadline (see Pipeline). When it is taken, expected
moves to the lowest held number, that frame and its consecutive successors
are released, and the timer restarts only if frames are still held behind
another gap. The skip is counted once per expiry.

A frame in the context stage always goes before an expiry. If the frame
fills the gap, its drain restarts or stops the timer, and the expiry no
longer holds when its context comes round again.

Sequence change count
"""""""""""""""""""""

A frame whose count differs from the context's starts a change. The context
enters the change phase, arms its timer for one skew wait and records a
change base 32 below the frame's number. During the wait, frames of the new
count are held when ``1 <= (seq - base) mod 65536 <= 255`` and discarded
and counted otherwise. That keeps all held new-count frames within one hold
range. Frames of the old count go on as in the table above, except that
their holds and drains leave the timer alone, and a loss of sequence
flushes only the old count's held frames and leaves the timer running.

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
""""""""""""""""""

When a context's enable falls, its DSID stops matching for frames accepted
from then on and a flush is queued. The flush releases the old-count frames
in order, then any new-count frames in order, and clears the context, which
leaves it out of sync. A context that is enabled again before its flush has
run does not match until the flush is done. Software must change a context's
DSID only while it is disabled.

Reorder window
^^^^^^^^^^^^^^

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
and count always lie within 255 numbers. Within one slot the pair of
context and count therefore identifies one frame, and the sequence number
itself need not be compared. A colliding frame is pushed onto the head
of the chain and no valid frame is dropped for a collision.

Lookups read the slot word. The head is taken as a match without a
descriptor read when its context matches, the context is not in a change
and the slot is not chained. Otherwise the walk reads head descriptors one
at a time and compares their context and count fields. Removing a head with
a successor reads the successor's descriptor to rebuild the slot word.
Removing the tail behind the head clears the chained bit and points the
head's link back to itself.

Pipeline
^^^^^^^^

The DSID compare runs on the arrival inputs, and the lookup register takes
the frame together with the matching context's index. The lookup register
takes an arrival when it is empty or when the context stage is empty, so
``arrival_ready`` comes from flops only. While the frame moves from the
lookup register to the context stage, its context entry is read from the
table and captured beside it. Until the frame is decided, every write to
that context (from the frame decided in the same cycle, or from a walk) is
copied into the captured entry as well, so the captured entry always equals
the table's.

The context stage compares the number against the captured entry and writes
the entry back in the same cycle, so a frame of the same context in the next
cycle sees the new expected number. That loop has no window or descriptor
access and no table read mux. The entry is written back on each decision,
changed or not, so that the late compare result steers only the write data
and not the write enables of the context table.

Holds, drains, flushes, expiries and count changes run as walks on a
separate engine. A walk holds the window port and the resequencer's
descriptor requests, and the context stage stalls while it runs. The engine
takes the frame in the context stage first. Only when both the lookup
register and the context stage are empty does it start a queued disable
flush, or an expiry or straggle end found by the sweep. The sweep reads one
context a cycle, compares its deadlines in the next cycle and offers the
result in the cycle after, so an expiry is seen at most ``CONTEXTS`` + 2
cycles after its deadline. A sweep result is dropped when its context was
written in any of those cycles.

A window step reads the slot (``READ``), waits (``WAIT``), captures the read
data in a register beside the engine (``CAPTURE``) and then decides
(``EXAMINE``). Every write of a step is made before the next step's read is
issued, so a hold of 101 followed by the release of 100 in the next cycle
finds 101 in its slot, and no write bypass is needed. A descriptor read
costs the cycles to the grant plus three. A drain of unchained frames
releases one frame every six cycles, ahead of the nine beats a 64-byte frame
takes to stream.

After reset the engine writes all 512 window slots empty (512 cycles),
because the SRAM powers up with random contents. ``arrival_ready`` is low
meanwhile.

The DSID table and the enables are taken when a frame is accepted.
``pass_unknown`` and ``skew_wait`` are taken when a frame is decided or a
timer is started, two or more cycles later. A new ``tick_divider`` applies
to the shared tick count at once, so it also changes the pace of running
timers.

Ports
^^^^^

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
^^^^^^^^^^^^^^

The ordering rules and the pipeline were checked in Murphi with rumur before
the RTL was written (``make model``). Both models use two contexts, a
sequence space of 8 with a hold range of 1 to 2, a loss range of 3 and a
late range of 4 to 7, and a window of 4 slots where context 1 is offset by
one slot, so that the two contexts share slots. The change base sits one
number below the first new-count frame.

The message model takes every arrival, timer expiry and enable change as one
atomic step, with frames of any number, count and context in any order, so
duplicates, losses and the wrap all appear. It has three pages. It checks
the following:

* A page is either free or held by one chain.
* A lookup does not match another number.
* The held counts and the timer agree with the held frames.
* The released numbers of each context and count ascend without repeats.
* A failed frame does not stream.
* No state is stuck, and held frames can always leave.

The pipeline model steps one core cycle at a time through the lookup
register, the context stage and the walk engine, state for state as in the
RTL, with the context table, the window and its two-cycle read, and the link
and context fields of the descriptors. A reference copy of the message rules
takes each frame when the context stage decides it, and each expiry and
disable when the engine starts it. Every pipeline release must be the
reference's next one, and whenever the engine is idle the context table and
the held frames must equal the reference's. No state may be stuck and held
frames must always be able to leave. The model reads a frame's context entry
when the frame is decided, so it does not contain the RTL's early read with
its refresh from the write port. That read is left to the unit testbench,
which sends frames of one context back to back and lets frames wait through
walks.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
   * - message
     - 153,138
     - 1,610,006
     - 27 s
   * - pipeline
     - 4,106,418
     - 13,980,758
     - 174 s

Both models leave out the following to finish within five minutes. Context 1
keeps count 0 and is not disabled. A frame's failed status is a fixed
function of its number. The release engine frees a page as soon as the frame
is handed over, so the pool runs out only through held frames. Frames
without a number appear only in the message model.

The pipeline model has two pages, so a drain through a chain is reached by a
timer expiry or a disable but never by an arriving frame, and three-frame
chains are left to the message model and the testbench. It sends context 1
only numbers 0 to 3. New frames enter the lookup register, and deadlines and
disables happen, only while no walk runs, so at most one frame waits in the
context stage during a walk. The descriptor port grants every request at
once and the release output is always ready. The sweep takes the lowest
context with work, which is one of the orders the RTL's round robin can
give.

Counterexamples and testbench cases
"""""""""""""""""""""""""""""""""""

The final design passed both models. The counterexamples below came from a
fault in a model and from faults put into the models on purpose to see the
checks fail. Each one is a case of the unit testbench.

.. list-table::
   :header-rows: 1

   * - Fault
     - Arrivals (context, number, count)
     - Right outcome
   * - the slot lookup looks only at the head (seeded in the message model)
     - (0, 0, 0), (0, 2, 0), (0, 2, 1), (0, 1, 0)
     - 0, 1 and 2 of count 0 released at once, count-1 frame 2 when the
       change wait ends
   * - a straggle end of a context that was then cleared kept winning the
       sweep, so another context's expiry never ran (pipeline model)
     - context 0 changes count and enters straggle, context 0 is disabled,
       context 1 holds 2 and 3 with expected 1
     - context 1's expiry releases 2 and 3

Unit testbench
^^^^^^^^^^^^^^

The unit testbench drives ``reseq`` with 16 contexts, a skew wait of 200
ticks at one tick a cycle, a descriptor port that grants 60% of requests at
random and a release output that is ready 80% of the time. It checks each
release in order against the rules.

.. list-table::
   :header-rows: 1

   * - Case
     - Arrivals
     - Checked
   * - in order
     - 10, 11, 12
     - released at once
   * - hold then release next cycle
     - 14, 13 back to back
     - 13, 14
   * - drain, duplicate, late
     - 17, 16, 17, 3, 15
     - 17 and 3 discarded, then 15, 16, 17
   * - loss
     - 20, 19 held, 500
     - 19, 20, 500, expected 501
   * - skew expiry
     - 503, 504, 506 with 501 and 505 missing
     - two skips, expected 507
   * - failed frame
     - 508, failed 507
     - 507 discarded, 508 released
   * - slot collision
     - context 0 holds 1033, context 1 holds 489 (slot 9)
     - both drain through the chain
   * - collision behind the head
     - duplicates of both frames in one slot
     - duplicates discarded
   * - three in one slot
     - contexts 0, 1 and 2 in slot 14
     - removal from the middle and from the tail
   * - wrap
     - 65533, 1, 65535, 0, 65534
     - released in order, expected 2
   * - count change with skew
     - 99, 100, 101 of count 0 interleaved with 0, 1, 2 of count 1
     - 99, 100, 101, 0, 1, 2
   * - straggler
     - count-0 102 after the change
     - discarded
   * - old and new count in one slot
     - 0, 2, count-1 2, 1
     - 0, 1, 2, then count-1 2
   * - disable and enable
     - 200, held 203 and 202, disable, 40000
     - 202, 203 flushed, 40000 resyncs
   * - bypass and unknown DSID
     - unknown DSID with and without ``pass_unknown``, no number, no DSID
     - discarded or released in arrival order
   * - backlog
     - 199 frames behind one gap
     - all released in order, at most nine cycles a frame
   * - expiry against arrival
     - the gap filled within 3 cycles of the deadline
     - either the gap is filled or the late frame is discarded, never both
   * - disable in straggle
     - as in the counterexample above
     - the other context's expiry runs

Synthesis
^^^^^^^^^

We synthesize ``reseq`` alone with ``make reseq-synth``, in the flow's
synthesis steps and against the kit's slow Liberty (1.08 V, 125 C), with the
window SRAM as a black box taken from its own slow Liberty. OpenROAD then
buffers the netlist for slew, capacitance and fanout without placement and
times it at 8.333 ns with 250 ps setup uncertainty. Clocks are ideal and
wires carry no load, so the figures are estimates. They come from the run in
runs/reseq_synthesis.rst.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Cells
     - Flops
     - Worst slack (ns)
     - Worst slack without the SRAM (ns)
     - Context loop (ns)
   * - 8
     - 4,511
     - 1,016
     - 1.63
     - 4.34
     - 3.46
   * - 16
     - 5,855
     - 1,591
     - 1.63
     - 4.27
     - 3.50
   * - 24
     - 7,535
     - 2,166
     - 1.63
     - 4.04
     - 3.82

Cells are counted as the floorplan script counts them, without the
synthesis buffers and the SRAM, and with tie cells and clock gates. The
buffers added by the repair (649, 887 and 1,145) are not in the count. Each
context adds about 72 flops, 69 of them for its table entry, and 170 to 210
cells. The worst path at every size is the window SRAM's read into its
output register, where the kit's model gives 6.25 ns from clock to data out.

The context loop starts at the context stage's captured entry
(``decide_entry_q``) and runs through the sequence compare and the increment
to the D pin of a context table flop (``table_q``) or of ``decide_entry_q``
itself. The column gives the data arrival time at that pin, clock to output
included. At 8 and 24 contexts the loop is also the worst register path
without the SRAM. At 16 contexts a path from ``decide_seq`` into the table is
0.1 ns longer. Since the worst register path lies in the context stage at
every size, the read of a frame's entry between the lookup register and the
context stage has at least as much slack.
