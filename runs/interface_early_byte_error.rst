Errors on the first bytes of a transport packet
===============================================

The Interface chapter said what happens to a packet whose first byte has
``error`` set, and to a kept packet in which ``error`` rises later. It did not
say what a packet with ``error`` on byte 1 or 2 is, since those bytes decide
whether the packet is kept at all, and it did not say whether a start byte
with an error counts for lock. The ingest and the reference model answered
differently, so no bench run sent such a byte.

Before
------

The ingest (frozen RTL) takes bytes 0 to 2 as the packet header:

* While locked, a byte at a start position with ``error`` set is a present
  start, whatever its value and ``sync``. The missing-start run is cleared,
  no loss flag is raised, the packet is discarded and counted as
  uncorrectable, and the continuity counter is forgotten.
* An error on byte 1 or 2 of a packet that began cleanly discards it and
  counts it as uncorrectable in the cycle of byte 2, ahead of the PID and
  room checks. Packets of other PIDs are counted too.
* While unlocked, a start with ``error`` set is not a candidate, and one
  that falls 188 bytes after a candidate ends that candidate.
* From byte 3 on, the packet is kept and stuffed with 0xFF, as the interface
  says.

In every discarded case the next kept packet carries the count in its flags
byte, and the deframer ends the frame in progress as failed for missing data
(channel counter 7) and hunts for the next pointer field. Frames that start
in the discarded packet are lost.

The reference model took the error flag into account only on a correct start
byte (``sync`` 1 and 0x47). An errored byte of another value was a missing
start, so three in a row unlocked the channel. An errored start locked a
hunting channel. An error on byte 1 or 2 stuffed the PID bytes with 0xFF, so
the packet read as PID 0x1FFF and was dropped without a count, and the
continuity step to the next kept packet then counted a sync or continuity
loss instead.

What was settled
----------------

The ingest's behaviour is written into the Interface chapter (Demodulator
inputs, Errors on the packet header) as it stands. It agrees with the
requirement that the ingest drops uncorrectable packets, and with the
transport error indicator, which marks a whole packet as holding an
uncorrectable error (ITU-T H.222.0, section 2.4.3.3). A packet whose start or
PID cannot be trusted cannot be given to a PID, so counting it as
uncorrectable is the safe reading. It costs a DOCSIS frame when the lost packet belonged to another PID,
which we accept. No RTL change is called for.

``model/receiver.py`` now treats a byte with an error at a start position as
a present start of an uncorrectable packet, marks a packet with an error on
byte 1 or 2 as uncorrectable, and lets only clean starts lock. The model
self-test gained a check on these rules, which fails on a copy that ignores
the error flag on bytes 0 to 2.

The case
--------

The ``errors`` run keeps its traffic and appends four segments, written by
``model/cases.py`` through ``make cases``. No other run changed.

.. list-table::
   :header-rows: 1

   * - Channel
     - Traffic
   * - 0.2
     - A 700-byte frame whose next three start bytes carry an error, with
       0x47 and no ``sync``, 0x07 with ``sync``, and 0x00. The channel must
       stay locked, so the two frames after it arrive.
   * - 0.3
     - An error on byte 1 alone, on bytes 1 to 187, and on byte 2 alone, each
       inside a frame of a DOCSIS packet.
   * - 1.2
     - A packet of PID 0x0100 with an error on byte 1, between two packets of
       a 500-byte frame. The frame fails.
   * - 3.1
     - An unlock, then five starts 188 bytes apart of which the first and the
       third have an error. Only the fifth locks.

Channel counters at the end of the run, as the model computed them before
and after the change (ranges come from the points that the specification
leaves open):

.. list-table::
   :header-rows: 1

   * - Channel
     - Counter
     - Model before
     - Model after
   * - 0.2
     - packets kept, uncorrectable
     - 13, 8
     - 14, 11
   * - 0.3
     - uncorrectable, sync or continuity losses
     - 0, 3 to 4
     - 3, 0 to 4
   * - 1.2
     - uncorrectable, good frames, other failed frames
     - 0, 9, 0
     - 1, 8, 1
   * - 3.1
     - packets kept, uncorrectable
     - 16, 1
     - 14, 0

The run grew from 62 to 72 expected frames and from 1,580 to 1,721 beats.

Results
-------

``make model-test`` passes its seven checks. The bench passes at both levels
with the new case files:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - ``errors`` run
     - Ten runs, simulation
     - Check, with the build
   * - ``dsmac_group``
     - 10 of 10 pass
     - pass, 1.61 s
     - 16.99 s
     - 46.4 s
   * - ``dsmac``
     - 10 of 10 pass
     - pass, 1.48 s
     - 17.46 s
     - 47.9 s

.. code-block:: text

   case errors: 167 events, 72 expected frames (72 required) in 15 ordering classes
   72 frames received, 0 optional frames dropped, 1721 beats, 48689 core cycles
   BENCH PASS

The times are from ``signoff run --only lock,design,bench -j 2`` of each
level. The same bench binary played the case files that the model wrote
before the change, and failed on the frame of channel 1.2:

.. code-block:: text

   ERROR 325559.376 ns, core cycle 39020: received frame matches no expected frame: group 1 channel 2 DSID 0x00000 L 80, 11 beats
   ERROR 2470751.811 ns, core cycle 296422: watchdog: event 18, no beat for 250000 core cycles with 3 required frames missing
   BENCH FAIL (3 errors)

With one counter expectation of the new files set back to the model's old
value (uncorrectable packets of channel 0.2, 8 instead of 11), the run fails
on that read, so the counters are checked as well.

Open
----

An error on byte 3 of a kept packet, which holds the continuity counter, is
still not covered. The ingest checks neither that packet's counter nor the
next one's, and the cut frame fails its CRC-32. The model reads 0xF from the
stuffed byte. A trial case with such an error on channel 2.3 failed three
counter reads (continuity losses read 0 against 2 to 3 expected, CRC-32
failures 1 against 0, other failed frames 0 against 1). That case is not in
the run. Mutants and coverage were not run again with the longer ``errors``
run.
