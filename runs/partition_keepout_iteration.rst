Partition keep-outs and the branch ring corner
==============================================

Global routing of the placed partition (no clock tree, Metal2 to Metal5 at
the flow's 0.3 adjustment) left 41 overflowed GCells, all within about
60 um of the branch ring's north-east corner::

    Metal3          600959        318984           53.08%             6 /  1 / 19
    Total          2162174        806410           37.30%            10 /  5 / 41
    comment: capacity:0 usage:8 overflow:8
    bbox = (684.0000, 864.0000) - (691.2000, 871.2000) on Layer -

The first guess was cells crowding the corner, so the side keep-out of
every macro went from 4 um to 10 um and the partition was placed again
from the same netlist.

.. list-table::
   :header-rows: 1

   * - side keep-out
     - GRT overflow
     - usage
     - WNS (ns)
     - TNS (ns)
     - placer overflowed tiles
   * - 4 um
     - 41
     - 37.30%
     - -26.65
     - -21,154
     - 13.60%
   * - 10 um
     - 47
     - 37.17%
     - -27.79
     - -21,148
     - 12.81%

Nothing improved, and the hot spots stayed in the same place, most of
them over the macro itself (x 670 to 700 um, y 850 to 870 um, the ring
ending at 695.6 and 869.9 um). They are nets that cross the ring's corner on
Metal5, the only layer over a macro, where the macro grid's Metal5 straps
(2.2 um every 37.8 um for each net) take part of the capacity. The keep-out
went back to 4 um. The next step is to thin the macro grid's Metal5 straps
over the branch ring or to give the crossing nets a path round it, judged
at global route. Neither was run.
