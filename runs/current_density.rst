Current density on the supply grids
===================================

Until now the power grids of neither level had been checked for
electromigration. Sign-off's ``ir`` check writes the current of every grid resistor
(``build/signoff/LEVEL/ir/NET.current.csv``) but leaves current density to the
project. ``make current-density`` (``flow/current.mk``,
``scripts/current_density.py``) now judges those currents against the
technology LEF's ``DCCURRENTDENSITY AVERAGE`` of each layer. This record
gives its method and its first results, on the eleventh pass's build of
release 1.0.1 (commit 7d04445).

Method
------

The analysis is sign-off's, unchanged. Its script (``ir/NET.tcl``) feeds each
net at the level's block pins, which it turns into sources over their whole
outline (the 20 TopMetal1 straps of the partition, the 24 TopMetal2 straps of
the top). It loads every instance with its power from the bench's
``workload`` run at the typical corner (1.2 V). A partition at the top is
loaded with its own run's power. The log (``ir/NET.log``) gives that power
and the number of resistors.

The check reads the level's final database and places every row of the
current file on the shapes of its net:

* A row within one layer is a wire segment. It is matched to the net's shapes
  on that layer that hold both of its ends. These are the special wires
  (stripes, followpins, patches), the metal of every via, the block pins, the
  analysis's sources and the supply pins of macros (SRAMs, and the partitions
  at the top). The width is the shorter side of the shape. Where several
  shapes hold the segment we take the widest, because overlapping shapes of
  one net are one piece of metal.
* What no grid shape holds is looked up on the cells' own supply pins. A
  cell's terminal node often sits on the pin's vertical stub, so the row from
  it to the rail crosses two or three touching rectangles. Such a row is
  judged at the narrowest of them (0.26 um on the worst rows), which overstates
  the density of a row that mostly runs along the rail.
* A row between two layers is a via. The analysis puts a via's nodes up to
  3.9 um off its outline (measured on both levels). So the row goes to the
  via of that layer pair that is nearest to both nodes, within 5 um. It is
  refused when a second via is within 1 um of the same distance. The nearest
  second via was 3.7 um farther away on both levels. Vias of one outline on
  one spot count as one, with the cuts of one. At the top 1,020 TopVia2 of
  VDD and 1,057 of VSS are doubled in this way. A via takes the sum of the
  currents of its rows, since the analysis splits each of the partition's
  352 Metal4 to Metal5 arrays of 4 by 9 cuts into two or three connections.

The density is current over width in mA/um, or current over cuts in mA per
cut, and the ratio is that over the layer's limit. The limits are Metal1
1 mA/um, Metal2 to Metal5 2 mA/um, TopMetal1 15 mA/um, TopMetal2 16 mA/um,
Via1 to Via4 0.4 mA per cut, TopVia1 1.4 mA and TopVia2 10 mA. A net passes
when every ratio is at most 1.0 and every row is matched. A row that matches
no shape fails the net. A missing or short file, an unread line, a row count
that differs from the log's resistors, a layer without a limit, or a sign-off
report that names another database than the one read stops the check with
exit code 2.

Results for release 1.0.1
-------------------------

``make -f flow/current.mk current-density BUILD_DIR=<build folder of the
eleventh pass>``, run on the final databases that both levels' sign-off runs
judged (SHA-256 ``3a11794c...`` for the partition, ``edf666a4...`` for the
top) and on those runs' ``ir`` folders. It passed at both levels and matched
every row. The worst ratio of each layer is shown below.

========================  ==========  ==========  ==========  ==========
Layer                     Partition   Partition   Top VDD     Top VSS
                          VDD         VSS
========================  ==========  ==========  ==========  ==========
Metal1 rails              0.131       0.116       0.106       0.142
Metal1 cell pins          0.151       0.171       0.171       0.156
Via1, Via2, Via3, Via4    0.022       0.022       0.022       0.023
Metal4 (SRAM pins)        0.0001      0.0001      0.0013      0.0007
Metal5                    0.0001      0.0001      0.0016      0.0018
TopVia1                   0.016       0.016       0.015       0.016
TopMetal1                 0 (source)  0 (source)  0.012       0.016
TopVia2                                           0.029       0.023
TopMetal2                                         0 (source)  0 (source)
Rows                      318,428     313,867     269,771     273,058
Power in the analysis     25.1 mW     25.1 mW     119 mW      119 mW
========================  ==========  ==========  ==========  ==========

The worst row of each net lies on Metal1. Some of these rows are below.

::

  dsmac_group VSS  Metal1 cell pins  0.171  0.04446 mA over 0.260 um, (1001.560, 26.460) to (1001.655, 26.965) on pin VSS of u_group_config/_3514_ (sg13g2_nand4_1)
  dsmac_group VDD  Metal1 rail       0.131  0.0575 mA over 0.440 um, (887.550, 22.680) to (887.810, 22.680) on followpin
  dsmac VDD        Metal1 cell pins  0.171  0.04438 mA over 0.260 um, (1183.335, 219.240) to (1183.350, 219.472) on pin VDD of u_buffer/u_bank0/u_macro_1103 (sg13g2_tiehi)
  dsmac VSS        Metal1 rail       0.142  0.06251 mA over 0.440 um, (2658.170, 291.060) to (2658.430, 291.060) on followpin
  dsmac VSS        TopMetal1         0.016  0.542 mA over 2.200 um, (33.280, 1118.330) to (33.280, 1151.380) on pin VSS of u_group0 (dsmac_group)
  dsmac VDD        TopVia2           0.029  0.2885 mA over 1 cuts, (6176.680, 1113.580) via6_7_2200_2200_1_1_1960_1960

The tiehi row carries 44 uA, far more than the cell draws. Most of that row
runs inside the rail (0.22 of its 0.23 um), so the analysis is passing rail
current through the pin there. Even judged at the stub's width, it is at 0.17
of the limit. The target took 117 s (58 s for the partition, 54 s for the
top), each level in one thread at about 650 MB, beside other runs on the
machine.

Failing inputs
--------------

Each case ran ``scripts/current_density.py`` on the partition, either with a
copy of its ``ir`` folder (and the run's ``report.json``) changed as stated,
or with another input swapped in.

==========================================================  ====  ==========================================================
Input                                                       Exit  Result
==========================================================  ====  ==========================================================
The worst Metal1 rail row of VDD, current times 1000        1     Metal1 130.68 (57.5 mA over 0.440 um), VDD FAIL
Technology LEF copy with Via1 at 0.008 mA per cut           1     Via1 1.1015 (VDD), 1.0887 (VSS), both FAIL
One TopMetal1 row of VDD moved 10 um off its strap          1     1 segment matches no shape, VDD FAIL
VSS current file missing its last two rows                  2     313,865 rows against 313,867 resistors
The top's database with the partition's ``ir`` folder       2     the run names another database
An ``ir`` folder that does not exist                        2     no analysis log
==========================================================  ====  ==========================================================

The make target with the lowered Via1 limit failed as well. All four nets
read between 1.08 and 1.14, and make stopped with ``Error 1`` (exit 2).

What is not covered
-------------------

* Only the supply nets are judged. Signal and clock nets, which carry AC
  current, are not. Neither are RMS current, peak current or self-heating.
* The currents are the average of the bench's workload at the typical
  corner (1.2 V), as sign-off's power check gives it. No other corner,
  activity or the scan shift mode has been analysed.
* Sources carry no current in the analysis, because the analysis holds them
  at the supply over their whole length. The partition's TopMetal1 straps
  are therefore judged only at the top, as the partitions' pins, where they
  reach 0.016. The top's TopMetal2 straps are not judged at all. The top
  draws 99 mA in all (119 mW at 1.2 V), and one 2.2 um TopMetal2 strap may
  carry 35.2 mA. Where the SoC grid feeds those straps is a question for
  chip integration.
* The SRAMs' and the cells' own metal inside the macro or cell is not
  judged, beyond the supply pin shapes that the analysis includes.
* The LEF gives one average limit per layer and states no temperature. The
  check does not derate it for temperature or for wire length.
* The via rule relies on the analysis's node placement as measured here
  (nodes at most 3.9 um from their via). A grid with vias closer than about
  5 um on one layer pair would be refused as ambiguous rather than judged.
