Top, the band's Metal3 column on release 1.0
============================================

The top's logic band lies between the SRAM row (top edge at y 195.12 um) and
the partitions (from y 481.4 um). In the seventh pass the column from x 2360
to 2630 um, over the reorder window's SRAM (x 2359.84 to 2596.64 um) and the
west end of the gap in the SRAM row, read full on Metal3, and the functional
ECO round of run 6b sent 21 nets around the partitions. The column was not
measured again until now. This record measures it on the release 1.0 build
(the ninth pass's clean-checkout build), in which no net went round. Nothing
was rebuilt or routed again for it: the routed wires come from the top's
``final.odb``, and the global router's grid from ``5_1_grt.odb``, which the
global route stage of that build wrote after its repair and antenna
reroutes.

How it is measured
------------------

``scripts/column_use.py`` reads a routed database and a window, and reports
per routing layer:

* capacity, the layer's tracks in the window times the window's length along
  the layer's direction. A track counts as blocked where a macro's or a
  partition's obstruction or pin, or a supply wire or via, comes closer than
  half a wire width plus one spacing. Cell pins are not counted, so the
  Metal1 row shows the rails only;
* wire, the centre lines of the signal wires on the layer, clipped to the
  window, as a share of the open (unblocked) track length;
* at the centre line of every 7.2 um gcell column (gcell row for vertical
  layers), the tracks that carry a signal wire across it, the tracks blocked
  there and the free rest, and the number of wire pieces that enter the
  gcell column at all;
* from the database's global-route grid, the capacity and use per gcell. The
  router counts as use its own wires, the tracks that obstructions block and
  the tracks that the layer adjustments hold back (for the top 0.5 on Metal2,
  0.3 on Metal3, 0.15 on Metal4, Metal5 and TopMetal1, set by the pre-global
  route hook). A gcell at 100% takes no further wire from the router. The
  narrowest line is the gcell column (or row) with the fewest free tracks
  summed over the window.

It stops with exit status 2 and a line naming the cause when a database is
missing or damaged, holds no routed wire or no global-route grid, or when the
window is empty or reaches outside the die.

Commands, run on the release build's files (``build/`` of that clone):

.. code-block:: text

   openroad -python -exit scripts/column_use.py --db build/dsmac/final.odb \
       --grid-db build/dsmac/orfs/results/ihp-sg13g2/dsmac/base/5_1_grt.odb \
       --x 2360 2630 --y 195 481 --lines Metal3 Metal5
   openroad -python -exit scripts/column_use.py --db build/dsmac/final.odb \
       --grid-db build/dsmac/orfs/results/ihp-sg13g2/dsmac/base/5_1_grt.odb \
       --x 2360 2630
   openroad -python -exit scripts/column_use.py --db build/dsmac/final.odb \
       --x 2360 2630 --y 195 481 --lines Metal3 Metal5

The first is the band (y 195 to 481 um, as in the seventh pass), the second
the whole die height, and the third reads the grid that ``final.odb`` holds
from the ECO rounds' incremental global routes. Each takes about 10 s on one
thread. A run over the whole band (``--x 4.8 6220 --y 195 481``) took 61 s.

Results
-------

Routed wires in the band, x 2360 to 2630 um and y 195 to 481 um, from
``final.odb``. Lengths in mm of track; the last three columns are at the
layer's fullest line.

.. list-table::
   :header-rows: 1

   * - Layer
     - Dir
     - Tracks
     - Capacity
     - Blocked
     - Wire
     - % of open
     - Fullest line (um)
     - Signal
     - Blocked
     - Free
   * - Metal1
     - H
     - 681
     - 183.87
     - 57.14
     - 0.00
     - 0.0
     - x 2610.0
     - 0
     - 219
     - 462
   * - Metal2
     - V
     - 563
     - 161.02
     - 0.47
     - 44.72
     - 27.9
     - y 334.8
     - 217
     - 0
     - 346
   * - Metal3
     - H
     - 681
     - 183.87
     - 0.78
     - 108.96
     - 59.5
     - x 2588.4
     - 447
     - 36
     - 198
   * - Metal4
     - V
     - 563
     - 161.02
     - 0.47
     - 32.65
     - 20.3
     - y 378.0
     - 189
     - 20
     - 354
   * - Metal5
     - H
     - 681
     - 183.87
     - 1.63
     - 115.64
     - 63.5
     - x 2437.2
     - 427
     - 105
     - 149
   * - TopMetal1
     - V
     - 118
     - 33.75
     - 6.86
     - 0.36
     - 1.3
     - y 356.4
     - 4
     - 24
     - 90
   * - TopMetal2
     - H
     - 71
     - 19.17
     - 4.59
     - 0.00
     - 0.0
     - x 2365.2
     - 0
     - 17
     - 54

Over the 37 gcell columns of the window, Metal3 carries 360 to 447 wires
across a column's centre line and leaves 198 to 320 of its 681 tracks free;
Metal5 carries 399 to 461 and leaves 149 to 282 free. The fullest Metal3
line, x 2584.8 to 2592.0 um, is also the fullest in the whole band. Its 36
blocked tracks lie under supply vias. A KLayout count of the merged Metal3
shapes of ``final.gds`` across x 2588.4 um in the band, run once outside the
repository, gives 483 pieces, the 447 wires and 36 via pads above.

The global router's grid in the same window (37 x 40 gcells). Metal1 and
TopMetal2 are outside the router's layers (Metal2 to TopMetal1).

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity (tracks)
     - Use, 5_1_grt
     - %
     - Gcells full
     - Overflow
     - Narrowest line, free of tracks
     - ``final.odb`` grid, %
     - ``final.odb`` grid, narrowest free
   * - Metal2
     - 22,200
     - 18,257
     - 82.2
     - 302
     - 0
     - y 475.2: 0 of 555
     - 86.1
     - 0
   * - Metal3
     - 25,382
     - 23,590
     - 92.9
     - 568
     - 0
     - x 2584.8: 9 of 686
     - 87.5
     - 53
   * - Metal4
     - 22,200
     - 9,135
     - 41.1
     - 42
     - 0
     - y 475.2: 0 of 555
     - 54.8
     - 0
   * - Metal5
     - 25,382
     - 22,131
     - 87.2
     - 212
     - 0
     - x 2584.8: 17 of 686
     - 80.4
     - 76
   * - TopMetal1
     - 4,640
     - 1,959
     - 42.2
     - 43
     - 0
     - y 475.2: 0 of 116
     - 42.7
     - 0

The vertical layers' narrowest line is the gcell row at y 475.2 um, which
the partition's edge covers; it says nothing about the column. On Metal3 the
router leaves 9 to 75 tracks free per gcell column of the window, and on
Metal5 17 to 124. Both minimums lie at x 2584.8 um, and the whole-band run
finds no narrower gcell column on either layer. Of the band's 2,840 Metal3
gcells at capacity, 568 lie in this column, which is 4% of the band's width.

The global route stage found its trouble there too. Its congestion reports
(after 5 and 10 rounds, and the stage's last file) list 14 gcells at an
overflow of 1 on the horizontal layers, 12 of them in the column and 10 at x
2584.8 to 2592.0 um, for example:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:23 usage:24 overflow:1
       bbox = (2584.8000, 208.8000) - (2592.0000, 216.0000) on Layer -

and the stage's final table reads no overflow (Metal3 31.32%, 0 / 0 / 0).

Over the whole die height (x 2360 to 2630 um, y 0 to 1784.16 um) the
partition ``u_group1`` above and the window SRAM below block most tracks, so
the figures are mostly blockage:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity (mm)
     - Blocked (mm)
     - Wire (mm)
     - % of open
     - Grid use, 5_1_grt (%)
   * - Metal1
     - 1146.69
     - 991.82
     - 0.00
     - 0.0
     - (not routed)
   * - Metal2
     - 1004.48
     - 812.15
     - 49.00
     - 25.5
     - 95.9
   * - Metal3
     - 1146.69
     - 927.96
     - 113.02
     - 51.7
     - 97.2
   * - Metal4
     - 1004.48
     - 812.13
     - 36.16
     - 18.8
     - 88.5
   * - Metal5
     - 1146.69
     - 848.06
     - 133.07
     - 44.6
     - 93.4
   * - TopMetal1
     - 210.53
     - 70.30
     - 0.41
     - 0.3
     - 83.1
   * - TopMetal2
     - 120.42
     - 25.92
     - 0.00
     - 0.0
     - (not routed)

No gcell of the column overflows at any height. At x 2584.8 um the router
has 52 Metal3 tracks free over the full height, 9 of them in the band.

Against the seventh pass
------------------------

The seventh pass recorded its count as crossings of a 7.2 um column, up to
706 against 681 tracks, so it counted wire pieces that enter a column rather
than tracks at one line. The script's "entering" figure is that count.

.. list-table::
   :header-rows: 1

   * - Band, x 2360 to 2630 um
     - Seventh pass (run 6b)
     - Release 1.0
   * - Metal3 pieces entering a 7.2 um column
     - 629 to 706
     - 552 to 708
   * - Metal5 pieces entering a 7.2 um column
     - 476 to 575
     - 439 to 608
   * - Metal3 tracks with a wire across a column's centre (of 681)
     - not measured
     - 360 to 447
   * - Metal3 tracks free at that line
     - not measured
     - 198 to 320
   * - Router's free Metal3 tracks per gcell column (of 686)
     - not measured
     - 9 to 75
   * - Nets sent around the partitions
     - 21, by the functional ECO round
     - none

By the seventh pass's own count the column is as full now as it was then.
The closer readings separate two things. The detailed wires leave room: at
the fullest line 198 Metal3 tracks (29%) and 149 Metal5 tracks are free. The
global router, which holds back 30% of Metal3 and 15% of Metal5, has almost
none left: 9 Metal3 and 17 Metal5 tracks at x 2584.8 to 2592.0 um. An ECO
round that needs more than about 26 new east-west tracks across this column
is likely to have nets sent round again, as in run 6b. A lower Metal3
adjustment over the band, or a floorplan with more room there, could change
that. Neither was tried.

Picture
-------

.. image:: ../doc/images/dsmac_metal3_column.png
   :alt: global router use per gcell over x 2000 to 3000 um, y 120 to 500 um

``doc/images/dsmac_metal3_column.png`` is generated by the script from the
release build's ``5_1_grt.odb`` grid:

.. code-block:: text

   openroad -python -exit scripts/column_use.py --db build/dsmac/final.odb \
       --grid-db build/dsmac/orfs/results/ihp-sg13g2/dsmac/base/5_1_grt.odb \
       --x 2000 3000 --y 120 500 --scale 4 --mark 2360 2630 \
       --picture doc/images/dsmac_metal3_column.png

It shows x 2000 to 3000 um and y 120 to 500 um, one panel per layer from the
top: Metal2, Metal3, Metal4, Metal5, TopMetal1, north up, 4 pixels to a 7.2
um gcell. The colour runs from white (no use) through yellow (50%) and
orange (85%) to red (at capacity); black would be overflow and does not
occur. Grey marks gcells whose tracks are at least 90% blocked: the partition
along the top and, at the bottom, SRAM bank 1 (to x 2320 um) and the window
SRAM (x 2360 to 2597 um), with the SRAM row's gap east of it. The blue lines
are x 2360 and 2630 um.

In the Metal3 panel red gcells cover most of the band from the west edge to
the column and are densest between the blue lines, nearest the east one.
East of the column the red thins out, most of all in the lower half of the
band above the gap in the SRAM row and beyond x 2850 um. Metal2 is speckled
red over the whole band (the router holds back half of it). Metal4 is pale.
Metal5 shows orange and red rows and columns over the band, and over the
SRAMs, where it is open to the router, alternating orange and pale stripes
of the supply grid. TopMetal1 is pale between grey supply straps. The
gcell row at the partition's edge reads red or orange on every layer.

What was not run
----------------

The seventh pass's run 6b database is not kept, so its column was not
measured with this script; the comparison rests on its recorded count. Global
routing was not run again: the grid is the one the release build stored,
not a fresh congestion report. Cell pins on Metal1 and Metal2 are not
counted as blockage. The check's own failure was seen on bad input:

.. code-block:: text

   $ openroad -python -exit scripts/column_use.py --db build/dsmac/final.odb --x 6300 6500
   column_use: ERROR window x 6300.00 to 6500.00, y 0.00 to 1784.16 um lies outside the die (x 0.00 to 6225.60, y 0.00 to 1784.16 um)
   (exit status 2)

A truncated copy of ``final.odb`` stopped with "cannot read ... (the reader
stopped on signal 6)", ``5_1_grt.odb`` given as ``--db`` with "holds no
routed signal wire", and the top's ``placed.odb`` given as ``--grid-db``
with "holds no global-route grid", each with exit status 2.

On the 1.0.1 candidate
----------------------

The same first command on the tenth pass's top (its database after the
electrical round, 06:14, and the global-route grid of its ``5_1_grt.odb``)
read, for the band:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 1.0.1 candidate
   * - Metal3 wire in the window, share of open track
     - 59.5%
     - 59.8%
   * - Metal3 tracks free at the fullest line (x 2588.4 um)
     - 198 of 681
     - 184 of 681
   * - Metal5 tracks free at the fullest line
     - 149 (x 2437.2 um)
     - 173 (x 2437.2 um)
   * - Router's free Metal3 tracks at x 2584.8 um
     - 9 of 686
     - 9 of 686
   * - Gcell overflow in the window
     - 0
     - 0
   * - Repeaters for nets routed around the partitions
     - none
     - 9 on 9 nets

The column stays as full for the global router as before, and the
candidate's incremental ECO routes sent nine nets round the partitions, which
the electrical round mended with repeaters. The open item stays: an ECO that
needs more east-west wire there than about 26 tracks routes it round again.
