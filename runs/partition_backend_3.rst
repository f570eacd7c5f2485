Partition global and detailed route of the RTL that meets timing
================================================================

This run took the partition of ``82ee872`` from its clock-tree database
(``partition_placement_5.rst``: +0.121 ns, TNS 0, hold +0.050 ns at both
corners) through global and detailed routing. The flow is that of ``372899c``:
the global route re-reads the layer adjustments from ``fastroute.tcl`` and
skips the stock incremental repair, so that setup and hold are repaired once,
by the ECO stage on the extracted database. Global routing ran on 6 threads,
detailed routing on 8.

Global route
------------

Two sets of layer adjustments ran side by side from the same database. The
committed set (0.4 on Metal2, 0.25 on Metal3 and Metal4, 0.15 on Metal5)
finished without overflow after 20 extra rip-up rounds, in 18 minutes with
pin access (5.0 minutes) and antenna repair (380 diodes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          429105        237756           55.41%             0 /  0 /  0
    Metal3          654971        411000           62.75%             0 /  0 /  0
    Metal4          530567        143567           27.06%             0 /  0 /  0
    Metal5          665429        231536           34.79%             0 /  0 /  0
    Total          2280072       1023859           44.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 9119620 um

The second set (0.65 on Metal2, 0.5 on Metal3, 0.15 above) moves demand to
Metal4 and Metal5, which have room, but it leaves too little of Metal3 for
this design's horizontal demand: after 30 rounds about 4,300 gcells were
still over, the router began to drop the clock tree's wide rule to make
room (GRT-0273), and the run was stopped after 50 minutes.

With global-route parasitics the slow corner reads -0.653 ns of setup
(TNS -7.1 ns) and -0.353 ns of hold (TNS -7.2 ns). The hold misses are at
the inputs of the macros, whose clock pins arrive up to 0.41 ns after the
registers' mean of 2.846 ns (the branch ring's A_CLK at 3.260 ns). The 2,367
clock nets keep a fanout of 8 at most.

Detailed route
--------------

The router's passes fell from 44,541 violations (first pass, 24 minutes)
to 22,052, 20,889, 849 and 35, and stood at 2 from the 17th pass on. The
whole route took 108 minutes (peak 4.9 GB). The two left are Metal2 spacing
between ``clk_core``'s double-width wire and the pins one track beside it on
the south edge::

    violation type: Metal Spacing
        srcs: net:clk_core net:cfg_slot_forget[20]
        bbox = (903.9400, 0.2750) - (904.1650, 0.5650) on Layer Metal2
    violation type: Metal Spacing
        srcs: net:clk_core net:scan_en
        bbox = (904.4200, 0.2750) - (904.7000, 0.5650) on Layer Metal2

The tree builder gives the port net its wide rule, and the pin plan leaves
no free track beside the clock pin, so the router cannot solve them. Each
of its stubborn-tile passes spent up to 7 minutes on these two, and each
antenna round (89, 12 and 3 violating nets, 192, 25 and 7 diodes) reran
the router to its last pass, about 30 minutes a round. The ECO stage now
takes the rule off every port net and reroutes it. Doing the same before
the global route would save about an hour of this stage; it is left for
the next run, so that this database rebuilds from the committed flow.

State at landing
----------------

The stage finished after its fourth antenna round (89, 12, 3 and 2 violating
nets; 192, 25, 7 and 2 diodes), with no antenna violation and the two
clock-port spacing violations, and wrote ``5_2_route.odb``; fill followed in
7 seconds. The whole stage took 5 hours 4 minutes of wall time (5.8 GB
peak), about 3 hours of it on the two violations that the router could not
solve. Extraction and the base variant's final report took 2.5 minutes. With the
extracted parasitics the slow corner reads -2.646 ns of setup (TNS -30.5 ns)
and -0.663 ns of hold (TNS -15.9 ns), worse than at global route. The worst
path ends in one ``sg13g2_a21oi_1`` that drives 0.51 pF with a slew of
6.5 ns, a net that the routed wire made far longer than the estimate::

     6    0.286    1.478    1.219    6.555 v place31539/X (sg13g2_buf_1)
     1    0.510    6.540    5.429   11.983 ^ _85814_/Y (sg13g2_a21oi_1)
                                    -2.646   slack (VIOLATED)

So the ECO now starts with repair_design, ahead of its setup and hold
repair; that version has not been run. The registers' mean clock arrival
is 2.703 ns at the slow corner (2.510 to 2.981). The ECO, the GDS, the
routed views and the partition's sign-off run were not reached at this
commit.

.. image:: partition_routed_3.png

The routed partition: coefficient stores in the northern corners, sample
rings in the southern ones, the branch ring in the middle. The ECO script was tried on this run's global-route
database with placement parasitics and the route left out: with margins of
0.3 ns (setup) and 0.1 ns (hold) it inserted 2 setup and 389 hold buffers
and found 3,152 nets whose pins changed or moved, which is the set it would
reroute.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - global route (pin access, route, 380 antenna diodes)
     - 18.2 min
     - 2.3 GB
   * - detailed route, 64 passes
     - 108 min
     - 4.9 GB
   * - four antenna rounds with their reroutes
     - 196 min
     - 5.8 GB
