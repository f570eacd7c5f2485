Runs
====

Each row is one flow run of a level. Timing is at the slow corner in
``func`` with scan registers, clock gates, 5% OCV and the setup uncertainty,
with estimated parasitics and ideal clocks up to placement. Cell counts at
synthesis are the kit cells in ``1_2_yosys.v`` and, as ``logic``, the same
without ABC's buffers and tie cells. Area is standard-cell area over the
core without fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - cells (logic)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm²)
     - record
   * - partition synthesis
     - rake_partition
     - synthesis
     - 151,338 (73,483)
     -
     -
     -
     -
     -
     - 0.98
     - `<partition_first_synthesis.rst>`_
   * - partition placement
     - rake_partition
     - detailed placement
     - 92,333 placed
     - -26.65
     - -21,154
     - -0.68
     - 41 GCells (global route, no tree)
     - not routed
     - 1.18
     - `<partition_placement.rst>`_
   * - partition keep-out 10 um
     - rake_partition
     - detailed placement
     - 92,337 placed
     - -27.79
     - -21,148
     -
     - 47 GCells (global route, no tree)
     - not routed
     - 1.18
     - `<partition_keepout_iteration.rst>`_
   * - top synthesis
     - rake_top
     - synthesis
     - 13,250 (12,256)
     -
     -
     -
     -
     -
     -
     -
   * - top placement
     - rake_top
     - detailed placement
     - 16,304 placed
     - -14.89 (estimate)
     - -15,520
     -
     - 29.7% of tiles (placer estimate)
     - not routed
     -
     - `<top_placement.rst>`_
   * - partition placement 2
     - rake_partition
     - detailed placement
     - 155,008 (75,742); 93,504 placed
     - -10.63
     - -14,700
     - -0.69
     -
     - not routed
     - 1.20
     - `<partition_placement_2.rst>`_
   * - top placement 2
     - rake_top
     - global placement (check crashed)
     - 13,039 (12,086)
     -
     -
     -
     -
     - not routed
     -
     - `<top_placement_2.rst>`_
   * - partition placement 3 (area synthesis)
     - rake_partition
     - detailed placement
     - 50,502 (50,428); 66,854 placed
     - -7.92
     - -13,230
     - -0.69
     -
     - not routed
     - 1.08
     - `<synthesis_for_area.rst>`_
   * - top placement 3
     - rake_top
     - detailed placement
     - 9,043 (8,965); 12,510 placed
     - -2.34 (estimate)
     - -722
     - +0.07
     -
     - not routed
     -
     - `<top_placement_3.rst>`_
   * - partition back end 1
     - rake_partition
     - global route (failed, overflow)
     - 49,390 (49,316); 68,170 placed
     - -1.22 placed; -0.77 after the tree
     - -24.3 after the tree
     - +0.05
     - 91 (30 rounds)
     - not routed
     - 1.04
     - `<partition_backend_1.rst>`_
   * - partition placement 5
     - rake_partition
     - detailed placement
     - 53,905 (53,547); 70,917 placed
     - +0.67
     - 0
     - -0.67 (before repair)
     -
     - not routed
     - 1.08
     - `<partition_placement_5.rst>`_
   * - top placement 4
     - rake_top
     - detailed placement
     - 8,788 (8,710); 13,109 placed
     - -0.27 in func (-2.88 with the scan enable timed)
     - -0.3
     - -0.73 (before repair)
     -
     - not routed
     -
     - `<top_placement_4.rst>`_
   * - partition back end 2
     - rake_partition
     - detailed route (stopped in its second pass)
     - 49,323 (49,249); 69,541 placed
     - -0.98 after the tree; -2.66 at global route, no repair there
     - -383 at global route
     - +0.05 after the tree; -0.36 at global route
     - 0
     - 27,181 open in the router's second pass
     - 1.04
     - `<partition_backend_2.rst>`_
   * - top back end 1
     - rake_top
     - detailed route (stopped after its sixth pass, ``top_route_1.rst``)
     - 8,788 (8,710); 17,606 placed, 1,652 of them diodes
     - -1.63 at global route (chain outputs from the partitions, output slice inputs)
     - -24.2 at global route
     - +0.04 after the tree; +0.09 at global route
     - 0
     - 1,060 when detailed routing was stopped
     - 0.40
     - `<top_backend_1.rst>`_
   * - top route 2
     - rake_top
     - detailed route (stopped after its fifth pass)
     - 17,567 placed, 1,518 of them diodes
     - -1.18 at global route (output slice inputs)
     - -13.8 at global route
     - -0.04 at global route
     - 0
     - 1,042 when detailed routing was stopped
     - 0.40 (tree stage)
     - `<top_route_2.rst>`_
   * - partition back end 3
     - rake_partition
     - detailed route, antenna rounds and fill
     - 53,905 (53,547); 75,663 placed with diodes
     - -0.653 at global route, -2.646 extracted, no repair
     - -7.1 at global route, -30.5 extracted
     - -0.353 at global route, -0.663 extracted
     - 0
     - 2 (clock port spacing), no antenna violation
     - 1.22
     - `<partition_backend_3.rst>`_
   * - partition ECO 1
     - rake_partition
     - two ECO rounds on the routed database, GDS, views, full sign-off run
     - 53,905 (53,547); 76,513 placed after round 2, 1,019 of them diodes
     - -1.299 at sign-off after round 1; -0.81 in the flow's report after round 2
     - -32.6 at sign-off after round 1; -5.22 after round 2
     - -0.024 at sign-off after round 1; +0.032 after round 2
     - 0
     - 0 (routing, antenna, DRC and LVS pass at sign-off)
     - 1.22
     - `<partition_eco_1.rst>`_
   * - top route 3
     - rake_top
     - tree stage, global and detailed route with the pin fields kept clear (stopped in the first antenna round)
     - 17,567 placed before the tree stage; 1,203 hold buffers
     - -1.264 at global route
     - -19.6 at global route
     - -0.033 at global route
     - 0
     - 0 after pass 7; 53 antenna violations when stopped
     - 0.40 (tree stage)
     - `<top_route_3.rst>`_
   * - partition freeze 1
     - rake_partition
     - synthesis of the frozen RTL to GDS, one ECO round, full sign-off run
     - 54,017 (53,659); 76,552 placed with diodes
     - -0.89 placed; -0.218 at global route; -1.367 at sign-off
     - -27.1 placed; -43.5 at sign-off
     - +0.007 at sign-off
     - 0
     - 0 (routing, antenna, DRC and LVS pass at sign-off)
     - 1.23
     - `<partition_freeze_1.rst>`_
   * - top route 4
     - rake_top
     - synthesis to GDS with the partition merged, full sign-off run
     - 8,963 (8,885)
     - -0.621 in the flow's final report; -0.705 at sign-off
     - -3.6 in the flow's final report
     - -0.067 in the flow's final report; -0.206 at sign-off (shift)
     - 0
     - 0 in the router; 22 LVS faults at the partitions' edges
     - 0.40
     - `<top_route_4.rst>`_
   * - partition build 2
     - rake_partition
     - floorplan with the keep-in box to GDS, one ECO round on sign-off's extraction (a second tried, not adopted), full sign-off run
     - 54,017 (53,659) synthesized; 52% placed, 56% at global route
     - +0.64 placed; -0.280 at global route; -0.996 at sign-off
     - -3.4 at global route; -8.9 at sign-off
     - +0.036 at sign-off
     - 0
     - 0 (routing, antenna, DRC and LVS pass at sign-off)
     - 1.27
     - `<partition_build_2.rst>`_
   * - top route 5
     - rake_top
     - four trials and the final build from the tree stage on the second partition, sign-off run of the layout checks
     - 8,963 (8,885)
     - +0.098 after the tree stage; -0.33 in the flow's final report; -0.437 at sign-off
     - -6.8 in the flow's final report
     - -0.049 at sign-off (fast); -0.001 in shift
     - 0
     - 0 in the router; LVS passes; whole-chip DRC fails only Slt.c.TM2 (10, TopMetal2 trunks)
     - 0.40
     - `<top_route_5.rst>`_
   * - partition build 2, ECO rounds
     - rake_partition
     - the first ECO round redone on placement estimates under sign-off's extraction, full sign-off run; rebuilt on a new machine with a second and a third round
     - 54,017 (53,659) synthesized
     - +0.340 at sign-off after the first round; +0.495 at sign-off after the third
     - 0
     - +0.020 at sign-off
     - 0
     - 0 (routing, antenna, DRC and LVS pass at sign-off after the first round; antenna after the third)
     - 1.27
     - `<partition_build_2_eco.rst>`_
   * - top route 6
     - rake_top
     - split TopMetal2 trunks, tree stage to GDS, three ECO rounds (the second not used, the third against the partition's final views), sign-off readings
     - 8,963 (8,885)
     - +0.137 after the tree stage; +0.165 at sign-off after the third round
     - 0 at sign-off
     - -0.062 at sign-off after the third round (fast, ``scan_in[11]`` into ``u_partition_1``)
     - 0
     - 0 after the first and third rounds; 2 TopMetal1 shorts after the second; wide-metal check passes, whole-chip DRC not run
     - 0.40
     - `<top_route_6.rst>`_
   * - lattice schedule byte copies
     - rake_partition
     - synthesis and the RTL benches of both levels, not placed
     - 53,967 (53,609), 8,076 flops
     -
     -
     -
     -
     -
     - 0.86 at synthesis
     - `<row_q_replicas.rst>`_
   * - own checks 3
     - both levels
     - own layout checks on the third ECO rounds; netlist checks read from the hand-off's run
     -
     - -0.747 flat (``scan_in[3]`` into ``u_partition_0``, port budgets at a partition register)
     - -14.39 flat
     - -1.978 flat (shift, ``sym_*`` outputs); -0.545 at fast on the boundary (reset synchronizer)
     -
     - wide-metal check 0 places; top IR grid not connected
     - 1.27 (partition 56.6%, tree 3.128 ns mean, 0.758 ns skew)
     - `<own_checks_3.rst>`_
   * - partition tree trials
     - rake_partition
     - tree stage only, on the second build's placement, ten trial trees
     - 2,146 clock nets (chosen tree)
     - +0.056 after the tree stage's repair
     -
     - +0.050 (repair margin)
     -
     -
     - mean insertion 3.141 -> 1.511 ns, skew 0.872 -> 0.306 ns (estimates)
     - `<partition_clock_tree.rst>`_
   * - partition third build
     - rake_partition
     - global route converged on lowered layer adjustments; detailed route started
     - 53,967 (53,609), 8,076 flops
     - -0.058 at global route
     -
     - +0.009 at global route
     - 0 (61 to 68 with the old adjustments)
     -
     - 1.21 (55%) after global route
     - `<partition_build_3.rst>`_
   * - partition fourth build
     - rake_partition
     - tree rebuilt (SRAMs 0.3 ns early), routed, sign-off ``--only`` before any ECO round
     - 54,589 (54,231), 8,077 flops
     - +0.215 at sign-off
     - 0
     - -0.088 at sign-off (branch ring ``A_DIN``)
     - 0
     - 0 (DRC, LVS pass at sign-off; see record)
     - 1.22 (54.9%); tree 1.510 ns mean, 0.544 ns skew on sign-off's extraction
     - `<partition_build_4.rst>`_
   * - top seventh build
     - rake_top
     - rebuilt on the partition's tree-stage views, root offsets, grid clear of the pin fields; routed, sign-off ``--only``
     - 8,963 (8,885), 3,465 flops
     - -0.367 at sign-off (``sym_ready`` into the output slice)
     - -1.21
     - +0.059 at sign-off (shift, fast)
     - 0 (315 before the grid fix)
     - 0 after detailed route; whole-chip DRC not run
     - mean 1.911 ns; IR 7.14 mV (BIST), 2.865 mV (sign-off)
     - `<top_route_7.rst>`_
   * - partition fourth build, two ECO rounds
     - rake_partition
     - ECO rounds ``eco`` and ``eco2`` on sign-off's extraction; full ``signoff run``
     - 54,589 (54,231), 8,077 flops
     - +0.200 at sign-off
     - 0
     - +0.039 at sign-off
     - 0
     - 0 (SIGNOFF PASS, 29 checks, in a full ``signoff run --record``)
     - 1.22 (55.0%); tree 1.509 ns mean, 0.541 ns skew
     - `<partition_build_4_eco.rst>`_
   * - top seventh build, two ECO rounds
     - rake_top
     - ECO rounds ``eco`` and ``eco2`` against the partition's final views; sign-off ``--only`` reading, flat timing, own checks
     - 8,963 (8,885), 3,465 flops
     - +0.059 at sign-off; flat +0.026
     - 0
     - +0.058 at sign-off; flat +0.004
     - 0
     - 0; whole-chip DRC and LVS pass in its full run (28 checks pass; ``rtl`` fails on merged bus registers)
     - mean 1.913 ns; IR 7.14 mV (BIST), 2.865 mV (sign-off)
     - `<top_route_7_eco.rst>`_
   * - partition synthesis with a reset on ``gain_shift`` (trial)
     - rake_partition
     - synthesis and the four-state run on its netlist
     - 54,645 (54,287), 8,077 flops
     -
     -
     -
     -
     -
     -
     - `<four_state_netlist.rst>`_
   * - top eighth build, three ECO rounds
     - rake_top
     - synthesis to GDS on the partition's final views; ECO rounds ``eco``, ``eco2`` and ``eco3``; full ``signoff run --record``; own checks
     - 8,827 (8,749), 3,546 flops
     - +0.114 at sign-off (``eco3``), +0.132 (``eco4``); flat +0.019 (``eco3``)
     - 0
     - +0.052 at sign-off (``eco3``), +0.046 (``eco4``); flat +0.004 (``eco3``)
     - 0
     - 0; LVS passes on ``eco3``; ``eco3`` failed ``electrical`` (one pin), ``clocks`` (one clock pin's slew) and ``rtl`` (one merged register); ``eco4``'s full run passed 28 checks, DRC and LVS among them, and failed ``clocks`` and ``rtl`` on the same two registers
     - ``clk_core`` mean 2.004 ns (``eco3``); IR 7.19 mV (BIST)
     - `<top_route_8.rst>`_
   * - partition fifth build (fourth build's RTL and flow, 8 threads)
     - rake_partition
     - synthesis to GDS, ECO rounds ``eco`` and ``eco2``, views; full ``signoff run --record``
     - 54,589 (54,231), 8,077 flops
     - +0.137 at sign-off
     - 0
     - +0.015 at sign-off
     - 0
     - 0 (SIGNOFF PASS, 29 checks)
     - 1.22 (cell area)
     - `<partition_build_5.rst>`_
   * - top ninth build, two ECO rounds
     - rake_top
     - synthesis to GDS on the fifth partition build's views; ECO rounds ``eco`` and ``eco2`` at 30% margin; full ``signoff run --record``; own checks
     - 8,807 (8,729), 3,547 flops
     - +0.112 at sign-off (``eco2``); flat +0.112; -0.477 routed before the rounds
     - 0
     - +0.070 at sign-off (``eco2``); flat +0.052
     - 0
     - 0 (SIGNOFF PASS, 30 checks, DRC and LVS among them)
     - ``clk_core`` mean 1.775 ns; rise of ``bist_mode`` +3.189 ns setup, +0.594 ns hold at fast; partitions' registers 0.708 ns after the top's mean
     - `<top_route_9.rst>`_
   * - partition functional ECO (``eco_init``), the initialization pass ends with a read
     - rake_partition
     - 31 cells added to the fifth build's ``eco2`` and routed; full ``signoff run --record``; own checks with the ninth top
     - 54,615 (54,257) in the synthesis of the RTL, 8,077 flops
     - +0.171 at sign-off
     - 0
     - +0.015 at sign-off
     - 0
     - 0 (SIGNOFF PASS, 30 checks, ``frozen`` and DRC among them); four-state run passes on the final netlists
     - 1.22 (cell area)
     - `<partition_eco_init.rst>`_
   * - partition antenna ECO in two stages (``eco_diode``, ``eco_ant``): a diode beside each SRAM input, two port buffers to ``buf_8``, nine slowed drivers resized
     - rake_partition
     - 1,432 diodes and 1,154 nets rerouted, then 9 drivers and their 18 nets; strict antenna check of both levels' GDS; full ``signoff run --record`` at both levels
     - 54,615 (54,257) in the synthesis of the RTL, 8,077 flops
     - +0.178 at sign-off
     - 0
     - +0.015 at sign-off
     - 0
     - 0 (detailed route 1991 286 294 1 1 0, then 259 169 157 0); partition SIGNOFF PASS (30 checks); top SIGNOFF FAIL on run errors in ``lvs`` and ``drc``, 28 checks passed; strict antenna check passes at both levels (worst 200.4 and 215.9)
     - 1.22 (cell area)
     - `<antenna_strict.rst>`_
