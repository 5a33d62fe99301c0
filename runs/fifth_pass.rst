Fifth pass: a strip of rows for the top's north ports, the scan_clk line, shift views
=====================================================================================

The fourth pass (record ``fourth_pass``) left the partition signed off and
the top with one open check, ``electrical``: 180 ports wired straight to
partition pins with no buffer of the top's own, and the slew at two SRAM
data inputs. Its flat timing in shift missed hold on the demod inputs. This
pass changed the top's floorplan, placement, clock tree and ECO for those
causes, and rebuilt both levels from synthesis. The RTL is unchanged
(047e45b).

Causes and changes
------------------

180 ports with no buffer (``port_buffers``)
   The partitions filled the north edge, so no row stood between the
   north ports and the partition pins under them, and buffers added later
   were legalized up to 1,327 um away. The top's floorplan now keeps a strip
   of four rows (25.12 um, the keep-out plus four row heights) between the
   die's north edge and the partitions; the band below them is 286.3 um.
   ``top_port_buffers.tcl``, run after global placement, moves the buffer of
   each north port that feeds only partition pins into the highest row under
   the port. ``partition_ports.tcl`` checks before global routing that each
   such port has its buffer and that the buffer stands by the port; it fails
   on the fourth pass's database with exactly the 180 ports (record
   ``own_checks``).

Flat shift hold on the demod inputs
   In shift the top carried ``scan_clk`` to the four partitions'
   ``scan_clk`` pins as a plain net with repair buffers, so the grp roots
   inside arrived late and early by turns. ``top_trunk.tcl`` now builds a
   line of repeaters along the strip (``add_repeater_run``, cells
   ``scan_line_*`` kept dont_touch), removes the placement's buffers on that
   net, and pads each partition's pin with delay cells against a probe clock
   until the four pins stand within a few picoseconds of each other.

No shift arcs in the partition views
   The views carried only the functional constraints, in which the grp
   registers hang on the grp root. ``write_views.tcl`` writes a second set
   (``dsmac_group_shift_{slow,typ,fast}.lib``) from the partition's shift
   constraints, one corner a session, and the top's shift ECO round reads
   it. The hand-off ships both sets.

Slew at ``A_DIN[27]`` and ``[29]``
   The last round's ``repair_design`` counted the antenna diodes on the
   nets as fanout and put a ``sg13g2_buf_1`` on 840 um of wire. The last
   round now disconnects the diodes around ``repair_design`` and connects
   each again to the net of its nearest load (``eco_setup.tcl``).

Unit benches
   ``make unit`` runs the four unit benches, and CI runs them as a part of
   its own. Each was seen to fail on a planted fault (record ``own_checks``).

A first build, cut off
----------------------

The first build of this pass ran the top from synthesis on the fourth
pass's partition views, through detailed routing, and was cut off in its
shift ECO round when the build machine was replaced; its build folder was
lost with it. What its logs showed at the time: placement with the 180
port buffers moved under their ports (WNS -0.100 ns after placement, one
endpoint), the trunk at the partition pins at 2.773 to 2.777 ns, the scan
line of 6,246 um with 24 repeaters and its pins at 2.738 to 2.813 ns after
padding, global routing with no overflow and 224 port buffers at most
24.2 um from port or pin, and detailed routing to 0 violations in 36
minutes on 14 threads. None of its figures stands in the tables below.

Second build: partition
-----------------------

Both levels ran again from synthesis on a new machine, from commit d2b736b
(``make group-final FLOW_THREADS=14``). The partition's scripts are those
of the fourth pass; only the thread count of its flow changed (14, where
the fourth pass routed on 8), and detailed routing is not the same on
another thread count, so its result is a new layout.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4.5 min
     -
   * - floorplan, global placement, resizing
     - 1.3, 6.7, 2.7 min
     -
   * - clock tree
     - 3.3 min
     -
   * - global route
     - 7.3 min
     - no overflow; setup repair of 26 endpoints, 37 hold endpoints
   * - detailed route
     - 38.3 min (27 min in the router)
     - 0 violations; 4 antenna violations mended with 5 diodes
   * - ECO, shift round (hold, both corners)
     - 28 min
     - 349 hold endpoints, 14 buffers; the session read -0.489 ns at
       ``u_buffer_writer/held_word[33]`` SCD with both corners loaded
   * - ECO, functional round
     - 43 min
     - 58 cells sized for setup (+0.063 ns), 103 hold buffers, 1,557 nets
       routed again, 39 diodes
   * - ECO, last round (sizing only), finishing and GDS
     - 29 + 5 min
     - 12 cells sized (+0.053 ns, 2 endpoints under the 0.1 ns margin),
       20 hold buffers, 69 nets routed again, 2 diodes

Partition sign-off (``signoff run signoff/dsmac_group.toml -j 5 --record``,
signoff 1.6d, 86 minutes, beside the top's ECO):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - func
     - +0.046 / +0.928 / +1.318
     - +0.294 / +0.174 / +0.030
   * - shift
     - +16.768 / +17.849 / +18.436
     - +0.141 / +0.104 / +0.021

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 966 s
   PASS  slack        36 of 36 items passed, 967 s
   PASS  drc          3 of 3 items passed, 4958 s
   PASS  mutants      2 of 2 items passed, 5082 s
   SIGNOFF PASS dsmac_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passes, among them DRC with the extra rules, LVS, antenna,
electrical, crossings, equivalence, gate simulation, IR (0.068% on VDD and
0.071% on VSS, 0.857 mV, at 25.15 mW), mutants (28 of 30 and 17 of 20
against bars of 85% and 70%), coverage (99.70% of lines, 99.07% of
branches) and the die goal (1,944,420 um2). The worst setup slack at slow
is 11 ps below the fourth pass's and the fast hold slack in shift 42 ps
below it: the last round's reading (+0.053 ns) was 7 ps above sign-off's.
