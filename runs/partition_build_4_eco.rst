Partition, fourth build: ECO round and full sign-off
=====================================================

The fourth build's routed database (``runs/partition_build_4.rst``) had
setup met at sign-off (+0.215 ns) and missed hold by 0.088 ns at three
endpoints into the branch ring's ``A_DIN`` and ``A_ADDR``, with two
capacitance pins over. Its ECO round had routed clean and then stopped in its
antenna round (DRT-0352). This record covers the cause and fix of that stop,
the round run again, the timing views written from its database, and the
full ``signoff run`` on it.

The round is the flow's (``make .../rake_partition/eco/6_final.odb
PARTITION_WORK=build/rake_partition_b4 BACKEND_CORES=8``), with
``flow/scripts/eco_repair.tcl`` of ``d60dca1``, from the routed database and
sign-off's extraction of it.

DRT-0352 in the antenna round
-----------------------------

The round's detailed route after its incremental global route ended with 0
violations. Its antenna round then called ``repair_antennas``, whose global
reroute of the diodes' nets runs with congestion allowed (the round passes
the ECO's ``-allow_congestion`` on), and the reroute marks the guides of
the crowded gcells as congested. The detailed router reads the guides
(``GuideProcessor::readGuides``) and stops on the first congested one::

    [INFO FLW-0073] Antenna round 1 after the ECO route
    [INFO GRT-0012] Found 12 antenna violations.
    [ERROR DRT-0352] Input route guides are congested.

The round's first detailed route had taken the same overflow from the
incremental global route, which leaves its guides unflagged, and routed it
clean. So the antenna round now destroys each flagged guide and creates it
again, with the same layer, box and terminal flags, unflagged, and the
detailed router routes the overflow as it did the first time. A test of the
copy on the global-routed database (``base/5_1_grt.odb``) gave guides with
the same layer and box and the flag cleared.

The round
---------

From the log (``6_eco.log``; a second start of the same round that make
began after the script changed was stopped within its detailed route and
wrote over the first log, so the lines below were taken from the first run
while it ran, and its time from ``6_eco.time`` before that)::

    [INFO FLW-0075] 13 tie cells moved onto their pins
    [INFO FLW-0070] Before the ECO
    worst slack max -0.418
    worst slack min -0.088
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0035] Found 35 fanout violations.
    [INFO RSZ-0036] Found 32 capacitance violations.
    [INFO RSZ-0038] Inserted 77 buffers in 69 nets.
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0074] 76070 unchanged cells locked for legalization
    [INFO FLW-0071] 1180 nets changed, 1064 of them lose their wires
    [INFO DRT-0199]   Number of violations = 8961.   ... 1680, 1330, 18, 3, 3, 0
    [INFO FLW-0073] Antenna round 1 after the ECO route
    [INFO GRT-0012] Found 12 antenna violations.
    [INFO FLW-0076] 344 congested guides of the antenna repair passed on unflagged
    [INFO DRT-0199]   Number of violations = 453.    ... 43, 31, 0
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

(the setup figure before the round counts its 0.05 ns margin and its own
constraints; the setup repair took it to +0.215 ns with one buffer and four
resized cells, the hold repair to +0.051 ns.) One antenna round sufficed.
The round took 32 minutes at 8 threads (7.2 GB peak), its final report 7
minutes.

The restarted round that was stopped carried the top's new step that moves
new cells off blocks, which at that point ran at both levels and moved one
repeater (``wire42622``) off an SRAM's halo. The database here was made
without it, so the step now runs only where ``ECO_MOVE_OFF_BLOCKS`` is set,
at the top (``runs/top_route_7_eco.rst``); at the partition the legalizer
places such a cell from over any SRAM within its reach.

Sign-off on the first round
---------------------------

A full ``signoff run`` on the round's database (``-j 6``) was stopped after
1 hour 35 minutes, once the second round's database existed, with these
checks done::

    PASS  lock, design, size, structure, antenna, equiv, placement, grid, lvs,
          crossings, parasitics, corners, coverage, bench, power
    PASS  slack        78 of 78 items passed, 2529 s
    FAIL  electrical   33 of 37 items passed, 2525 s
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst place32445/X 309.9 fF (at most 300), u_lattice_engine.branch_q[12]$_DFF_P_/Q 307.3 fF (at most 300)

Hold is met in every mode at every corner, and setup too. The three pins
(``place32445/X``, ``place32444/X`` and ``branch_q[12]``'s output, 301 to
310 fF) drive long nets of the lattice engine that the round had changed and
so timed on placement estimates. Run on this round's database and
extraction, ``repair_design`` with the same 20% margin finds them among 19
capacitance pins, so a second round from the round's own extraction mends
them, as the second build's rounds did.

Second round
------------

The second round (``eco2``, from ``eco`` and sign-off's extraction of it,
30% slew and capacitance margin) had no timing to repair::

    [INFO FLW-0070] Before the ECO
    worst slack max 0.169
    worst slack min 0.034
    [INFO RSZ-0034] Found 25 slew violations.
    [INFO RSZ-0036] Found 92 capacitance violations.
    [INFO RSZ-0038] Inserted 97 buffers in 114 nets.
    [INFO FLW-0071] 1888 nets changed, 1787 of them lose their wires
    [INFO DRT-0199]   Number of violations = 9651.   ... 1483, 1235, 15, 4, 4, 0
    [INFO FLW-0073] Antenna round 1 after the ECO route
    [INFO FLW-0076] 219 congested guides of the antenna repair passed on unflagged
    [INFO DRT-0199]   Number of violations = 208.    ... 26, 15, 0
    [INFO ANT-0002] Found 0 net violations.

It took 36 minutes at 8 threads (7.1 GB peak). The flow's final report reads
setup +0.660 ns and hold +0.033 ns on its own extraction. The timing views
were written from it, one corner to a session, on sign-off's extraction of
that corner (``make views-partition``, 2 minutes); the LEF written from it
is the same file as the first round's.

.. image:: partition_routed_build4_eco2.png

The picture is the final database (``tools/layout_image.py`` on its DEF): the
sample rings and coefficient stores at the corners, the branch ring in the
middle, and the Metal5 straps across the rows.

The project's physical check on sign-off's slow extraction of ``eco2``::

    PASS  aspect                 1.491:1 (die 2270.88 by 1523.34 um, target 1.5:1 within 2%)
    PASS  utilization            55.0% (cells 1221048 um2, macros 637216 um2, core 3377565 um2; 53% within 3 points)
    FAIL  clock_tree             clk_core mean 1.509 ns, 1.379 to 1.920 ns over 8077 registers, skew 0.541 ns (mean at most 1.8 ns, skew at most 0.4 ns)

The tree is the routed database's (0.544 ns of skew before the rounds); the
skew miss stays listed in ``signoff/pending`` with its cause
(``runs/partition_build_4.rst``).

Area by stage
-------------

With the rounds (``flow/scripts/report_area.tcl``, same kinds as in
``runs/partition_build_4.rst``):

.. list-table::
   :header-rows: 1

   * - stage
     - cells (mm²)
     - utilization
     - tree
     - hold
     - repair
     - diodes
   * - detailed route (``base``)
     - 1.217
     - 54.90%
     - 0.078
     - 0.013
     - 0.089
     - 0.004
   * - first ECO round (``eco``)
     - 1.219
     - 54.95%
     - 0.078
     - 0.014
     - 0.090
     - 0.004
   * - second ECO round (``eco2``)
     - 1.221
     - 55.02%
     - 0.078
     - 0.014
     - 0.092
     - 0.004

The two rounds add 0.12 points, most of it the second round's 30% margin on
the nets that it touched; the final 55.0% is within the band of 53% within 3
points. Against the second build's final 1.275 mm² (``runs/partition_build_3.rst``,
section Area by stage), its tree stage added 0.086 mm² where the stock
tree's added 0.120 mm², its global route 0.011 mm² where the second
build's added 0.045 mm², and its two rounds 0.004 mm² where that build's
three added 0.006 mm².

Full sign-off
-------------

``signoff run`` of the configuration on ``eco2`` (``-j 6``, into
``build/signoff/rake_partition``) ran every check in 2 hours 11 minutes,
beside the top's second round and its quick sign-off reading::

    PASS  lock, design, size, structure, equiv, antenna, crossings, lvs, grid, placement
    PASS  bench        13 of 13 items passed, 4857 s
    PASS  coverage     3 of 3 items passed, 5536 s
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed, 6384 s
    PASS  slack        78 of 78 items passed, 6390 s
    PASS  corners      18 of 18 items passed, 6392 s
    PASS  drc          3 of 3 items passed, 6514 s
    PASS  power        3 of 3 items passed, 6520 s
    PASS  routing, ir, macros
    PASS  gatesim      20 of 20 items passed, 7269 s
    PASS  exceptions, constrained, clocks, sdc, rtl
    PASS  mutants      2 of 2 items passed, 7855 s
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       10 of 16 items passed, 0 s
            fail cell_area_um2: 1.221e+06, recorded as 1.275e+06 (within 2.55e+04)
            fail power_mw: 84.194, recorded as 102.1 (within 2.04)
            fail setup_slack_ns: 0.2001, recorded as 0.49519 (within 0.174)
            ...
    figures: bench_symbol_cycles=1393 synth_cells=54589 die_area_um2=3.4593e+06 core_area_um2=3.3776e+06 cell_area_um2=1.221e+06 wire_length_um=6.1612e+06 power_mw=84.194 period_ns=8.68 setup_slack_ns=0.2001 hold_slack_ns=0.039001 timed_endpoints=76753 exceptions=17 excepted_endpoints=1532 max_delays_ns=8.68
    SIGNOFF FAIL rake_partition (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the design passes: DRC, LVS, equivalence, gatesim (which
runs the staging and reseed sweep and the resets between carrier words on
this netlist with the finger table's fix), all four modes at all three
corners, IR (1.637 mV, 0.14%), power (84.2 mW), mutants (28 of 30, 93.3%;
14 of 20 in control, 70%). The one failure is ``record``: the figures in
``runs/signoff.csv`` are still the second build's, and this build moved six
of them by more than 2% (less cell area, wire and power, lower setup slack,
more timed endpoints). A run with ``--record`` renews them; it was started
at once on the same database (``build/signoff/rake_partition_rec``, ``-j 5``,
beside the top's full run and CI) and took 2 hours 3 minutes::

    PASS  lock, design, size, structure, equiv, crossings, grid, placement, bench, ...
    PASS  gatesim      20 of 20 items passed, 6869 s
    PASS  rtl          7 of 7 items passed, 6893 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_symbol_cycles=1393 synth_cells=54589 die_area_um2=3.4593e+06 core_area_um2=3.3776e+06 cell_area_um2=1.221e+06 wire_length_um=6.1612e+06 power_mw=84.194 period_ns=8.68 setup_slack_ns=0.2001 hold_slack_ns=0.039001 timed_endpoints=76753 exceptions=17 excepted_endpoints=1532 max_delays_ns=8.68
    SIGNOFF PASS rake_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

So the partition's final database is signed off, with the same figures as
the first run. Its report now stands at ``build/signoff/rake_partition``
(the first run's at ``build/signoff/rake_partition_first``), and the top's
``levels`` check passes on it (``signoff run --only levels``: 1 of 2 items,
the other being the pending row, which is removed).

Sign-off again with the top's sample packer change
--------------------------------------------------

The partition's sign-off reads the sample packer's RTL too, through the
faulty-macro bench, so after the packer's change (design review T2) the
same database was signed off again (``signoff run --record -j 5``, commit
``c8c8ba2`` and after, beside the eighth top's build and CI). It took
2 hours 10 minutes and gave the same figures::

    PASS  slack        78 of 78 items passed, 6146 s
    PASS  gatesim      20 of 20 items passed, 7215 s
    PASS  rtl          7 of 7 items passed, 7231 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.2001 hold_slack_ns=0.039001 ...
    SIGNOFF PASS rake_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bench took 49 s for its runs in this run, over the 40 s that the bench
rules allow, on a machine loaded with 15 threads on 15 cores. It took
22.6 s on a quieter machine (``signoff --only lock,design,bench`` at
``29612e2``).
