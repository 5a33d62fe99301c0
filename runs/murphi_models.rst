Murphi models of the resequencer
================================

``make model`` on commit d2b736b, with rumur v2025.02.02-1 from Debian's
package and the Makefile's settings (two threads, int32 values, deadlock
detection ``stuck``, a 300 s limit a model). The partition's flow ran beside
it on up to 14 threads, so the times are those of a loaded machine.

.. list-table::
   :header-rows: 1

   * - model
     - verdict
     - states
     - rules fired
     - time
   * - ``reseq_message``
     - No error found
     - 153,138
     - 1,610,006
     - 26 s
   * - ``reseq_pipeline``
     - No error found
     - 4,106,418
     - 13,980,758
     - 212 s

The whole target took 4 min 27 s, compilation included. Both models are
within the bar of the requirements (no error, under five minutes each). An
earlier run, whose log was not kept, gave the same state counts in 27 s and
174 s; the README's row now quotes this run.
