Own checks on the third ECO rounds of both levels
=================================================

The project's own checks ran on the final databases of both levels, the
partition's third ECO round (``partition_build_2_eco.rst``) and the top's
third ECO round (``top_route_6.rst``), with the checkout at ``1cdedfe``.
These are the reference figures for the partition's new clock tree, which
is being built now.

.. list-table::
   :header-rows: 1

   * - level
     - database (SHA-256, first 16)
     - sign-off run read
   * - rake_partition
     - ``build/rake_partition/results/ihp-sg13g2/rake_partition/eco3/6_final.odb``
       (``3136fc3e916544af``)
     - ``build/so_part_final``, full run, SIGNOFF PASS (29 checks)
   * - rake_top
     - ``build/rake_top/results/ihp-sg13g2/rake_top/eco3/6_final.odb``
       (``5fc1df943d840d81``)
     - ``build/so_top_eco3``, ``--only`` run, slack fails (hold)

Both sign-off runs read these databases, and the top's ran on the
partition's routed views (``abstract_routed``, slow view ``fc5331b5dcfd6988``),
which the top's physical check reads as well. The partition's extraction in
``build/so_part_final`` matches the hand-off's (``build/so_part_eco3``)
line for line below the SPEF header.

The layout checks ran in one make call, one target after the other (43
minutes, at most 3 threads)::

    make -k -f flow/own_checks.mk own-checks-layout CHECKS_WORK=$PWD/build/h_own/layout \
      SIGNOFF_OUT=$PWD/build/h_own/signoff TOP_GDS=$PWD/build/handoff/rake_top/gds/rake_top.gds

``build/h_own/signoff`` holds two links, ``rake_partition`` to
``build/so_part_final`` and ``rake_top`` to ``build/so_top_eco3``, so
flat timing read sign-off's netlists (``layout/final.v``) and extraction of
both levels, and the physical check their slow-corner SPEF. The top's third
round has no GDS in its results folder, so the wide-metal check read the
hand-off's ``build/handoff/rake_top/gds/rake_top.gds``
(``4748256f68e5cffe``), which the hand-off streamed from the round's DEF
with the partition's third-round GDS.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - verdict
   * - flat timing, setup at slow
     - -0.747 ns, TNS -14.39 ns, 43 endpoints (func, capture, bist)
     - 0
     - FAIL
   * - flat timing, hold at slow
     - -1.978 ns, TNS -79.62 ns, 46 endpoints (shift)
     - 0
     - FAIL
   * - flat timing, hold at fast
     - -0.945 ns, TNS -40.44 ns, 71 endpoints (shift)
     - 0
     - FAIL
   * - static IR with BIST, partition fed as ``u_partition_0``
     - VDD 2.67 mV, VSS 7.04 mV
     - 9.6 mV (0.8%)
     - PASS
   * - static IR with BIST, partition fed as ``u_partition_1``
     - VDD 6.71 mV, VSS 2.79 mV
     - 9.6 mV
     - PASS
   * - static IR with BIST, top
     - no figure, PSM-0069 on VDD and VSS (20,000 open shapes or pins each)
     - 9.6 mV
     - FAIL
   * - partition aspect
     - 1.491:1
     - 1.5:1 within 2%
     - PASS
   * - partition utilization
     - 56.6%
     - 53% within 3 points
     - FAIL
   * - partition clock tree
     - mean 3.128 ns, skew 0.758 ns (2.711 to 3.470 ns, 7,635 registers)
     - mean 1.8 ns, skew 0.4 ns
     - FAIL
   * - top aspect
     - 1.298:1
     - 1.3:1 within 2%
     - PASS
   * - channels
     - 39.84 um on both rows
     - 40 um
     - PASS
   * - top clock tree
     - mean 1.705 ns, skew 0.557 ns (1.245 to 1.802 ns, 3,334 registers)
     - mean 2.0 ns
     - PASS
   * - symbol budget
     - ``sym_data[2]`` at 2.193 ns
     - 2.777 ns
     - PASS
   * - wide metal, TopMetal2 and TopMetal1
     - 0 places wider than 30 um on each
     - 30 um
     - PASS
   * - scan shift, partition netlist
     - 6 chains of 1,272 and 1,273
     - every chain shifts
     - PASS
   * - scan shift, top and partition netlists
     - 30 chains, longest 1,273
     - every chain shifts
     - PASS
   * - BIST through the TAP, clean macros
     - status 0x000003, fail map 00000
     - pass
     - PASS
   * - BIST through the TAP, faulty macro
     - status 0x010001, fail map 04000
     - the faulty macro reported
     - PASS
   * - four-state run on the netlists
     - outputs known from reset on for 6 periods
     - no unknown control output
     - PASS

The make call ended with status 2, because ``check-ir`` and
``check-physical`` failed. The top passed every physical target and the
partition failed two of them.

Flat timing
-----------

The check's table::

                       setup at slow (ns)                      hold at slow (ns)                     hold at fast (ns)
    mode            WNS          TNS  fails  boundary       WNS        TNS  fails  boundary       WNS        TNS  fails  boundary
    func         -0.747      -14.390     43    -0.747    -1.129     -8.063     14    -0.728    -0.648     -7.669     43    -0.545
    shift         0.264        0.000      0     1.481    -1.978    -79.624     46     0.407    -0.945    -40.435     71    -0.125
    capture      -0.747      -14.390     43    -0.747    -1.129     -4.965      6     0.407    -0.648     -4.048     31    -0.125
    bist         -0.747      -14.390     43    -0.747    -1.129     -8.063     14    -0.728    -0.648     -7.669     43    -0.545
    FAIL flat_timing: setup WNS -0.747 ns, hold WNS -1.978 ns over 4 modes; setup WNS -0.747 ns in func at slow; hold WNS -1.978 ns in shift at slow

Every driver with a load had parasitics (``unannotated_drivers 0`` in all
eight sessions). The misses fall into three groups.

Most of them come from the port budgets. The top's SDC places each port
delay at the register nearest the mean ``clk_core`` arrival
(``at_mean_arrival``). Flat, that mean covers the 30,540 registers of the
four partitions as well as the top's 3,334, and with the partition's tree
at 3.1 ns of insertion the chosen register is a partition's
(``u_partition_2/u_finger_table.g_lattice[31].pending_entry[3]`` at the
slow corner, clocked at 4.081 ns late and 3.619 ns early, against the top's
own mean of 1.705 ns). Every input is then launched about 2 ns late and
every output is required about 2 ns late. All 20 setup paths in the
``func`` report start at an input (``scan_in``, ``smp_data``), and the
worst runs from ``scan_in[3]`` through the top's hold buffers into
``u_partition_0``, -0.747 ns flat against +1.839 ns at
``u_partition_0/scan_in[3]`` in the top's sign-off. The output hold misses
(``scan_out[24]`` to ``scan_out[28]`` and ``fng_ready`` in func, the
``sym_*`` ports in shift, down to -1.978 ns) are the same offset on the
other side, here ``sym_data[11]`` in shift at the slow corner::

    3.619 ^ u_partition_2/u_finger_table.g_lattice[31].pending_entry[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    3.669   clock uncertainty
    3.669   output external delay
    -1.978   slack (VIOLATED)

The partition's new tree addresses this cause. Once the partition's
registers land within 0.5 ns of the top's, as the specification plans, the
reference arrival comes down with them.

The worst boundary hold in func and bist is the release of the partition's
reset synchronizer, from ``u_core_reset_sync.synced`` into
``u_partition_N/u_reset_sync.meta`` and ``.synced`` (``RESET_B``), -0.728
ns at slow and -0.545 ns at fast on ``u_partition_2``, 8 endpoints. The
launch is at 1.621 ns on the spine and the capture at 4.302 ns inside the
partition. The partition's constraints give ``rst_n`` no hold check,
because it is released through this synchronizer (constraints document,
section Asynchronous resets), but flat timing reads only the top's SDC,
which has no such exception at the partition's pin. The partition's views
carry a setup arc on ``rst_n`` and no hold arc, so the top's sign-off does
not time this check at all.

The worst boundary hold in shift and capture runs from the finger link's
``u_finger_unit.u_east_stage.out_data[32]`` into
``u_partition_1/u_finger_table.word_count[0]``, -0.125 ns at fast. The top
register is clocked at 0.776 ns and the partition register at 2.102 ns.
The top's sign-off sees the same path at ``u_partition_1/upd_first`` with
+0.032 ns, so the views' hold arc at that pin is 0.157 ns more optimistic
than the flat path. The reports do not show which part of the arc the
difference lies in.

Boundary paths side by side
---------------------------

Flat timing names the worst path through a partition's pins (the check's
``FLAT_PATH *_boundary`` lines). The top's sign-off times the partitions as
Liberty cells, and its figures are taken from the per-endpoint slack table
``sta.tsv`` of each mode and corner under ``build/so_top_eco3/timing``
(worst path per endpoint, endpoint or startpoint on a partition pin). Its
``setup.rpt`` holds 5 paths per group and no boundary path, while
``hold.rpt`` at the fast corner holds the ``scan_in[11]`` path. Setup is
at the slow corner. All slacks are in ns.

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - flat timing, startpoint to endpoint
     - flat
     - top's sign-off, startpoint to endpoint
     - sign-off
   * - func
     - setup
     - ``scan_in[3]`` to ``u_partition_0/u_lattice_engine.a_source[409]$_DFFE_PP_/SCD``
     - -0.747
     - ``u_partition_3/upd_ready`` to ``u_finger_unit.u_east_stage.out_data[3]$_DFFE_PP_/D``
     - +0.241
   * - func
     - hold, slow
     - ``u_core_reset_sync.synced$_DFF_PN0_/Q`` to ``u_partition_2/u_reset_sync.meta$_DFF_PN0_/RESET_B``
     - -0.728
     - ``u_sample_packer.east_bus[56]$_DFF_PN0_/Q`` to ``u_partition_3/smp_wr_data[45]``
     - +0.425
   * - func
     - hold, fast
     - the same reset path
     - -0.545
     - ``scan_in[11]`` to ``u_partition_1/scan_in[5]``
     - -0.062
   * - shift
     - setup
     - ``rst_core_n`` to ``u_partition_3/u_finger_table.g_lattice[21].active_enable$_DFF_PN0_/RESET_B``
     - +1.481
     - ``rst_core_n`` to ``u_partition_3/rst_n``
     - +4.480
   * - shift
     - hold, slow
     - ``u_finger_unit.u_east_stage.out_data[32]$_DFFE_PP_/Q`` to ``u_partition_1/u_finger_table.word_count[0]$_DFFE_PN0P_/D``
     - +0.407
     - ``u_sample_packer.east_bus[56]$_DFF_PN0_/Q`` to ``u_partition_3/smp_wr_data[45]``
     - +0.425
   * - shift
     - hold, fast
     - the same finger link path
     - -0.125
     - ``scan_in[11]`` to ``u_partition_1/scan_in[5]``
     - -0.062
   * - capture
     - setup
     - as in func
     - -0.747
     - as in func
     - +0.241
   * - capture
     - hold, slow
     - the finger link path of shift
     - +0.407
     - as in func
     - +0.425
   * - capture
     - hold, fast
     - the finger link path of shift
     - -0.125
     - as in func
     - -0.062
   * - bist
     - setup
     - as in func
     - -0.747
     - as in func
     - +0.241
   * - bist
     - hold, slow
     - as in func
     - -0.728
     - as in func
     - +0.425
   * - bist
     - hold, fast
     - as in func
     - -0.545
     - as in func
     - -0.062

To compare like with like we timed each named path in the other analysis
as well, flat in extra sessions of the check's own script on the same
inputs (``build/h_own/boundary``), and through the views from ``sta.tsv``:

.. list-table::
   :header-rows: 1

   * - path (func unless named)
     - corner
     - flat
     - top's sign-off
   * - ``scan_in[3]`` into ``u_partition_0``, setup
     - slow
     - -0.747
     - +1.839
   * - ``u_partition_3`` ``upd_ready`` register to ``out_data[3]``, setup
     - slow
     - +0.144
     - +0.241
   * - ``scan_in[11]`` into ``u_partition_1``, hold
     - fast
     - +0.750
     - -0.062
   * - ``east_bus[56]`` into ``u_partition_3`` ``smp_wr_data[45]``, hold
     - slow / fast
     - +0.472 / +0.060
     - +0.425 / +0.057
   * - ``out_data[32]`` into ``u_partition_1`` ``upd_first``, hold in shift
     - slow / fast
     - +0.407 / -0.125
     - +0.778 / +0.032
   * - ``u_core_reset_sync.synced`` into ``u_partition_2`` ``rst_n``, hold
     - slow
     - -0.728
     - not timed (no hold arc)

The top's only sign-off miss, ``scan_in[11]``, passes flat by +0.750 ns,
but only because its zero minimum input delay sits at the late partition
register (1.713 ns at the fast corner). On the sample bus the two analyses
agree within 0.05 ns, and on the finger link they differ by 0.157 ns at the
fast corner.

Static IR with BIST on all macros
---------------------------------

::

    rake_partition fed as u_partition_0 VDD     2.67 mV   0.22%  (limit 9.6 mV)
    rake_partition fed as u_partition_0 VSS     7.04 mV   0.59%  (limit 9.6 mV)
                                 power 139.0 mW, macros 34.5 mW
    rake_partition fed as u_partition_1 VDD     6.71 mV   0.56%  (limit 9.6 mV)
    rake_partition fed as u_partition_1 VSS     2.79 mV   0.23%  (limit 9.6 mV)
    rake_top                     VDD  grid not connected, 20000 open shapes or pins
    rake_top                     VSS  grid not connected, 20000 open shapes or pins
                                 power 589.5 mW with four partitions
    FAIL ir_bist: rake_top: [ERROR PSM-0069] Check connectivity failed on VDD.; rake_top: [ERROR PSM-0069] Check connectivity failed on VSS.; rake_top VDD grid has 20000 opens; rake_top VSS grid has 20000 opens

The partition passes. The top's third round still has the split TopMetal2
trunks whose outer straps are islands (``top_power_grid.rst``), so its
grid walk fails and there is no figure. The redrawn grid of that record,
with every strap on vias of its own, is in the flow but not in this
database.

Physical targets
----------------

::

    PASS  aspect                 1.491:1 (die 2270.88 by 1523.34 um, target 1.5:1 within 2%)
    FAIL  utilization            56.6% (cells 1274983 um2, macros 637216 um2, core 3377565 um2; 53% within 3 points)
    FAIL  clock_tree             clk_core mean 3.128 ns, 2.711 to 3.470 ns over 7635 registers, skew 0.758 ns (mean at most 1.8 ns, skew at most 0.4 ns)
    FAIL physical rake_partition: utilization, clock_tree
    PASS  aspect                 1.298:1 (die 4622.08 by 3560.76 um, target 1.3:1 within 2%)
    PASS  channels               4 partitions, u_partition_0-u_partition_1 39.84, u_partition_2-u_partition_3 39.84 um (at most 40 um)
    PASS  clock_tree             clk_core mean 1.705 ns, 1.245 to 1.802 ns over 3334 registers, skew 0.557 ns (mean at most 2.0 ns)
    PASS  symbol_budget          worst sym_data[2] at 2.193 ns from the clk_core pin (budget 2.777 ns); output slice clocked at 1.245 to 1.272 ns, mean 1.705, window 0.50
    PASS physical rake_top

The partition's tree fails the limits of the specification (section
Levels, clocks and modes) by 1.328 ns of mean and 0.358 ns of skew, as
expected of the old tree. Its utilization is 3.6 points over the target,
0.6 points past the band, from the tree, the repairs, the ECO buffers and
the diodes (52% placed).

Wide metal
----------

::

    PASS wide metal on 134/0 (slits 134/24) in /work/main/build/handoff/rake_top/gds/rake_top.gds (top cell rake_top): 0 places wider than 30 um
    PASS wide metal on 126/0 (slits 126/24) in /work/main/build/handoff/rake_top/gds/rake_top.gds (top cell rake_top): 0 places wider than 30 um

Netlist checks
--------------

These were not run again. Their run (``make -f flow/own_checks.mk -j3
own-checks-netlist DFT_WORK=/work/main/build/h_handoff/dft``, 32:43
minutes, exit status 0) wrote the netlists afresh from the same two
databases into ``build/h_handoff/dft/netlists``. Both match sign-off's
``layout/final.v`` of ``build/so_part_final`` and ``build/so_top_eco3``
byte for byte. The chain order came from each level's
``scan_chains.rpt`` of the ``base`` variant. The logs, under
``build/h_handoff/dft``:

.. list-table::
   :header-rows: 1

   * - run
     - log
     - result
   * - scan shift, partition
     - ``scan/rake_partition/scan_shift.log``
     - 6 chains of 1,273, 1,273, 1,273, 1,272, 1,272, 1,272 registers (7,635), each measured at its length, ``SCAN PASS: 6 chains, longest 1273``
   * - scan shift, top with four partitions
     - ``scan/rake_top/scan_shift.log``
     - 30 chains, 24 of 1,272 or 1,273 and 6 of 569 or 570, one lockup latch, each measured at its length, ``SCAN PASS: 30 chains, longest 1273``
   * - BIST through the TAP, clean
     - ``bist/netlist/bist.log``
     - ``MBIST_STATUS 000003 after 15 polls, about 1934 tck cycles``, ``BIST PASS: done 1 pass 1 fail map 00000``
   * - BIST through the TAP, bit 17 of coefficient store 1 of ``u_partition_2`` stuck at 0
     - ``bist/netlist_faulty/bist.log``
     - ``MBIST_STATUS 010001``, ``BIST PASS: done 1 pass 0 fail map 04000``
   * - four-state run
     - ``four_state/netlist/four_state.log``
     - ``FOUR-STATE PASS: outputs known from reset on for 6 periods``

Both scan runs warn that the chain table is shorter than the bench's
128-word array (``$readmemh``), which is expected for 6 and 30 chains.

Before and after
----------------

Against ``own_checks_2.rst`` (the partition's first ECO round and the top's
fifth route):

.. list-table::
   :header-rows: 1

   * - figure
     - second build
     - third ECO rounds
   * - flat setup WNS
     - -1.090 ns (partition's own ``row_q[64]`` path)
     - -0.747 ns (``scan_in[3]`` into ``u_partition_0``)
   * - flat hold WNS
     - -1.965 ns
     - -1.978 ns
   * - flat boundary hold, func, slow / fast
     - -0.978 / -0.671 ns (BIST commands)
     - -0.728 / -0.545 ns (reset synchronizer)
   * - static IR, partition, worst rail
     - 7.08 mV
     - 7.04 mV
   * - static IR, top, VDD / VSS
     - 7.55 / 8.63 mV (solid trunks)
     - grid not connected (split trunks)
   * - partition utilization
     - 56.5%
     - 56.6%
   * - partition tree, mean / skew
     - 3.118 / 0.763 ns (no limit then)
     - 3.128 / 0.758 ns (limits 1.8 / 0.4 ns)
   * - top tree mean, symbol output
     - 1.714 ns, 2.204 ns
     - 1.705 ns, 2.193 ns
   * - netlist checks
     - all pass
     - all pass

Not run
-------

The bad-input runs of the layout checks (``own-checks-layout-bad``,
``check-flat-timing-bad-final``) and the checks on RTL (``own-checks-rtl``)
were not run in this round. The netlist checks were read, not repeated.
The top's static IR has no figure. The whole-chip DRC was not run, so the
wide-metal check stands alone for TopMetal1 and TopMetal2. The
partition's new tree was not checked here.
