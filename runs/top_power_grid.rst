Top power grid: bridges across the split supply trunks
======================================================

Since the top's sixth route each TopMetal2 supply trunk is drawn as three
straps (90 um trunks) or five straps (130 um trunks) of at most 28 um with
5 um between them, because the kit asks for slits in TopMetal2 wider than
30 um. Only the middle strap of a trunk carries TopVia2 arrays, onto the
partition's TopMetal1 pin straps and the spine's own TopMetal1 strap under
it. The stock final report's IR analysis stopped on this grid with
PSM-0069 and was left out of the top's final report, with its cause
unknown (record of the top's sixth route, section Placement and tree).

Reproduction
------------

We ran ``check_power_grid`` on a copy of the top's final database (third
ECO round) in a bare OpenROAD session, with the PSM walk's debug output on::

    [DEBUG PSM-check] Starting at: Node: (392.5800, 2.0000) on TopMetal2
    [WARNING PSM-0038] Unconnected shape on net VDD at (44.090um, 1689.440um) - (44.295um, 1691.360um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VDD.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The error file of each net holds 10,000 unconnected shapes and 10,000
unconnected instances, which is the report's limit, so nearly the whole
grid reads as open. Its first entries are the Metal1 rails at the spine's
west end, which is why the spine and the channel looked like the fault.

Cause
-----

The outer straps are not joined to anything in the block. Over a
partition no TopMetal1 strap of their own net lies under them, since the
partition's straps of one net are 114 um apart and the outer straps sit
27 to 54 um (130 um trunk) or 31.7 um (90 um trunk) from the middle one.
In the spine the TopMetal1 strap runs only under the middle strap. Each
outer strap is therefore an island that hangs on its own two taps.

The PSM check walks the grid from the first node on the top layer and fails
on every node that the walk doesn't reach. It doesn't join the taps of a
net to each other, since the chip grid above them is not in the database.
On VDD the walk started at x = 392.58 um, in the western outer strap (379.25
to 405.91 um) of the trunk at 424.24 um, so it saw that island alone. The
check was right to fail, and only its list of shapes was misleading.

A trace of every strap, via and tap of the floorplan database (each
partition's pin shapes taken as one terminal, as PSM does) found one
component holding the whole grid and 14 islands of one outer strap and two
taps on each net. With the 28 outer straps and their taps removed from a
copy of the final database, ``check_power_grid`` passes on both nets
(PSM-0040). The trial on the floorplan in the sixth route could not show
this, because there 1,697 tie cells still sit in a pile at the core's
south-west corner, over ``u_partition_2`` where no rail runs, and read as
unconnected instances whatever the grid is.

The island is a real fault of the grid and not only of the check: the block
draws no current through the outer straps, so each trunk conducts on its
middle strap alone (26.66 um of 90 um, 22 um of 130 um). The project's own
IR check with BIST on all macros gives 27.82 mV on VDD and 31.13 mV on VSS
at the top for the middle straps alone, against 7.55 and 8.63 mV with solid
trunks.

Fix
---

``top_pdn.tcl`` now draws TopMetal2 bridges 10 um wide across each whole
trunk every 100 um along the core, starting 50 um above its south edge: 35
a trunk, 175 a net. They join the outer straps to the middle strap along the
trunk's full length, so the trunk again conducts on about 80 of its 90 um or
110 of its 130 um. A 30 um square fits nowhere in a bridged trunk, so the
trunk still needs no slits. Straps, taps, pins and everything below
TopMetal2 are unchanged. The IR analysis is back in the final reports of
the routed top and of its ECO rounds in ``backend_top.mk``.

A floorplan-stage rebuild of the top (``make floorplan-top`` with its own
``TOP_WORK`` and a copy of the partition's abstract, 3 threads) logs::

    [INFO FLW-0060] VDD trunk at 424.24 um, 90.0 um wide in 3 straps with 35 bridges
    [INFO FLW-0060] VDD trunk at 2848.96 um, 130.0 um wide in 5 straps with 35 bridges
    [INFO FLW-0063] 30 TopVia2 arrays onto partition and spine straps

Its supply shapes differ from the database of the sixth route by the 175
TopMetal2 bridges of each net. The 38 tap pins of each net and the
partitions' places are the same.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - split trunks, as routed
     - bridged trunks
   * - ``check_power_grid`` on the floorplan (tie cells set unplaced)
     - PSM-0069 on VDD and VSS
     - PSM-0040 on VDD and VSS
   * - ``check_power_grid`` on the final database
     - PSM-0069 on VDD and VSS
     - PSM-0040 on VDD and VSS (bridges drawn on a copy)
   * - stock IR analysis of the final report, VDD / VSS
     - stops with PSM-0069
     - 10.2 mV (0.85%) / 12.2 mV (1.01%), 53.4 mW
   * - own IR check with BIST, top VDD / VSS (limit 9.6 mV)
     - grid not connected, 20,000 opens
     - 14.02 mV / 14.34 mV, fails
   * - own IR check with BIST, partition fed as ``u_partition_0`` and
       ``u_partition_1``
     - at most 7.04 mV
     - at most 7.04 mV
   * - wide-metal check on TopMetal2 and TopMetal1
     - 0 places wider than 30 um
     - 0 places wider than 30 um
   * - kit deck, TopMetal2 table and maximal rules (Slt.c.TM2 among them)
     - 0 errors
     - 0 errors

The wide-metal check and the kit's deck read GDS files that we streamed
from the floorplan databases, the kit's deck only their TopMetal1, TopVia2
and TopMetal2. Both rejected one trial bridge 35 um wide (Slt.c.TM2 with 1
error, the wide-metal check with 1 place of 89.98 by 35.00 um).

The stock analysis is the final report's own (flow activity, the
database's layer resistances, sources at the pins) and not the
specification's measure. The own IR check reads 14.02 and 14.34 mV, above
the 9.6 mV share of the top. We don't take this figure as the grid's drop,
because the solver's mesh of a bridged trunk is poor. In the solver's
source each node of a shape is linked only to its nearest node not yet
linked, in order of x, so the junctions on a strap's east edge form a chain
of their own that meets the strap's centre line at a single point. With bridges every 25 um the same
check reads 16.98 and 18.87 mV, more than with bridges every 100 um,
although added metal can only lower the drop. Solid trunks of the same
widths, which the kit doesn't allow, read 7.55 and 8.63 mV. The top's drop
against its share therefore remains open.

Not run
-------

The top was not placed or routed with the new grid. The figures of the
final database come from a copy of the third ECO round with the bridges
drawn on it by a trial script, not from the flow. Sign-off's grid, ir and
drc checks were not run, and neither was the whole-chip DRC.

Trunks over the partition straps
--------------------------------

The bridges joined the grid but left the top over its share, and the solver
read bridges every 25 um worse than every 100 um. Both come from the same
geometry as the islands. A partition's TopMetal1 straps of one net are
114 um apart, so a trunk of straps 5 um apart has a partition strap of its net
under its middle strap alone. Whatever the outer straps carry has to reach
that strap across the bridges, which the solver meshes poorly, as found
above. Rather than trust a better bridge, we moved every strap to where it
can have vias of its own.

Design
~~~~~~

``top_pdn.tcl`` now centres every TopMetal2 strap on a partition TopMetal1
strap of its own net. A trunk takes consecutive straps of its net, so its
straps are 114 um apart, and each strap has a TopVia2 array along the whole
length of both partition straps under it and of the spine's TopMetal1 strap
between them. The TopMetal2 of each trunk is kept: 79.98 um in three straps
of 26.66 um for a trunk of the net with three over a column, and 110 um in
four straps of 27.5 um for a trunk of the net with two, which had five
straps of 22 um. Across each column the trunks alternate between the nets
(VDD, VSS, VDD, VSS, VDD in the west, the reverse in the east). The column
is shared out between them by strap count, and each trunk takes the straps
nearest the centre of its share that clear the trunk before it. A
partition's VDD and VSS straps come in pairs 12 um apart, and only one
TopMetal2 strap fits over a pair, so the 17 straps of a column take 17 of
its 20 pairs. The bridges are gone, and a tap is now a group of three or
four pins. The script reads the strap positions from the partition's pins,
so new partition views of the same outline and pins need no change, and it
stops with FLW-0064 where a trunk finds no room.

A floorplan-stage build of the top (``make synth-top floorplan-top`` with
``TOP_WORK`` and ``PARTITION_WORK`` in a folder of its own and the
partition's routed views as its abstract, 3 threads) logs::

    [INFO FLW-0060] VDD trunk of 3 straps of 26.66 um at 82.24, 196.24, 310.24 um
    [INFO FLW-0060] VSS trunk of 4 straps of 27.5 um at 526.24, 640.24, 754.24, 868.24 um
    [INFO FLW-0060] VDD trunk of 3 straps of 26.66 um at 994.24, 1108.24, 1222.24 um
    [INFO FLW-0060] VSS trunk of 4 straps of 27.5 um at 1438.24, 1552.24, 1666.24, 1780.24 um
    [INFO FLW-0060] VDD trunk of 3 straps of 26.66 um at 2020.24, 2134.24, 2248.24 um
    [INFO FLW-0060] VSS trunk of 3 straps of 26.66 um at 2380.96, 2494.96, 2608.96 um
    [INFO FLW-0060] VDD trunk of 4 straps of 27.5 um at 2848.96, 2962.96, 3076.96, 3190.96 um
    [INFO FLW-0060] VSS trunk of 3 straps of 26.66 um at 3406.96, 3520.96, 3634.96 um
    [INFO FLW-0060] VDD trunk of 4 straps of 27.5 um at 3760.96, 3874.96, 3988.96, 4102.96 um
    [INFO FLW-0060] VSS trunk of 3 straps of 26.66 um at 4318.96, 4432.96, 4546.96 um
    [INFO FLW-0063] 102 TopVia2 arrays onto partition and spine straps

Evaluation
~~~~~~~~~~

For the final figures we took a copy of the final database (third ECO
round), removed all of the top's ``VDD`` and ``VSS`` wires, vias and pins,
and ran ``top_pdn.tcl`` on it in a bare OpenROAD session. The copy's supply
shapes then match the floorplan build's in count on every layer and via.
Against the final database its rails, its Metal4 and Metal5 straps and the
vias between them are the same shapes, and all differences lie at TopMetal1
and above and in the rail stacks under the new spine straps.
``check_power_grid`` passes on both nets of the copy::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

It passes on the floorplan build too once its 1,697 tie cells are set
unplaced. They still sit in a pile at the core's south-west corner, and
with them in place both nets fail with PSM-0069 on those 1,697 instances
and 26 of their Metal1 shapes, as in the sixth route.

The own IR check (``make -f flow/own_checks.mk check-ir`` with the copy as
``TOP_ODB``) reads::

    rake_partition fed as u_partition_0 VDD     2.23 mV   0.19%  (limit 9.6 mV)
    rake_partition fed as u_partition_0 VSS     2.48 mV   0.21%  (limit 9.6 mV)
    rake_partition fed as u_partition_1 VDD     2.53 mV   0.21%  (limit 9.6 mV)
    rake_partition fed as u_partition_1 VSS     2.58 mV   0.21%  (limit 9.6 mV)
    rake_top                     VDD     7.85 mV   0.65%  (limit 9.6 mV)
    rake_top                     VSS     8.37 mV   0.70%  (limit 9.6 mV)
    PASS ir_bist: every rail of both levels within 9.6 mV

The top now reads about what the solid trunks of 90 and 130 um read (7.55
and 8.63 mV), which had 530 um of TopMetal2 a net against 460 um now but
joined each partition at one strap a trunk. Its worst ``VDD`` node is in
the spine at (1,605.8, 1,818.7) um, between the west column's ``VDD``
straps at 1,222.24 and 2,020.24 um, and its worst ``VSS`` node at the
spine's west end (81 to 90 um, 1,701 um), 503 um from the first ``VSS``
strap. What is left of the top's drop is therefore the spine's Metal5, not
the trunks. The partitions gain most, because each is now fed on 8 or 9 of
its 20 straps of each net instead of 2 or 3 (600 or 675 feed points of the
check against 150 or 225).

The wide-metal check passes on TopMetal2 and TopMetal1 of GDS files that we
streamed from the copy and from the floorplan build, with the partition as
its abstract. The kit's TopMetal1, TopVia2 and TopMetal2 tables and its
maximal deck (``Slt.c.TM2`` among its rules) find nothing on the
floorplan's top metals. On the copy the tables find ``TM1.b`` at 5 places
where a new spine strap comes within 1.64 um of a signal wire that the old
route drew there (near x 864 and 3,190 um), which a new route must clear.
For a bad case we added one TopMetal2 strap of 40 um to the floorplan's
GDS, and both checks rejected it::

    FAIL wide metal on 134/0 (slits 134/24) in .../topmetal_bad.gds (top cell rake_top): 1 places wider than 30 um
      wider than 30 um: (404.24, 0.00) to (444.24, 3560.76), 40.00 x 3560.76 um
    Rule Slt.c.TM2: 1 error(s)

A trace of the floorplan's 102 TopVia2 arrays found each one inside
TopMetal1 and TopMetal2 of its own net, with no shape of the other net
touching it. It reported the one array that we copied 12 um west for a bad
case.

.. list-table::
   :header-rows: 1

   * - figure
     - bridged trunks (58755cf)
     - trunks over the partition straps
   * - TopMetal2 straps per net
     - 19: 9 of 26.66 um, 10 of 22.00 um
     - 17: 9 of 26.66 um, 8 of 27.50 um
   * - TopMetal2 width per net, all straps
     - 459.94 um
     - 459.94 um
   * - bridges per net
     - 175
     - none
   * - tap pins per net
     - 38
     - 34
   * - TopVia2 arrays, both nets
     - 30
     - 102
   * - smallest gap between a VDD and a VSS strap
     - 16.01 um
     - 98.92 um
   * - TopMetal1 straps in the spine and channel, per net
     - 6
     - 18
   * - ``check_power_grid``, copy of the final database
     - PSM-0040 on VDD and VSS
     - PSM-0040 on VDD and VSS
   * - own IR check, partition fed as ``u_partition_0``, VDD / VSS
     - 2.67 / 7.04 mV
     - 2.23 / 2.48 mV
   * - own IR check, partition fed as ``u_partition_1``, VDD / VSS
     - 6.71 / 2.79 mV
     - 2.53 / 2.58 mV
   * - own IR check, top, VDD / VSS (limit 9.6 mV)
     - 14.02 / 14.34 mV, fails
     - 7.85 / 8.37 mV, passes
   * - wide-metal check, TopMetal2 and TopMetal1
     - 0 places wider than 30 um
     - 0 places wider than 30 um
   * - kit deck on the floorplan's top metals
     - 0 errors (TopMetal2 table, maximal rules)
     - 0 errors (TopMetal1, TopVia2 and TopMetal2 tables, maximal rules)

All IR figures are estimates, because they rest on the SRAMs' typical power
views, and the top counts each partition as one instance at its own power.

The spine now carries a TopMetal1 strap under every TopMetal2 strap, and
pdngen's stacks from the Metal1 rails up to them grow from 464 to 674 on
``VDD`` and from 605 to 1,037 on ``VSS``. Each strap and its stacks take a
6 um column of Metal2 to TopMetal1 across the spine, 36 columns (the
channel's included) in place of 12.

Not run
~~~~~~~

The top was not placed, routed or finished with the new grid, so the
handed-off views still have the split trunks, and the effect of the spine's
new straps on the top's routing is not known. The final figures come from
a copy of the third ECO round with its grid drawn again, whose signal
wires predate the new spine straps, so shorts between them were not looked
for. Sign-off's grid, ir and drc checks were not run, nor was the
whole-chip DRC. The kit's deck read only TopMetal1, TopVia1, TopVia2 and
TopMetal2 of the streamed GDS files. The stock IR analysis of the final
report, with the flow's activity, was not run on the new grid.

Trunks clear of the pin fields
------------------------------

The first top placed and routed with this grid, on the partition's fourth
build (``runs/top_route_7.rst``), stopped in its global route::

    Metal5          601363        109335           18.18%             2 /  0 / 290
    Total          2758821        437378           15.85%             5 /  4 / 315
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names 23 routing cells, all at the ends of the
partitions' pin fields in the spine (x = 820 to 871 um and 3175 to 3182 um,
at the partitions' edges, y = 1548 and 2016 um), with the spine's
broadcast, configuration and statistics nets and their hold cells as the
sources. Those two places are where the new trunks put a spine strap: the
west columns' VSS trunk at 526.24 to 868.24 um and the east columns' VDD
trunk at 2848.96 to 3190.96 um each had one strap over a pin field
(829.92 to 922.56 um and 3140.64 to 3233.28 um). Under every such strap
pdngen stacks vias from each Metal1 rail up to TopMetal1 across the whole
spine, so the column blocks the horizontal layers where the field's nets
leave it. The old trunks stood clear of both fields. Passing the overflow
on to the detailed router is no way round: the flow's next incremental
route stops on it (GRT-0116 again, with ``-allow_congestion``).

``top_pdn.tcl`` now finds each partition's pin field (a pin with at least
16 others within 5 um, as for the placement bands) and takes no trunk
window with a strap within 20 um of one. The two trunks move by one pair::

    [INFO FLW-0067] u_partition_0: no trunk strap within 20.0 um of its pin field, 829.92 to 922.56 um
    [INFO FLW-0060] VSS trunk of 4 straps of 27.5 um at 412.24, 526.24, 640.24, 754.24 um
    [INFO FLW-0060] VDD trunk of 4 straps of 27.5 um at 2734.96, 2848.96, 2962.96, 3076.96 um
    [INFO FLW-0063] 102 TopVia2 arrays onto partition and spine straps

Every other trunk, the strap widths, the tap count and the via arrays are
as before.
