Top global route over the partitions, detailed route stopped again
==================================================================

This run starts from the tree-stage database of ``top_backend_1.rst``
(``4_cts.odb``, unchanged) with the partition's tree-stage views, and
repeats the global and detailed route on 6 threads. It was meant to put the
south control and test nets on TopMetal1 over the southern partitions, as
the floorplan plans, and so to clear the shorts that stopped the last
detailed route.

TopMetal1 over the partitions
-----------------------------

The routing cells of the last global route show where the south nets went.
Over a partition, every TopMetal1 cell had its whole capacity in use (three
of three tracks, four of four where a cell holds four), including cells
with no partition strap and no guide in them, while the cells in the margin
below the partition were nearly empty. The router had blocked
TopMetal1 over the partitions completely, although the partition's
abstract has no TopMetal1 obstruction and only 6 µm supply straps at a
114 µm pitch. The south nets therefore ran along the margin on Metal3 and
climbed the channel on Metal2 or Metal4.

Scratch global routes on the tree-stage database, with the abstract edited
one layer at a time, found what blocks it:

.. list-table::
   :header-rows: 1

   * - abstract
     - TopMetal1 over a partition
   * - as written (obstruction on Metal1 to Metal5, supply pins on TopMetal1)
     - blocked
   * - supply pins moved off TopMetal1
     - blocked
   * - obstruction on Metal5 only
     - blocked
   * - obstruction on Metal1 to Metal4 only
     - free

The global router blocks a layer over a macro when the layers on both sides
of it are unusable there. TopMetal1 was the top of the routing range, and
the partition covers Metal5, so the router took all of TopMetal1 over the
partitions away. The layer settings, the pins and the placement had no
part in it.

``top_route_layers.tcl`` now ends the global router's range on TopMetal2
and gives TopMetal2 no capacity (an adjustment of 1.0), because TopMetal2
carries only the supply trunks. TopMetal1 then keeps its tracks over the
partitions. ``top_route_finish.tcl`` sets the range back to TopMetal1 once
the guides are written, ahead of the stage's own report, so no later step
can route a signal on TopMetal2. The detailed router laid no wire on
TopMetal2 in this run.

.. list-table::
   :header-rows: 1

   * - global route
     - ``top_backend_1.rst``
     - this run
   * - TopMetal1 capacity (router's resources)
     - 162,052
     - 405,694
   * - overflow
     - 0
     - 0
   * - TopMetal1 in guides (mm)
     -
     - 138.1
   * - TopMetal1 laid by the detailed router (mm)
     - 20.3
     - 134.7
   * - south TopMetal1 ports with a guide across the partition
     - 11 of 144
     - 83 of 144
   * - south nets up the channel on Metal2 to Metal5
     - 133
     - 33
   * - stage time, peak memory
     - 4.7 min, 1.21 GB
     - 4.0 min, 1.26 GB

The global router reports two of the three TopMetal1 tracks of an empty
routing cell over a partition as used, so it passes one net per 7.2 µm
column there, while the ports stand every 4.56 µm. The 33 nets that still climb the channel
are the ports nearest to it (most of ``reg_*``), where the TopMetal1
columns above the ports are full.

Timing at the global route
--------------------------

The stage's own report, slow corner for setup and fast corner for hold,
``func`` constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_backend_1.rst``
     - this run
   * - setup WNS / TNS (ns)
     - -1.673 / -24.9
     - -1.183 / -13.8
   * - hold WNS / TNS (ns)
     - +0.089 / 0
     - -0.036 / -0.1
   * - ``clk_core`` latency, slow: mean, min, max (ns)
     - 1.585, 1.357, 1.731
     - 1.575, 1.344, 1.723
   * - ``clk_core`` latency, fast: mean, min, max (ns)
     - 0.876, 0.802, 1.011
     - 0.869, 0.792, 1.001
   * - slew violations
     - 31
     - 30

The chain outputs that reach the south edge from the partitions no longer
lead, since they now cross the partitions on TopMetal1. The worst setup
path is the output slice's own input, as before::

    u_output_slice.sym_valid$_DFF_PN0_/D    10.52 arrival    -1.18 slack (VIOLATED)

The hold miss is one register of the register block in the spine
(``u_register_block.slot_forget[132]``, -0.04 ns). The slew violations are
the hold buffers that drive a sample-broadcast bit into all four partitions
(``hold10094/X`` at 4.08 ns against 2.51 ns). Both are left to the ECO.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - violations, ``top_route_1.rst``
     - violations, this run
     - wall time, this run (min)
   * - 0
     - 11,343
     - 9,348
     - 4.8
   * - 1
     - 3,435
     - 3,362
     - 4.7
   * - 2
     - 3,076
     - 2,727
     - 4.1
   * - 3
     - 1,148
     - 1,104
     - 6.7
   * - 4
     - 1,078
     - 1,066
     - 7.2
   * - 5
     - 1,060
     - 1,042
     - 9.0

The count stalled as before, at 1,021 partway through pass 6, and the run
was stopped after 43 minutes (2.1 GB peak). The TopMetal1 violations are
gone, but the rest hardly changed, because the south nets were not where
they lay. After pass 5::

    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing       79     10     19      1
    Short              438    358     91     46

The router's report of pass 5 (``5_route_drc.rpt-5.rpt``, written every
fifth pass) puts 1,032 of the 1,042 violations in the spine within 60 µm of
the partitions' pin edges (y from 1,540 to 1,600 µm and from 1,990 to
2,014 µm), 630 of them between x = 800 and 1,000 µm and 412 between 3,000
and 3,200 µm. The last run's report at pass 5 gives the same picture (1,046
of 1,060). That is the west end of each partition's pin row, where 312 of
its 380 signal pins stand within about 300 µm, on Metal2 and Metal4. The
nets named most often are partition inputs with a hold buffer and a diode
at the pin, such as ``u_partition_2/cfg_slot_code[32]`` (``hold11199``,
``partition_diode_852``), and the sample-broadcast bits, each of which
joins one hold buffer to the same pin of all four partitions and four
diodes (``smp_wr_data[40]`` from ``hold10094``). The four bands of 200 µm by 60 µm in front of
those pin rows hold 694 of the 1,518 diodes and 346 of the 2,092 hold
buffers, against 364 other cells, and the northern and southern pin fields
face each other across the spine with their cells and wiring at the same x.

Spreading that is the next step, and it needs a placement run: keep the
hold buffers and the diodes out of a band in front of each pin row, or give
each partition input its diode inside the partition, and let the sample
broadcast reach each row of partitions from a driver of its own. A
global-route region adjustment on Metal2 and Metal3 along the pin rows
would spread the wiring there but not thin it. The TopMetal1 fix above is
kept, since it takes the channel and the margin out of the picture.

Not done
--------

No routed database was written, so fill, the final report, the ECO stage,
the GDS and the routed picture were not run. The ECO stage is in the make
files (``eco`` variant, ``eco_repair.tcl`` with ``ROUTE_LAYERS_TCL`` set to
the top's layer script), and ``signoff/rake_top.toml`` names its database
and GDS, but it has never run on the top. The routed partition views were
not used. Their abstract keeps the pins and the outline, but its Metal1 to
Metal5 obstruction reaches 7.5 µm closer to the south edge of the die
(25.9 µm from it in place of 33.4 µm), which narrows the margin that the
south nets cross to reach TopMetal1. Per-corner timing in separate sessions
was not run for this stage. Layout: ``top_route_2.png``, from the
global-route database.
