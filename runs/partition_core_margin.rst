Partition, core margin
======================

The first outlines set the core equal to the die. The grid generator then
made supply pins of every shape that touched the edge, so the partition had
VDD and VSS pins on Metal1 (the rail ends) and on Metal5 (the key store's
straps at the west edge) beside its TopMetal1 pins. The floorplan check
caught it on the placed database:

.. code-block:: text

   dsmac_group: FAIL  supply pins on Metal1, Metal5, TopMetal1, specification's supply layer TopMetal1

The generator then inset the core by ten sites in x and ten tracks in y
(4.8 um and 4.2 um). That run stopped at the floorplan, on the macro check:

.. code-block:: text

   illegal macro: u_bpi_decrypt/u_key_store/u_macro lies outside the core
   illegal macro: u_channel_buffer/u_macro lies outside the core
   [ERROR FLW-0910] 2 illegal macro placements

The floorplan command snaps the core to whole rows from the die origin, so a
4.2 um margin moved the core's lower edge to 7.56 um and its upper edge down
with it, and both macros, placed flush with the intended edges, stuck out.
The margin in y is now one row (3.78 um). The macros sit flush with the core,
and the supply pins are on TopMetal1 alone.

.. list-table::
   :header-rows: 1

   * - core margin
     - result
   * - none
     - supply pins on Metal1, Metal5 and TopMetal1
   * - 4.8 um, 4.2 um
     - both macros outside the snapped core, run stopped
   * - 4.8 um, 3.78 um
     - macros flush, supply pins on TopMetal1 only
