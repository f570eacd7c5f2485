Top routed to a final database
==============================

The top was rebuilt from synthesis with the flow of ``ef7a6ae`` and
``26efa48`` (synthesis with ``-nofsm``), on 4 threads, beside the partition's
rebuild (``partition_freeze_1.rst``). Its floorplan reads the partition's
placed abstract, and its tree stage, global route and detailed route read the
partition's tree-stage views (``make views-partition`` with the partition's
``4_cts.odb``), so that the top did not wait for the partition's route.
The final database was built again from the tree stage with the
partition's routed views (below); the route figures in this section are
those of the first route.

Synthesis gave 8,963 cells, 8,885 of them logic. Placement met timing
(+0.08 ns, TNS 0). After the tree and its repair the top read -0.252 ns of
setup (TNS -0.5 ns) and +0.058 ns of hold.

Global and detailed route
-------------------------

The global route finished without overflow in 3.3 minutes, with TopMetal1
over the partitions in use (15,309 of 405,694 tracks)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          504110         80062           15.88%             0 /  0 /  0
    Metal3          695945        187103           26.88%             0 /  0 /  0
    Metal4          630073         34715            5.51%             0 /  0 /  0
    Metal5          632090        111181           17.59%             0 /  0 /  0
    TopMetal1       405694         15309            3.77%             0 /  0 /  0

Antenna diodes went in front of 1,208 partition inputs and 310 gates that
the partitions drive, and the stage's antenna repair added 95 more. The
detailed route reached no violation after its ninth pass (10,370 in the
first), and two antenna rounds (53 violations, then 6) rerouted to none.
Route, antenna rounds and fill took 22 minutes (2.7 GB).

With the flow's extraction the slow corner reads -0.800 ns of setup (TNS
-2.3 ns) and -0.081 ns of hold. The worst endpoints are the scan outputs
(``scan_out[13]``, -0.80 ns) and the output slice's inputs (-0.38 ns). The
mean register arrival of ``clk_core`` is 1.577 ns at the slow corner, and
the output slice's registers are clocked 0.36 ns ahead of it.

.. image:: top_routed_4.png

The routed top: four partitions around the spine, with the south control
nets crossing the southern partitions on TopMetal1 (the flow's own
final-report image, scaled down).

ECO
---

The top's ECO round (the partition's script, with the top's route layers)
was tried three times on this run's first routed database, which was timed
with the partition's tree-stage views:

1. The incremental global route of the 1,579 rewired nets ran for over
   half an hour in maze rip-up rounds without output, and was stopped.
2. With five rounds and congestion allowed, the ECO's route reached no
   violation, but the antenna repair's own incremental route stopped on
   congestion (GRT-0232), because the script had by then set the detailed
   router's layer range, with which the global router drops TopMetal1 over
   the partitions.
3. With the global route's layers set again for each antenna repair and
   the unchanged cells locked around legalization, the round finished,
   but it left setup at -0.812 ns and hold at -0.141 ns, against -0.796 and
   -0.075 before it.

The repair itself was small (14 cells resized, 58 buffers in 39 nets, 14
hold buffers), but 1,577 nets still lost their wires with the cells
locked, which is not yet understood. The routed base database is the top's
final one (``TOP_FINAL_VARIANT``).

Final database
--------------

The first full sign-off run stopped at once on the netlist: the tree
stage's fanout split gave each new buffer the name of the net it drives,
which Yosys rejects (``split_clknet_0_clk_core_slice_0``). With the buffers
renamed (``7ac7860``), the tree stage, route and GDS ran again, now with
the partition's routed views. After the tree the top read -0.983 ns of
setup (TNS -3.8 ns) and +0.019 ns of hold. The route reached no violation
with its antenna rounds, and the final report reads -0.621 ns of setup
(TNS -3.6 ns) and -0.067 ns of hold. The mean ``clk_core`` arrival is
1.574 ns at the slow corner (1.227 to 1.743 ns).

Sign-off run
------------

``signoff run signoff/rake_top.toml --record`` (6 jobs, configuration of
``7ac7860``) read the final database and the GDS with the partition's four
copies merged. Its results, from the run's own lines::

    PASS  lock, size, design, equiv, placement, antenna, grid, coverage, bench, power,
          parasitics, corners, routing, constrained, clocks, exceptions, sdc, ir, rtl,
          gatesim, mutants
    FAIL  structure   latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_29_0
    FAIL  crossings   qualified/u_register_port.request_write: scan_out[29] takes u_register_port.request_wdata ...
    FAIL  electrical  slew/func/slow_1p08V_125C: 22 pins over; worst partition_diode_661/A 3.646 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 41 pins over; worst hold9722/X 562.9 fF (at most 300)
    FAIL  slack       setup/func/slow_1p08V_125C: -0.70532 ns, sym_ready to u_output_slice.sym_data[29]$_DFFE_PP_/D; 11 endpoints
                      output_setup/func/slow_1p08V_125C: -0.69045 ns, u_partition_2/scan_out[1] to scan_out[13]; 8 endpoints
                      hold/func/fast_1p32V_m40C: -0.048181 ns, scan_in[18] to u_partition_3/scan_in[0]; 5 endpoints
                      hold/shift/slow_1p08V_125C: -0.20616 ns, u_register_port.request_wdata[9] to u_register_block.access_wdata[9]; 35 endpoints
    FAIL  lvs         macro/rake_partition: 22 faults at the macro's edge: a wire touches its inner Metal2 at (2282.40, 157.58) ...
                      inside/rake_partition: nothing shows that this macro is clean
    FAIL  macros      lef/rake_partition: 5 differences from the LEF that the layout was made with: the obstructions on Metal1 to Metal5

Later in the same run ``ir``, ``rtl`` (6 of 6), ``gatesim`` (20 of 20),
``mutants`` and ``goals`` passed, and the run ended after 119 minutes in
SIGNOFF FAIL with 22 checks passed (total power 436.65 mW)::

    ERROR drc     2 of 3 items passed, 7116 s
                  error run: klayout exited with -9: no output; see .../drc/extra4.log
                  note: density was not checked
    FAIL  levels  rake_partition: build/signoff/rake_partition/report.json says FAIL

One of the deck's extra-rule runs on the whole chip's GDS was killed with
no output after nearly two hours, so the top's DRC is not judged; its
other items passed. ``levels`` follows from the partition's own verdict.
The run's figures are the top's rows in ``runs/signoff.csv``.

Structure and crossings are configuration gaps, and both pass with the
entries added after the run (``--only structure,crossings``, 7 of 7 and 19
of 19 items): the lockup latch is listed under ``[[allow]]``, and the last
register of the ``clk_reg`` chain, which drives ``scan_out[29]`` directly,
is a listed crossing of scheme ``other``.

The LVS and LEF failures have one cause. The top was placed and routed
against the partition's placed abstract, whose obstructions cover only the
core (x from 10.08 to 2,260.8 um), while the routed partition has wires up
to 7 um beyond the core (its routed abstract blocks x from 3.2 to 2,264.3
um). The top's router laid Metal2 in that margin, against the partition's
own wires. A trial with both abstracts blocking the whole outline made the
top's global route fail on congestion (GRT-0116) in the channels, so the
abstracts are unchanged at this commit. The next step is an abstract that
blocks the routed extent, placed and routed views alike, so that the top is
built and signed off against the same LEF. ``inside/rake_partition`` needs
the partition's own sign-off to pass first.

Own checks
----------

On the final databases and netlists, the top's 30 scan chains shift
(``dft-scan-top``, the partitions' chains included), the four-state run
and BIST through the TAP pass (the faulty macro shows as fail map
``04000``), and static IR with every macro in BIST stays within 9.6 mV on
every rail (worst 8.45 mV, the top's VSS). The physical check passes the
partition and fails the top::

    FAIL  clock_tree     clk_core mean 2.563 ns, 2.187 to 2.937 ns over 3334 registers, skew 0.751 ns (mean at most 2.0 ns)
    FAIL  symbol_budget  worst sym_data[14] at 3.815 ns from the clk_core pin (budget 2.777 ns); output slice clocked at 2.882 to 2.900 ns

The flow's final report reads a mean of 1.574 ns on the same database, so
the two disagree by about a nanosecond; which one is right is not yet
checked.

Flat timing
-----------

The project's flat check (``make -f flow/own_checks.mk check-flat-timing``,
both levels' sign-off netlists and SPEF) fails::

    mode            WNS          TNS  fails  boundary       WNS        TNS  fails  boundary       WNS        TNS  fails  boundary
    func         -1.557     -256.041    657    -0.353    -1.103     -9.558     21    -0.972    -0.613    -10.382    132    -0.613
    shift         0.176        0.000      0     1.105    -1.910    -79.110     96    -0.972    -0.927    -48.653    171    -0.613
    FAIL flat_timing: setup WNS -1.557 ns, hold WNS -1.910 ns over 4 modes; func/slow: 3534 drivers without parasitics; ...

The columns are setup at the slow corner, then hold at the slow and the
fast corner, each with the worst path across the partition boundary. The
setup misses are the partitions' own (the ``a_source`` paths) and appear
in all four copies. The worst boundary hold path runs from the BIST
controller's ``command_out[13]`` into ``u_partition_2``'s collar (-0.972 ns
at the slow corner), which the top, timed with the partition's Liberty view,
does not see. The check also finds 3,534 drivers without parasitics in the
flat netlist, which on its own makes it fail. All but one of them are the
outputs of the tree builder's dummy load cells (``clkload*``, 864 in each
partition copy and 77 at the top), which drive no net; the last is
``place8559/X``. The check should pass over outputs that drive no net; it
is unchanged at this commit.

.. list-table::
   :header-rows: 1

   * - stage (4 threads)
     - wall time
     - peak memory
   * - clock trees and repair
     - 1.8 min
     - 0.7 GB
   * - global route
     - 3.3 min
     - 1.3 GB
   * - detailed route, antenna rounds, fill
     - 22 min
     - 2.7 GB
   * - final report
     - 1.3 min
     - 1.0 GB
