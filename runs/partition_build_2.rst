Partition, second build: keep-in box, estimates at sign-off's wire load
=======================================================================

The partition was built again from its floorplan on the frozen RTL (the
synthesized netlist of ``partition_freeze_1.rst``), 8 threads throughout,
with the back end of ``bbb5182`` to ``8d7d0e3``. The changes came from the
freeze run's sign-off and from the first top trials (``top_route_5.rst``):

- a keep-in box for the partition's wiring (the core widened by 2.88 um to
  the west, east and north, down to the south edge), blocked outside on
  Metal1 to Metal5, and obstructed exactly in both abstracts, so that the
  top is built and signed off against one LEF;
- wire estimates with 1.3 times the platform's capacitance and the vias at
  the LEF's 20 ohm (``layer_rc.tcl``), since sign-off's extracted wire
  capacitance was 1.34 times the placement estimate over 543 sampled nets
  of the freeze partition (1.17 to 1.40 by net size);
- slew and capacitance repair aiming 20% under the limits;
- a buffer for each register more than 250 um from its tree buffer, and a
  buffer on each input that port buffering skipped under case analysis
  (``bist_mode``);
- the ECO round on sign-off's own extraction of the routed database, with
  the chain outputs repaired to 82% of the period outside and 0.1 pF
  (``rake_partition.eco.sdc``), for the top's budget.

Floorplan and placement
-----------------------

The floorplan drew 15 routing obstructions around the box
(7.20, 0.00, 2,263.68, 1,514.88 um). Placement took 11 minutes. On the new
estimates it read +0.64 ns of setup with ideal clocks (the freeze run's
netlist read -0.89 ns on the platform's estimates), at 52% utilization
(1.74 mm2 of cells). Placement's repair fixed 68 slew, 5 fanout and 121
capacitance violations with 199 buffers.

Clock tree
----------

The first attempt stopped in the tree stage's hook with EST-0104: the far
sinks were buffered before the parasitics had been estimated. With the
buffering moved after the estimate (``8d7d0e3``) the stage ran in 3.8
minutes. It buffered ``bist_mode`` at its pin and 13 registers that hung
more than 250 um from their tree buffer. The repair took setup from -0.349
to -0.088 ns (TNS -0.1 ns) and hold from -1.130 to +0.048 ns, at 55%
utilization.

Global and detailed route
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - freeze run
     - this run
   * - global route, after its repair: setup WNS / TNS (ns)
     - -0.218 / -0.2
     - -0.280 / -3.4
   * - hold (ns)
     - +0.009
     - +0.008
   * - overflow
     - 0
     - 0
   * - nets routed over twice their half-perimeter and 300 um
     - 159
     - 150
   * - wall time, global route
     - 18.5 min
     - 31.7 min
   * - detailed route, antenna rounds and fill
     - 46 min
     - 56 min (6.2 GB)

The router's passes went from 45,211 violations to 21,514 and then to
none; its antenna repair placed 204 diodes and then 7. The global-route
figures are on the heavier estimates, so they are not directly comparable
with the freeze run's.

With the flow's own extraction the routed partition read +0.595 ns of
setup and -0.136 ns of hold. Sign-off's extraction of the same database
(``signoff run --only parasitics``, 4 minutes) with the ECO's constraints
read -0.769 ns of setup (TNS -2.1 ns) and -0.135 ns of hold; the freeze
run's first round had started from -1.009 ns (flow) and read -1.367 ns at
sign-off.

ECO round
---------

The round (28 minutes, 7.2 GB) repaired on sign-off's extraction:

- ``repair_design`` fixed 16 slew, 64 fanout and 64 capacitance violations
  with 113 buffers;
- setup repair ended at -0.139 ns, on ``scan_out[3]`` against the ECO's
  tighter chain budget;
- 45 hold buffers met hold;
- 78,395 unchanged cells were locked for legalization; 2,363 nets changed,
  of which 2,205 lost their wires and were routed again, to no violation
  after two antenna rounds (31 nets, then 2).

The flow's final report on the round reads -0.304 ns of setup (TNS -1.3 ns,
``row_q[64]`` to the scalar unit's ``gain_in[14]``) and +0.048 ns of hold.

Views
-----

The routed abstract's check found the wiring inside the box (extent 9.50,
0.32, 2,260.80, 1,512.31 um), and the routed LEF is byte for byte the placed
abstract's, so the top's placement, route and sign-off read one LEF.

.. image:: partition_routed_2.png

The routed partition after its ECO round (the flow's final-report image,
scaled down), and its routing congestion:

.. image:: partition_congestion_2.png

Sign-off run
------------

The full run (``signoff run signoff/rake_partition.toml --record``, 8 jobs,
52 minutes, configuration of ``8d7d0e3`` with the pending rows of
``108b38e``) read the ECO round's database and GDS::

    PASS  lock, design, size, structure, equiv, placement, crossings, antenna, lvs, grid,
          parasitics, corners, bench, coverage, power (102.07 mW), constrained, exceptions,
          sdc, macros, ir, gatesim, rtl, mutants, drc
    OPEN  slack        setup/func/slow_1p08V_125C: -0.99588 ns, u_lattice_engine.u_schedule.g_two.row_q[64]$_DFF_P_/Q
                       to u_lattice_engine.u_scalar.gain_in[14]$_DFFE_PP_/D; 15 of 16109 endpoints miss, by 8.903 ns in all
    OPEN  electrical   slew/func/slow_1p08V_125C: 46 pins over; worst place35613/A 3.475 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 28 pins over; worst fanout45586/X 546.9 fF (at most 300)
                       slew/func/typ_1p20V_25C: 1 pins over; worst u_branch_ring.u_macro/B_BM[0] 0.5258 ns (at most 0.476)
    FAIL  clocks       pending/*: nothing fails under the pending row rake_partition:clocks: remove the row
    SIGNOFF FAIL rake_partition (not signed off): 25 passed; failed: clocks; open: slack, electrical

The clock check itself passes: the far-sink buffers removed the freeze
run's 450 ps clock pin, and the verdict is FAIL only because that pending
row was still listed; it is removed after the run. Hold is met at
+0.036 ns. The port_buffers item now passes.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - freeze run (``partition_freeze_1.rst``)
     - this run
   * - setup WNS (ns)
     - -1.367
     - -0.996
   * - failing endpoints / TNS (ns)
     - 111 / -43.5
     - 15 / -8.9
   * - hold WNS (ns)
     - +0.007
     - +0.036
   * - slew / capacitance pins over, slow corner
     - 234 / 146
     - 46 / 28
   * - clock pins over the slew limit
     - 1
     - 0
   * - power (mW)
     - 100.48
     - 102.07
   * - checks passed
     - 23
     - 25

The flow's final report read -0.304 ns where sign-off reads -0.996 ns on
the same path. The ECO times the nets that it changes without wires, and
its new buffers then carry most of the remaining slew and capacitance
misses, so a second round on sign-off's extraction of this one is the next
step (``eco2``, below if it ran).

Second ECO round (trial, not adopted)
-------------------------------------

A second round (``eco2``, 4 threads, 28 minutes) repaired on sign-off's
extraction of the first round (the full run's own SPEF). It fixed 26 slew
and 61 capacitance violations with 41 buffers and resized 15 cells, added
one hold buffer, and rewired 1,084 of the 1,126 nets it changed (79,127
cells locked). Sign-off's own reading of it (``--only
parasitics,slack,electrical,clocks`` on the variant, 4 jobs)::

    FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst _75399_/B 2.565 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 12 pins over; worst wire45653/X 389.1 fF (at most 300)
                       slew/func/typ_1p20V_25C: 1 pins over; worst u_branch_ring.u_macro/B_BM[0] 0.5262 ns (at most 0.476)
    FAIL  slack        setup/func/slow_1p08V_125C: -1.4069 ns, u_lattice_engine.u_schedule.g_two.row_q[64]$_DFF_P_/Q
                       to u_lattice_engine.u_scalar.gain_im[7]$_DFFE_PP_/D; 7 of 16109 endpoints miss, by 3.886 ns in all

Slew and capacitance fell from 46 and 28 pins to 2 and 12, but the worst
setup path grew from -0.996 to -1.407 ns (7 endpoints, TNS -3.9 ns), on
the same ``row_q[64]`` broadcast into the scalar unit, whose nets the round
rerouted. Each round moves that one bundle of long nets, so the first round
stays final, and the cause is left to a structural fix: keeping the
schedule's control word near its loads, or a tree with less insertion.

The sign-off paths also show the partition's clock tree: five delay buffers
at the root and about twenty levels of ``buf_16`` down to a leaf, 3.28 ns
at the slow corner. Its buffers stand every 100 um (``CTS_BUF_DISTANCE``),
and every nanosecond of it is paid again at the top, where the partition's
outputs arrive after it.
