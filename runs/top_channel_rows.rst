Top, rows in the partition channels
===================================

The first grid of the top stopped in the grid generator:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1556.1600, 487.4000) - (1565.7600, 1788.1600) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The partitions stand 30 um apart, and a keep-out of 10 um on each side left a
strip of rows 9.6 um wide in every channel, from the logic band up to the
north strip. No TopMetal1 strap falls into a strip that narrow, so its Metal1
rails could not be joined to the grid. Cells placed there would also sit far
from any logic of the top.

The row cut now drops every row piece narrower than 20 um. The channels hold
no rows, the grid closed on the next run, and the supply check found every
partition, SRAM and cell joined:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   check: every supply pin on its net and every grid joined to its pins

The same rule applies in the partition, where it removes nothing, since no
piece there is narrower than 20 um.
