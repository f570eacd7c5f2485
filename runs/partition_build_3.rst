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

Detailed route and sign-off reading
-----------------------------------

Detailed routing ran from the converged global route at 8 threads, beside
other jobs, in 2 h 27 min: 49,875 violations after the first pass, 0 after
the sixteenth, then three rounds of antenna repair (72, then 2 pin
violations) and 0 at the end::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0001] Found 0 pin violations.
    [INFO ANT-0002] Found 0 net violations.

A first attempt at the final report rebuilt the tree stage, because the
balancing script had changed since the tree was built; it was stopped in
its global route, and the report was made from the routed database as it
stood (``make -o .../5_route.odb``). Sign-off's reading of that database,
before any ECO round (``signoff run`` of a copy of the configuration with
``--only parasitics,slack,electrical,antenna,clocks``)::

    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   29 of 37 items passed
    FAIL  slack        69 of 78 items passed
    PASS  clocks       20 of 20 items passed

.. list-table::
   :header-rows: 1

   * - figure, before any ECO round
     - second build
     - third build
   * - setup, slow
     - -0.996 ns (``row_q[64]`` into the scalar unit)
     - -0.074 ns, one endpoint (BIST collar ``expected`` to ``bist_fail[4]``)
   * - hold
     - +0.048 ns
     - -0.178 ns slow, -0.071 ns fast, 14 to 23 endpoints, despreader
       ``branch_re``/``branch_im`` into the branch ring's ``A_DIN``
   * - capacitance pins over
     - 146 (freeze run)
     - 3, worst ``row_q[248]`` 375.7 fF (at most 300)
   * - partition clock tree (physical check on sign-off's extraction)
     - 3.128 ns mean, 0.758 ns skew
     - 1.502 ns mean, 1.284 to 1.985 ns, 0.701 ns skew
   * - utilization
     - 56% after routing
     - 54.7%

.. image:: partition_routed_build3.png

The ``row_q`` broadcast no longer limits setup: its worst copy fails only
on capacitance. The mean insertion meets the specification's 1.8 ns, but
the skew does not meet 0.4 ns: on the extraction the spread is twice the
estimate's (0.369 ns). The bad case of the check reads 1.870 ns on the same
database. The hold misses into the branch ring say that its clock pin now
lands late against the despreader's registers; which branch carries the
tails has not been read yet.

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

No ECO round, timing view, full sign-off run or top has been built from
either build; the fourth build's tree (with the late-branch balancing) has
not been routed.
