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
