Top floorplan: keep-outs and the macro placer
=============================================

The top's floorplan step placed the four partitions and drew a 4 um
placement keep-out around each in ``MACRO_PLACEMENT_TCL``. The flow's macro
placer then runs even with every macro fixed, and stopped::

    [INFO MPL-0062] Found fixed macro u_partition_3.
    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The same placement without the keep-outs passed (``MPL-0017 No unfixed
macros``), so the placer counts a blockage over a placed block against the
free area. The keep-outs now go in at ``POST_MACRO_PLACE_TCL``
(``top_keepouts.tcl``). The first top core also left 7.7 um slivers of rows
west of the partitions, where no TopMetal1 strap fits (``PDN-0179``); the
core now ends at the partitions' outer edges.

This was run with a development netlist of the top and an abstract of a
development partition, not with the design's RTL.
