Partition, fourth build: macro clock lead, route and sign-off reading
=====================================================================

The fourth build (``PARTITION_WORK=build/rake_partition_b4``) is synthesized
and placed from the RTL with every change up to ``c81c401`` (byte copies of
``row_q``, the finger table's staging and reseed fix), at 4 threads. Its first
global route stopped on GRT-0232 (``runs/partition_build_3.rst``). This record
covers the cause of that stop, the tree that was rebuilt for it, and the
route and sign-off reading of the result. The flow is that of ``6668140``:
tree stage at 4 threads, global and detailed route at 8.

Cause of GRT-0232
-----------------

The stopped run's hold repair at global route went on for 720 passes with its
worst endpoint fixed at one pin::

          0 |       0 |       0 |            0 |    +0.0% |  -0.549 | -72.432 | u_coef_store.g_macro[1].u_sram.u_macro/A_DIN[44]
         60 |       0 |      98 |            0 |    +0.1% |  -0.235 | -55.500 | u_coef_store.g_macro[1].u_sram.u_macro/A_DIN[44]
        720 |       0 |       1 |            0 |    +0.5% |  -0.235 |  -0.840 | u_coef_store.g_macro[1].u_sram.u_macro/A_DIN[44]

and its incremental route then found the hold cells piled at the macros' pin
edges. The path at the tree stage, fast corner::

     0.997   u_coef_store.g_macro[1].mem_wdata[44]$_SDFF_PN0_/CLK
     1.476 ^ u_coef_store.g_macro[1].u_sram.u_macro/A_DIN[44]
     1.184   clock network delay to A_CLK
     0.356   library hold time
    -0.107   slack (VIOLATED)

The SRAM's data inputs need 0.36 ns of hold at the fast corner and 1.05 ns at
the slow one, and its clock pin arrived 0.19 ns after the register that
writes it. The tree's balancing had treated each macro clock pin like a
gated branch and padded it up to the register mean: three or four
``sg13g2_buf_4`` in series in front of every macro (the branch ring's
``A_CLK`` went from 1.013 ns at its tree buffer to 1.817 ns on the
platform's clock wire). The third build's sign-off misses (-0.178 ns hold
into the branch ring's ``A_DIN``) are the same class.

Tree, three trials at the tree stage
------------------------------------

The macros are now aimed 0.3 ns before the register mean, since their reads
take 6.4 ns of the 8.68 ns period at the slow corner and an early clock pin
helps both the read path and the write hold (``flow/scripts/cts_repair.tcl``).
Figures are the stage report's register arrivals at the slow corner (Metal4
and Metal5 clock wire) and its hold buffers:

.. list-table::
   :header-rows: 1

   * - trial
     - mean / 99% / max (ns)
     - hold buffers
     - reading
   * - balanced to the mean (session before)
     - 1.475 / 1.619 / 1.748
     - 476
     - macros 0.19 ns late against their writers at the fast corner
   * - macros aimed 0.3 ns early
     - 1.479 / 1.814 / 1.931
     - 490
     - 70 registers of the gain gate at 1.70 ns
   * - as above, each macro on a buffer of its own
     - 1.475 / 1.619 / 1.748
     - 397
     - kept

In the second trial a coefficient store's clock pins, no longer behind a
balancing buffer, sat directly on a tree net (``net41667``) with four gain
gate copies and two leaf buffers; its slew rose to 0.6 ns and the eight gate
copies behind ``clkbuf_leaf_8_clk_core`` came 0.2 ns later. Making that leaf
buffer ``sg13g2_buf_16`` changed nothing (1.298 against 1.293 ns at its
output, since the delay is in the upper net), and that change was dropped.
Each macro now gets one buffer of its own in the first balancing pass,
whatever its arrival. The macro clock pins then land at 1.02 to 1.20 ns
against a register mean of about 1.33 ns on the same estimate.

Global route
------------

The first route converged with no overflow (171 s), and the repair after it
reached the incremental route without GRT-0232::

    Total          2407037        833864           34.64%             0 /  0 /  0
    [INFO RSZ-0046] Found 528 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.276 | -27.349 | u_coef_store.g_macro[1].u_sram.u_macro/A_DIN[43]
        490 |       0 |      67 |            0 |    +0.3% |   0.010 |   0.000 | u_sample_rings.g_ring[0].u_ring.u_macro/A_DIN[44]
    [INFO GRT-0012] Found 0 antenna violations.
    worst slack max -0.142
    tns max -0.5
    worst slack min 0.019

The stage took 39 minutes. On the global route's parasitics the register
arrivals spread wider than at the tree stage::

    [INFO FLW-0070] Register clock arrival, slow: 8077 registers, mean 1.680 ns, min 1.548, 1% 1.559, 99% 2.097, max 2.178

Detailed route
--------------

Detailed routing ran from that global route at 8 threads, beside the top's
route at 4, in 2 h 53 min (5.7 GB). Violations after each pass, then after
each of the two rounds of antenna repair (194 diodes for 88 nets, then 9
for 6)::

    50280 26709 25738 1572 222 194 193 187 186 186 184 36 6 6 1 1 0
    repair 1: 5290 976 765 67 5 5 1 1 0
    repair 2: 554 151 131 18 18 ... 0
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Stage times: tree 8 min 52 s (4 threads), global route with repair 38 min
58 s, detailed route 2 h 52 min 37 s, fill 8 s (8 threads).

Sign-off's reading, before any ECO round
----------------------------------------

``signoff run`` of a copy of the configuration pointed at the fourth
build's routed database (``base/6_final``), with ``--only
parasitics,slack,electrical,antenna,clocks,grid,ir,routing,drc,lvs,equiv``,
8 threads, into ``build/so_b4``::

    PASS  antenna      1 of 1 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  grid         7 of 7 items passed, 191 s
    PASS  parasitics   3 of 3 items passed, 361 s
    FAIL  electrical   29 of 37 items passed, 361 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _42969_/Y 364.9 fF (at most 300), u_lattice_engine.branch_q[12]$_DFF_P_/Q 305.3 fF (at most 300)
    FAIL  slack        72 of 78 items passed, 365 s
            fail hold/func/slow_1p08V_125C: -0.087963 ns (at least 0), u_despreader.branch_re[4][9]$_DFF_P_/Q to u_branch_ring.u_macro/A_DIN[25]; 3 of 17049 endpoints miss, by 0.1386 ns in all
            fail hold/func/fast_1p32V_m40C: -0.061649 ns (at least 0), u_despreader.lattice[5]$_DFFE_PN0P_/Q to u_branch_ring.u_macro/A_ADDR[8]; 8 of 17049 endpoints miss, by 0.2603 ns in all
    PASS  clocks       20 of 20 items passed, 808 s
    PASS  routing      6 of 6 items passed, 884 s
    PASS  lvs          12 of 12 items passed, 1477 s
    PASS  ir           2 of 2 items passed, 1699 s
    PASS  drc          3 of 3 items passed, 4718 s
    figures: wire_length_um=6.1383e+06 period_ns=8.68 setup_slack_ns=0.21473 hold_slack_ns=-0.087963

Setup is met in every mode at every corner (+0.215 ns). DRC and LVS pass. Equivalence passes, so the
finger table's staging and reseed fix is now in a routed netlist that
matches the RTL. The hold misses are the same class as the third build's,
smaller: the branch ring's clock pin lands at 1.365 ns on the extraction,
against 1.057 ns on the tree stage's estimate.

The project's physical check on this extraction::

    PASS  aspect                 1.491:1 (die 2270.88 by 1523.34 um, target 1.5:1 within 2%)
    PASS  utilization            54.9% (cells 1216931 um2, macros 637216 um2, core 3377565 um2; 53% within 3 points)
    FAIL  clock_tree             clk_core mean 1.510 ns, 1.381 to 1.926 ns over 8077 registers, skew 0.544 ns (mean at most 1.8 ns, skew at most 0.4 ns)

Tree on the extraction
----------------------

The median register lands at 1.492 ns, the 99th percentile at 1.881 ns. Every
register later than 1.72 ns is behind a copy of the finger table's gain
gate, regions 15 to 31, at 1.75 to 1.93 ns, and regions 18, 19, 21, 23
and 24 to 31 stand at 1.88 to 1.93 ns. Those copies hang, with the north-east coefficient store's clock
pin, below the builder's repeater ``wire41674``, whose upper net spans
about 450 by 320 um; the coefficient store's pin lands at 1.526 ns on the
extraction against 1.133 ns on the tree stage's estimate, and the other
macros 1.10 to 1.43 ns. The tree stage's Metal4 and Metal5 estimate reads
that branch about 0.2 ns short, so the balancing saw those gates as on
time.

Three tree designs have now missed the 0.4 ns skew on sign-off's
extraction, each for a stated cause:

.. list-table::
   :header-rows: 1

   * - tree
     - mean / skew (ns)
     - what limits it
   * - stock builder (second build)
     - 3.128 / 0.758
     - buffers every 100 um for the platform's clock wire, delay chains, the gain gate's half-core subtree
   * - own tree by region, early branches balanced (third build)
     - 1.502 / 0.701
     - late gated branches left as built
   * - own tree, late branches moved up, SRAMs on their own buffers 0.3 ns early (fourth build)
     - 1.510 / 0.544
     - the gain gate copies under one long upper net, which the estimate reads short

The best figure, 0.544 ns, goes into ``signoff/pending`` under the check's
key with this cause. A fourth design would balance on the global route's
parasitics of the clock nets, or give the gain gate copies an upper net of
their own per region.

Area by stage
-------------

Cell area over the core (3.378 mm²) with the five macros (0.637 mm²), fill
and decap left out, from ``flow/scripts/report_area.tcl`` on each stage's
database; the kinds are by instance name (tree buffers and gate copies,
``hold*`` cells, the repair's buffers, diodes):

.. list-table::
   :header-rows: 1

   * - stage
     - cells (mm²)
     - utilization
     - tree
     - hold
     - repair
     - diodes
   * - placement
     - 1.119
     - 52.0%
     - 0
     - 0
     - 0.088
     - 0
   * - tree
     - 1.205
     - 54.6%
     - 0.078
     - 0.006
     - 0.088
     - 0
   * - global route with repair
     - 1.216
     - 54.9%
     - 0.078
     - 0.013
     - 0.089
     - 0.003
   * - detailed route, two rounds of antenna repair
     - 1.217
     - 54.9%
     - 0.078
     - 0.013
     - 0.089
     - 0.004

The tree is the largest step (2.3 points). The band of 53% within 3 points
holds through routing.

ECO round: stopped in its antenna round
---------------------------------------

The first ECO round (``make .../eco/6_final.odb``, the flow's round of
``backend.mk`` on sign-off's extraction of ``base``, 4 threads) repaired
on the extraction with its margins (0.05 ns setup and hold, 20% slew and
capacitance)::

    [INFO FLW-0070] Before the ECO
    worst slack max -0.418
    worst slack min -0.088
    [INFO RSZ-0038] Inserted 77 buffers in 69 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0071] 1180 nets changed, 1064 of them lose their wires

(the setup figure counts the round's 0.05 ns margin and its own constraints,
``rake_partition.eco.sdc``; sign-off reads setup met). Its detailed route
ended with 0 violations (8,961, 1,680, 1,330, ..., 3, 0), and then its
first antenna round stopped::

    [INFO FLW-0073] Antenna round 1 after the ECO route
    [INFO GRT-0012] Found 12 antenna violations.
    [ERROR DRT-0352] Input route guides are congested.

The antenna round reroutes the diodes' nets globally with congestion
allowed (the round takes the ECO's ``-allow_congestion``), and the detailed
router then refuses the congested guides. The second build's rounds had no
antenna violation after their route, so they never reached this path. The
round was not run again: with 35 minutes of detailed route it would not
have finished within the session. The fourth build therefore has no ECO'd
database; its figures above are from the routed database before any round.

Not run
-------

The bench, coverage, mutants, gatesim, power, rtl and the other checks of
a full ``signoff run`` were not run on the fourth build, nor were the
partition's timing views of its routed database: the top was timed on the
tree stage's views. The build ran synthesis, placement and the tree at 4
threads and global and detailed routing at 8, while ``make signoff`` runs
every stage at ``SIGNOFF_CORES`` (8), so a clean rebuild there would not
repeat it exactly.
