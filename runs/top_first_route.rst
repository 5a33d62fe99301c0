Top, first route
================

The top's first global routing ran 30 extra rounds against overflow twice and
did not finish. Its congestion reports named the demodulator nets over the
partitions, with no horizontal track at all (capacity 0 on Metal3 and Metal5,
which the partitions' abstracts block):

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:demod0_data[16]
       comment: capacity:0 usage:1 overflow:1
       bbox = (1310.4000, 1677.6000) - (1317.6000, 1684.8000)

The ``demod`` and ``grp`` ports sit on the north edge right above the
partition pins that they feed, but the flow's port buffers had been placed in
the logic band, 1.3 mm further south (``input3515`` at y = 480 um for
``demod0_data[16]``), so each net ran down over a partition and back up.
The partition has a buffer behind each of its own pins, so the top now joins
every input port that lies within 100 um of its partition pin straight to
that pin before global routing (180 port buffers removed).

The next run left 57 global cells over capacity after five rounds, nearly all
at x = 2,400 to 2,600 um and y = 100 to 500 um, where the small SRAM meets the
pin gap in the SRAM row. With the adjustments on Metal2 and Metal3 lowered
from 0.65 and 0.5 to 0.5 and 0.3 for the top alone (its band is sparse
elsewhere), 6 cells were left after five rounds and none at the end:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          326448         62828           19.25%             0 /  0 /  0
   Metal3          558759        173023           30.97%             0 /  0 /  0
   Metal4          563506         32198            5.71%             0 /  0 /  0
   Metal5          773862        197213           25.48%             0 /  0 /  0
   TopMetal1       121024             4            0.00%             0 /  0 /  0

Global routing then took 755 s with 3.91 m of wire. The band between the
partitions and the SRAM row routes without overflow (review finding R11).
Antenna diodes went in at 712 partition pins and the gates that partition
outputs drive before routing, and repair added 54 more. Detailed routing
reached 0 violations.
