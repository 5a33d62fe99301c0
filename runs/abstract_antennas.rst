Antenna values in the abstracts
===============================

OpenROAD's ``write_abstract_lef`` states no antenna values, so the top's
antenna check saw no gate behind a partition input and no driver behind a
partition output. Sign-off's antenna check at the top said so in a note ("not
checked, for want of ANTENNAGATEAREA in the LEF: the inputs of
dsmac_group"), and until release 1.0 the top stood in with a diode beside
every partition input and beside every gate that a partition output drives:
1,169 diodes in the ninth pass. The SoC's router would meet the same gap at
the top's own abstract.

What the abstracts carry now
----------------------------

``flow/scripts/abstract_antennas.py`` runs after each ``write_abstract_lef``
(partition abstract, partition views, top views) on the database the LEF was
written from. For every signal pin it writes the gate area of every cell
input on the pin's net (``ANTENNAGATEAREA``), the diffusion area of every
driver and diode on it (``ANTENNADIFFAREA``), and the net's own metal and cut
area inside the block per layer (``ANTENNAPARTIALMETALAREA``,
``ANTENNAPARTIALCUTAREA``). The kit's rules count metal cumulatively (a ratio
of 200 on Metal1 to Metal5 without a diode), so the metal inside the block
adds to the metal that the level above lays on the same net.

On the ninth pass's partition (final database) that gives 228 annotated pins,
110 with gate area and 153 with diffusion area. On its top, 509 pins, 312 with
gate area. The top's figures rest on a partition master without antenna
values, since release 1.0 was built before this change, so the 18 inputs that
lead straight into a partition (the four ``grpN_clk`` among them) had no gate
area there. The rest without one are inputs that reach no gate (the low
address bits of the AXI-Lite port).

The hand-off check of the abstracts (``scripts/check_lef_pins.py``, run by
``make handoff``) now also holds each pin's gate and diffusion area to the sum
over its net in the database, to 0.1%. It passed on the annotated partition
abstract (230 pins, 110 with gate and 153 with diffusion area, 0 faults),
failed on release 1.0's abstract (263 faults, every signal pin without its
values) and failed on a copy with one gate area changed from 0.1807 to 0.1907
um2 (19 faults, the 19 pins that had that value).

Which blanket diodes stay
-------------------------

We loaded the annotated final abstract into a copy of release 1.0's routed top
(the partitions swapped to the new master) and ran ``check_antennas``:

.. list-table::
   :header-rows: 1

   * - Top of release 1.0, with the partition's antenna values
     - Net violations
     - Pin violations
   * - with the 1,169 blanket diodes
     - 0
     - 0
   * - without them
     - 80
     - 99

Of the 99 pins, 16 are partition inputs (on 13 nets) and 83 are top gates on
67 nets that a partition output drives. The output's driver does not protect
those gates while the top's wires below the partition's Metal4 pin are being
made, which the check models by layer. So about one blanket diode in twelve
did any work on that routing.

No blanket diode stays. Once the abstract carries its values, the top's own
antenna repair sees every such net: ``repair_antennas`` after global routing,
and the antenna rounds of the top's ECO (``eco_top_antennas.tcl``), which
check and repair until ``check_antennas`` finds nothing. The diodes then go
only where the check asks for one.

Final values at the top
-----------------------

The top is placed and routed on the abstract written from the partition's
routed database, while the partition's ECO rounds run. Those rounds change
boundary nets (a hold buffer in front of an input, a diode), so the antenna
values of the final abstract differ from the routed one's: 538 lines of the
two LEFs differed on the ninth pass's databases, while pins and obstructions
were equal. The top's first ECO step (``eco_top_views.tcl``) therefore reads
the final abstract as a library of its own, swaps the four partitions to its
master and removes the old one, so that the top's ECO antenna rounds and
sign-off judge the final values. The byte-for-byte comparison of the two
abstracts ahead of it now leaves the antenna lines out.
