Top detailed route with the partitions' pin fields kept clear
=============================================================

The detailed route of ``top_route_2.rst`` stalled at about 1,040 violations,
and 1,032 of them lay in front of the west end of each partition's pin row.
This run starts again from the placed database of that run
(``3_place.odb``, unchanged) with the partition's tree-stage views, and
rebuilds the tree stage, the global route and the detailed route on 4
threads.

Pin fields
----------

Each partition has 379 signal pins on its spine side, and 271 of them stand
in a field about 93 µm wide at the west end of the row (x from 829.9 µm in
the western partitions, from 3,140.6 µm in the eastern ones). There a Metal2
pin and a Metal4 pin stand on every 0.48 µm track, so each pin can leave the
edge only straight into the spine. In the last run the spine in front of
these fields was filled with exactly the cells that the pins connect to.
Counted in the four bands of 200 µm by 60 µm in front of the fields
(x from 800 to 1,000 µm and from 3,000 to 3,200 µm), the global-route
database held:

.. list-table::
   :header-rows: 1

   * - band
     - diodes
     - hold buffers
     - other cells
     - cell area over free area
   * - south-west (``u_partition_2``)
     - 267
     - 22
     - 145
     - 0.51
   * - south-east (``u_partition_3``)
     - 37
     - 196
     - 179
     - 0.81
   * - north-west (``u_partition_0``)
     - 256
     - 3
     - 14
     - 0.14
   * - north-east (``u_partition_1``)
     - 136
     - 115
     - 21
     - 0.28

The diodes stood 6 µm from the edge at the x of their pin, and each of them
and each hold buffer needs a Metal2 track to reach its own pin, which is
exactly what the partition pins lack. In those bands the guides of up
to 45 nets covered one routing cell on Metal2, and of up to 49 on Metal3,
where a routing cell has 15 and 17 tracks. In the middle of the spine the
most was 29 on either layer.
The router's report after pass 5 of the last run put 630 violations between
x = 820 and 880 µm and 412 between 3,120 and 3,180 µm, all within 60 µm of a
partition's edge.

Fix
---

``top_pin_bands.tcl``, which the tree stage runs first, finds each field by
query (a pin with at least 16 others within 5 µm) and puts a placement
blockage in front of it, 10 µm wider than the field on each side and 60 µm
deep from the partition's edge::

    [INFO FLW-0093] u_partition_0: 271 pins in a field from 819.92 to 932.56 um, cells kept 60.0 um back

The tree builder, the hold repair and every legalization after it keep
their cells out of the four bands. ``top_route_diodes.tcl`` puts the diode of
a partition input whose pin lies behind a band on the far side of the band,
at the pin's x, so that the net leaves the pin on Metal2 or Metal4 and picks
up the diode on its way into the spine.

In the four bands of 200 µm by 60 µm, the global-route database now holds
56 diodes, 210 hold buffers and 251 other cells, all outside the blockages.
The tree stage's hold repair inserted 1,203 buffers, against 1,073 before.
The largest guide demand
in the bands fell to 39 nets in a routing cell on Metal2 and 35 on Metal3.

Global route
------------

The stage's own report, slow corner for setup and fast corner for hold,
``func`` constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_2.rst``
     - this run
   * - setup WNS / TNS (ns), tree stage
     - -0.245 / -0.8
     - -0.243 / -0.8
   * - hold WNS (ns), tree stage
     - +0.039
     - +0.028
   * - setup WNS / TNS (ns), global route
     - -1.183 / -13.8
     - -1.176 / -13.5
   * - hold WNS / TNS (ns), global route
     - -0.036 / -0.1
     - -0.020 / -0.0
   * - overflow
     - 0
     - 0
   * - wire length in guides (mm)
     - 3,529
     - 3,586
   * - ``clk_core`` latency, slow: mean, min, max (ns)
     - 1.575, 1.344, 1.723
     - 1.582, 1.338, 1.760
   * - tree stage, global route (min)
     - 2.5, 4.0
     - 1.8, 4.4

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - violations, ``top_route_2.rst`` (6 threads)
     - violations, this run (4 threads)
     - wall time, this run (min)
   * - 0
     - 9,348
     - 9,526
     - 6.0
   * - 1
     - 3,362
     - 2,667
     - 4.8
   * - 2
     - 2,727
     - 2,194
     - 4.0
   * - 3
     - 1,104
     - 214
     - 2.3
   * - 4
     - 1,066
     - 145
     - 1.2
   * - 5
     - 1,042
     - 131
     - 5.7
   * - 6
     -
     - 131
     - 3.2

The count fell eight times lower than before by pass 4, but then stalled
again. After pass 5::

    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing       13      0      1      3
    Short               41     44      8     21

All 131 lie within 10 µm of a partition's edge, 125 of them within 5 µm,
in the first 50 µm of each field (x from 820 to 880 µm and from 3,140 to
3,180 µm). They are shorts between neighbouring pins' nets where the router
turns them sideways on Metal3 and Metal5 right at the edge, between the
keep-out and the band, which is where the guides put the turn. The run was
stopped in pass 7 after 32 minutes (1.8 GB peak).

Pin field exits
---------------

``top_route_layers.tcl`` now takes half the Metal3 and Metal5 capacity away
in the first two routing cells (14.4 µm) in front of each field, so that
more nets leave the edge on Metal2 and Metal4 and turn inside the band. A
first try that took all of it away left the global router with overflow
after 25 of its 30 extra iterations, and it was stopped. With half, the
global route had no overflow, but setup at global route fell to -1.264 ns
(TNS -19.6 ns), hold to -0.033 ns, and TopMetal1 demand fell from 20,933 to
8,020, so more south nets may be back in the channel. That was not checked.

.. list-table::
   :header-rows: 1

   * - pass
     - violations, bands only
     - violations, bands and exits
     - wall time, bands and exits (min)
   * - 0
     - 9,526
     - 9,138
     - 7.3
   * - 1
     - 2,667
     - 2,606
     - 6.2
   * - 2
     - 2,194
     - 2,340
     - 5.1
   * - 3
     - 214
     - 131
     - 3.2
   * - 4
     - 145
     - 51
     - 0.8
   * - 5 to 7
     - 131, 131, stopped
     - 6, 6, 0
     - 2.4

After pass 3 only 24 violations lay at the partitions' edges. The rest lay
60 to 130 µm from them, behind the bands, where the displaced cells and the
diodes now stand. The detailed route reached no violations after pass 7,
about 31 minutes after the start. The antenna check then found 53 violations::

    [INFO DRT-0198] Complete detail routing.
    [INFO GRT-0012] Found 53 antenna violations.

The first antenna repair round had begun routing again when the run was
stopped, so no ``5_2_route.odb`` was written.

Not done
--------

No routed database was written, so the antenna rounds, fill, the final
report, the ECO stage, the GDS and a routed picture were not run. The next
run of the detailed route should complete from this global route in about
45 minutes plus the antenna rounds. The loss of setup and of TopMetal1 at
the global route with the exit setting must be understood first. Sample broadcast bits still leave
one hold buffer for the same pin of all four partitions, with up to 4.9 ns of
slew at the far diodes at global route (limit 2.51 ns). A driver for each
partition row was not tried. The partition's pin placement, which sets a pin
on every track of two layers, was not changed, because it belongs to the
partition's own floorplan and needs a new partition build. Per-corner timing
in separate sessions was not run for this stage. Layout: ``top_route_3.png``,
from the global-route database.
