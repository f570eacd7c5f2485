Partition, third and fourth builds
==================================

The third build is the first from the RTL with the lattice schedule's byte
copies (``runs/row_q_replicas.rst``) and the first with the project's own
clock tree (``runs/partition_clock_tree.rst``). It ran from synthesis in its
own work folder (``PARTITION_WORK=build/rake_partition_b3``), 8 threads,
flow of ``f27e6e6`` through placement. The fourth build adds the finger
table's staging and reseed fix (``c81c401``) and ran at 4 threads beside
the third, as a start for the next session.

Synthesis and placement
-----------------------

::

    third:  cells 53967  logic_cells 53609  flops 8076  clock_gates 93  macros 5
    fourth: cells 54589  logic_cells 54231  flops 8077  clock_gates 93  macros 5

Global placement took 13.6 minutes and the placed partition fills 52% of
the core, as in the second build.

Global route
------------

The first global route of the third build ended with GRT-0116 after its 30
rounds, with 61 gcells over (68 on a second try with the tree's root buffer
40 um from the edge instead of 2 um)::

    Metal2          426331        211519           49.61%             0 /  4 / 12
    Metal3          649898        363922           56.00%             6 /  0 / 23
    Metal4          527163        115313           21.87%             1 /  5 / 17
    Metal5          659399        198979           30.18%             3 /  0 /  9
    Total          2262791        889733           39.32%            10 /  9 / 61

The congestion report puts them in two places. One is the west end of the
south port band, x = 792 to 864 um: 240 pins in 100 um beside the sample
ring, port buffers and hold cells in front of them, and the via stacks of
the TopMetal1 straps down to the rails, which leave 3 horizontal tracks in
one gcell. The other is the pin corners of the coefficient stores and the
branch ring (capacity 0, 4 to 10 nets). The same trial tree on the second
build's placement had routed with none over (same layers), so the netlist's
placement, not the clock nets on Metal4 and Metal5, set the difference.
``-allow_congestion`` is no way round: the incremental routes after the
repair stop with GRT-0232.

With the layer adjustments at 0.35, 0.2, 0.15 and 0.1 (Metal2 to Metal5)
three gcells stayed over at the port band; at 0.3, 0.2, 0.2 and 0.15 the
route converged with none, and these are now the flow's
(``fastroute.tcl``). That route and its repair took 31 minutes and ended
at -0.058 ns of setup and +0.009 ns of hold on the global route's
parasitics. These trials ran from the tree of ``e45ad91`` (``sg13g2_buf_8``
leaves, balancing of early branches only).

Area by stage
-------------

Cells without the five macros (0.638 mm²), over the core of 3.378 mm²:

.. list-table::
   :header-rows: 1

   * - stage
     - second build (mm²)
     - third build (mm²)
   * - placement
     - 1.103 (51.5%)
     - 1.113 (52%)
   * - tree
     - 1.223 (55%)
     - 1.193 (54%)
   * - global route with repair
     - 1.268 (56%)
     - 1.209 (55%)
   * - detailed route, diodes
     - 1.269 (56%)
     - see below
   * - third ECO round (final)
     - 1.275 (56.6%)
     -

Detailed route
--------------

Started at 06:52 from the converged global route, 8 threads.

Fourth build, global route
--------------------------

With the new adjustments the fourth build's first global route converged
with none over in 96 seconds. The repair that follows then stopped in its
incremental route::

    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 15%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

after setup repair on 20% of the 141 failing endpoints (-0.900 to
-0.340 ns) and hold repair that was still at -0.235 ns on the coefficient
store's ``A_DIN[44]``. The repair's buffers, not the first route, overflow
somewhere; where is not yet read from its congestion report.

Not run
-------

Neither build has been extracted or judged at sign-off, and no timing view
or top has been built from them.
