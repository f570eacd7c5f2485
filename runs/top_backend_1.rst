Top clock root, south pins and channels, to global route
=========================================================

The top was placed again from commit ``372899c`` with the partition's
tree-stage views (one corner per session), because its flow
constraints had changed since the last placement. The earlier clock tree
gave ``clk_core`` a mean latency of 1.72 ns after the tree but 2.40 ns with
global-route parasitics. Of that, 0.95 ns was the port's driving cell
(``sg13g2_buf_4``, the board model that sign-off uses as well) charging the
0.41 pF TopMetal1 trunk from the south pin to the root buffer in the spine.
All stages ran on 6 threads.

Clock root
----------

The three clock ports now enter at the foot of the southern channel on
Metal4, between the channel's supply straps (``top_pins.tcl``). A
``sg13g2_buf_16`` sits in the lowest rows right above each port, so the port
model sees one input pin and a few microns of wire, and that buffer drives
the trunk up the channel to the root buffers at the bottom of the spine
(``top_cts_trunk.tcl``). With global-route parasitics at the slow corner::

    clk_core_port_buffer/X  (sg13g2_buf_16)   0.363 pF   0.164 ns   0.194 ns
    clk_core_root/X         (sg13g2_buf_16)   0.054 pF   0.460 ns   0.654 ns

against 0.949 ns at the port alone before. Two more changes came out of the
tree reports. The tree builder had hung the four partitions' clock pins on
one macro tree whose last buffers each drove two pins 470 µm apart, with
0.9 ns of slew at the pins. Each partition's ``clk_core`` pin now gets its
own buffer beside it in the spine, fed by a separate root midway between
the pins, which brings the pins from 1.38 to 1.04 ns after the tree. The
output slice's flip-flops also fed the merger 900 µm back along the spine,
and placement's repeaters for those loads sat between a flip-flop and its
port (``sym_user[2]`` left its flip-flop at 2.96 ns). Each symbol output
now has a buffer of its own at its flip-flop, with the far loads behind a
second one.

South pins and channels
-----------------------

The pin placer used to pack about 115 south ports on Metal2 within 60 µm
at the ends of their region, which ``top_route_pins.tcl`` undid at the
global route. ``top_pins.tcl`` now puts every south signal port on a free
TopMetal1 track at placement, in the order of the mean x of the pins on its
net after the first global placement, on every second free track of the
1.2 mm beside the channel. That script is gone.

The first global route of this placement failed with 230 overflows, all at
the foot and the head of the southern channel. Placement had filled the
channel's rows with the south ports' buffers, as the nearest rows to the
pins, and pulled the south nets into its 40 µm. The floorplan now blocks
both channels for cells (``top_keepouts.tcl``), the clock script opens the
lowest four rows of the southern one for the port buffers, and detailed
placement may move a cell up to 1.6 mm, since the south ports' buffers
start at the die edge, 1.5 mm below the nearest free row
(``DETAIL_PLACEMENT_ARGS``). The global route then had no overflow after 7
rounds (4.7 minutes, 1.2 GB)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          504120         81870           16.24%             0 /  0 /  0
    Metal3          696977        200644           28.79%             0 /  0 /  0
    Metal4          630065         38895            6.17%             0 /  0 /  0
    Metal5          632898        115924           18.32%             0 /  0 /  0
    TopMetal1       162052          4597            2.84%             0 /  0 /  0
    Total          2626112        441930           16.83%             0 /  0 /  0

The router still keeps most south nets off TopMetal1. Only 11 of 147 had
a long TopMetal1 guide, and the rest drop from the pin to Metal3 in the
margin below the partition, run along it to the channel and climb the
channel on Metal2. Taking Metal3 and Metal5 away in that margin (a region
adjustment) did not move them onto TopMetal1. It raised the overflow to
1,782 and lowered TopMetal1 use from 2.8 to 1.5%, so it was dropped. Why
the router sees no room on TopMetal1 over the partitions is not found yet.

Hold
----

Hold was repaired after the tree with a margin of 0.15 ns
(``HOLD_SLACK_MARGIN``), on the platform's wire estimate. At the global
route it missed by 0.57 ns at the slow corner on the sample broadcast into
the eastern partitions (``u_partition_3/smp_wr_data[11]``). One buffer
drives that net 2.3 mm along the spine on Metal5, where the estimate gave
1.43 ns of wire delay and the route 0.41 ns. Repairing hold on
global-route parasitics in the tree stage had not finished after 19
minutes and was stopped. Hold is now repaired on a Metal4 and Metal5 wire
estimate (``top_cts_repair.tcl``), which took 2.5 minutes and 1,073 hold
buffers. Hold repair also needs the long displacement, because a hold
buffer on a net that crosses a partition starts far from any free row.

Figures
-------

Slow corner, functional constraints, 5% OCV. "Tree" is the tree stage's
own report after repair, on the Metal4 and Metal5 estimate that hold repair
used, which reads setup too well. "Global route" is with global-route
parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - last run, global route
     - this run, tree
     - this run, global route
   * - ``clk_core`` mean latency (ns)
     - 2.40
     - 1.49
     - 1.59
   * - ``clk_core`` latency range (ns)
     - 2.13 to 2.70
     - 1.32 to 1.57
     - 1.36 to 1.73
   * - output slice from the mean (ns)
     - -0.27 to -0.24
     - -0.17 to -0.16
     - -0.23 to -0.21
   * - partition ``clk_core`` pins (ns)
     - 1.90 to 2.07
     - 1.04
     - 1.08
   * - setup WNS / TNS (ns)
     - -1.90 / -295
     - -0.25 / -0.8
     - -1.63 / -24.2
   * - hold WNS (ns)
     - -0.66
     - +0.04
     - +0.09 (slow +0.39)
   * - symbol output slack (ns)
     - -0.71
     - +0.68
     - +0.58
   * - overflow
     - 0 (30 rounds)
     -
     - 0 (7 rounds)

Each corner in its own figures, from a separate timing session on the
stage databases (placement with ideal clocks, so hold there is before
repair):

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - placement
     - +0.09 / 0
     - +0.40 / 0
     - +0.24
     - -0.76 / -219
   * - global route
     - -1.63 / -24.2
     - +0.49 / 0
     - +0.39
     - +0.09

At the slow corner 51 endpoints fail at the global route. 17 are a
partition's chain output that passes straight to its ``scan_out`` pin
(``scan_out[19]`` at -1.63 ns). The partitions' views give 4.3 to 4.7 ns
from their clock pin to ``scan_out``, which leaves no room for the 1.5 to
3 mm to the south edge against the chain ports' 45% budget in ``func``.
The top cannot close these by itself; the chain ends inside the partitions
or the ports' budget must change. Nearly all the others are the output
slice's own inputs, up to -1.13 ns at ``u_output_slice.sym_valid``::

    sym_ready (in)                                  5.649
    hold9757/X (sg13g2_dlygate4sd3_1)    0.665      6.314
    hold9758/X (sg13g2_dlygate4sd3_1)    0.712      7.178
    _06619_/Y (sg13g2_nand2b_1)          0.404      7.582
    _06622_/Y (sg13g2_o21ai_1)           1.431      9.820
    u_output_slice.sym_valid$_DFF_PN0_/D           10.471   -1.126 slack

The clock script moves the slice's flip-flops to the east edge after
placement, but their next-state gates keep no module name in the flat
netlist and stay 900 µm back at the merger, so each slice input crosses
that distance twice. ``sym_ready`` also needs 1.4 ns of hold delay, since
its minimum input delay of 0 counts from the clock pin and the slice is
clocked 1.3 ns later. The slice and its gates should be placed at the edge
from the start, in a region of their own, rather than moved afterwards.
The tree stage's own report (-0.25 ns) did not show these misses, because
after hold repair it reads the optimistic Metal4 and Metal5 estimate.

The global route also leaves 35 pins over the slew limit of 2.51 ns (up to
4.96 ns at ``partition_diode_1414``), on nets from hold buffers to partition
inputs, which the tree-stage repair did not see.

Layout: ``top_placed_5.png``, from the global-route database (channels
now blocked). Detailed routing is in ``top_route_1.rst``.
