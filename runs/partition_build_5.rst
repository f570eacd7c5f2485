Partition, fifth build: the fourth build's RTL and flow again, at 8 threads
==========================================================================

The fourth build's databases were no longer on the build machine, so the
partition is built again (``PARTITION_WORK=build/rake_partition``,
``make backend-partition NUM_CORES=8 BACKEND_CORES=8``, as ``make signoff``
runs it) from the RTL and flow that it was built from, unchanged since. The
fourth build ran its placement and tree at 4 threads and its routes at 8.
This one runs every stage at 8, so it is a new database and needs its own
ECO rounds and sign-off run, and the figures of the fourth build's records
do not carry over.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - fourth build
     - fifth build
   * - synthesis
     - 54,231 logic cells, 8,077 flops
     - the same
   * - tree stage (4_1_cts)
     - 8 min 52 s (4 threads)
     - 6 min 9 s, setup -0.463 ns, hold +0.050 ns on the stage's estimate
   * - global route with repair
     - 38 min 58 s; setup -0.142 ns, hold +0.019 ns
     - 25 min 49 s; setup -0.135 ns, hold -0.098 ns
   * - detailed route
     - 2 h 53 min, 17 passes and two antenna rounds
     - 1 h 36 min (5.9 GB), 20 passes and two antenna rounds
   * - flow's final report (its own extraction)
     -
     - setup +0.643 ns, hold -0.071 ns

The detailed route's violations after each pass, then after each of the two
rounds of antenna repair (146 diodes, then 6)::

    48423 27003 25189 1364 171 32 32 8 8 7 7 3 3 2 2 2 1 1 1 0
    repair 1: 4501 648 508 38 9 9 0
    repair 2: 166 52 43 0
    [INFO ANT-0002] Found 0 net violations.

First ECO round
---------------

The round (``eco``, 0.05 ns setup and hold margin, 20% slew and capacitance
margin, on sign-off's extraction of ``base``) read small misses and mended
them with sizing, 77 buffers for design rules and 26 hold buffers::

    [INFO FLW-0075] 55 tie cells moved onto their pins
    [INFO FLW-0070] Before the ECO
    worst slack max -0.027
    worst slack min -0.065
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0036] Found 17 capacitance violations.
    [INFO RSZ-0038] Inserted 77 buffers in 66 nets.
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 26 hold buffers.
    [INFO FLW-0071] 1481 nets changed, 1378 of them lose their wires
    DRT violations: 8720 1594 1348 13 1 1 1 1 0
    antenna round 1: 517 81 62 3 3 0
    antenna round 2: 73 55 34 0

It took 33 minutes at 8 threads (7.2 GB peak).

The flow's final report of the round reads setup +0.586 ns and hold
+0.030 ns on its own extraction.

Second ECO round
----------------

The second round (``eco2``, from ``eco`` and sign-off's extraction of it,
30% slew and capacitance margin) starts with timing met on that extraction
and mends design rules::

    [INFO FLW-0070] Before the ECO
    worst slack max 0.153
    worst slack min 0.047
    [INFO RSZ-0034] Found 31 slew violations.
    [INFO RSZ-0036] Found 71 capacitance violations.
    [INFO RSZ-0039] Resized 17 instances.
    [INFO RSZ-0038] Inserted 76 buffers in 86 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0071] 2015 nets changed, 1936 of them lose their wires
    DRT violations: 7640 1300 1025 21 1 1 0
    antenna round 1: 568 21 24 0

It took 17 minutes at 8 threads (7.1 GB peak). The flow's final report
reads setup +0.580 ns and hold +0.033 ns on its own extraction. The timing
views are written from it, one corner to a session, on sign-off's
extraction of that corner (``make views-partition``).

.. image:: partition_routed_build5_eco2.png

The picture is the final database (``tools/layout_image.py`` on its DEF): the
sample rings and coefficient stores at the corners, the branch ring in the
middle and the Metal5 straps across the rows, as in the fourth build.

Sign-off
--------

The full ``signoff run --record`` of the final database (``-j 6``, beside
the top's back end and sign-off, 1 h 30 min; report in
``build/signoff/rake_partition``) passed::

    PASS  slack        78 of 78 items passed
    PASS  electrical   37 of 37 items passed
    PASS  clocks       20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_symbol_cycles=1393 synth_cells=54589 die_area_um2=3.4593e+06 core_area_um2=3.3776e+06 cell_area_um2=1.2215e+06 wire_length_um=6.2372e+06 power_mw=84.718 period_ns=8.68 setup_slack_ns=0.13672 hold_slack_ns=0.015274 timed_endpoints=76742 exceptions=17 excepted_endpoints=1520 max_delays_ns=8.68
    SIGNOFF PASS rake_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with every other check passing as well (lock, design, size, placement,
structure, antenna, equiv, crossings, grid, power, routing, macros, ir,
coverage, bench, parasitics, corners, constrained, exceptions, sdc, goals).
The run wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth build
     - fifth build
   * - setup slack, all modes and corners
     - +0.200 ns
     - +0.137 ns
   * - hold slack, all modes and corners
     - +0.039 ns
     - +0.015 ns
   * - cell area
     - 1.22105 mm²
     - 1.22154 mm²
   * - wire length
     - 6.161 m
     - 6.237 m
   * - power
     - 84.19 mW
     - 84.72 mW

The mutant set on this netlist leaves the same survivors as before (4 and
13 of the general set, 93 to 96, 106 and 108 of the control set, listed in
``runs/open_items.rst``), and sign-off judged mutant 10 equivalent, so 27 of
30 and 14 of 20 are caught, at 90% and 70% against 85% and 70%.

The partition's own checks ran on this build beneath the ninth top (run
record "Top, ninth build", section Own checks): tree mean 1.517 ns with
0.487 ns of skew (listed), IR with BIST at most 2.75 mV, scan shift through
its six chains, and the four-state run on its netlist, which still fails
(listed).

A run with the release bars, ``signoff run signoff/rake_partition.toml
--release -j 6`` on the same database (started at ``b9d5bff``,
``build/signoff14/partition_release``, 100 minutes beside a detailed route),
also passes, its figures equal to the recorded ones::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rake_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release of over 10,000 cells sign-off leaves out the kit's extra DRC
rules, which the full run above passed. The bench's runs took 50 s there,
over the 40 s that sign-off advises.
