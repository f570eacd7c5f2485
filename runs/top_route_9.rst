Top, ninth build: register-port resets, BIST entry timed, BIST register kept
============================================================================

The ninth top is built from the RTL and constraints of ``f369a6a``: the
register port performs an access only while its request is still
synchronized after the capture, the core reset reaches the ``clk_reg``
handshake only through the acknowledge synchronizer's second stage, the BIST
controller keeps ``mode_seen`` and its command pipeline apart, and the bist
mode times the rise of ``bist_mode``. The build folder of the eighth top and
of the partition's fourth build was no longer on the build machine, so the
partition is built again beneath it from unchanged RTL and flow
(``runs/partition_build_5.rst``). Both levels run at 8 threads throughout,
as ``make signoff`` runs them (``TOP_WORK=build/rake_top``).

Function
--------

``signoff run signoff/rake_top.toml --only lock,design,bench,coverage,mutants``
on the new RTL (``build/signoff13/top_function``)::

    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
            note: lines: 99.8% by the design's own bench alone, which is what binds at a release
            note: branches: 98.5% by the design's own bench alone, which is what binds at a release
    PASS  bench        15 of 15 items passed, 2400 s
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 3385 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    figures: bench_symbol_cycles=1393

The five survivors (15, 21 and 23 of the general set, 97 and 108 of the
control set) are listed in ``runs/open_items.rst``.

The ten runs took 46 s on a machine loaded with the partition's detailed
route (the eighth top's record read 42 to 43 s under load). The resets run
gains the register-port sweep of held fields, about 0.3 s of it.

The new sweep cuts a write with ``rst_reg_n`` 0.25 to 19.75 ns after the
request edge in 0.5 ns steps, at eight ``clk_core`` phases, while the master
drives a write of other data to another slot with ``reg_req`` low. On the
register port and block of ``83b0935`` it fails::

    ERROR at 703103.130 ns: register-port reset 12.75 ns after the request edge of a write of 000002a1 to 06d, first clk_core edge 3.62 ns after it (step 25): slot 34 (062) holds 000004c1, expected 00000191, with 000004c1 driven to it in reset
    NOTE at 716463.130 ns: register-port reset sweep of held fields: 9 of 40 steps after the core took the request and before its capture
    BENCH FAIL 9 errors in test resets

and on the mended RTL the same 9 steps fall in the window and none fails.
Before the bench's core-reset expectations were brought to the new reset
table, the mended RTL failed the old monitor at 4 of the core-reset sweeps'
120 steps (``reg_ack rises while rst_core_n is asserted``), each an
acknowledge that had passed the synchronizer's first stage before the reset.

Synthesis and placement
-----------------------

Both BIST registers now survive the top's own synthesis, one flip-flop each
(``u_bist_controller.mode_seen`` and ``u_bist_controller.command[13]``), as
do both sample packer bus copies (81 bits each)::

    cells 8807
    logic_cells 8729
    flops 3547

Placement, with the BIST synchronizer's output free in the flow's
constraints, reads the rise of ``bist_mode`` with 4.2 ns to spare (ideal
clocks, slow corner)::

    u_bist_controller.fail_map[17]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.04    3.82    4.22 (MET)
    link_open$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.07    3.72    4.36 (MET)
    u_sample_packer.input_valid$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.08    3.71    4.37 (MET)
    u_sample_packer.enable$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.89    3.38    4.51 (MET)
    output_flush$_DFF_PN1_/D (sg13g2_sdfrbpq_1)    7.90    3.37    4.53 (MET)

The flat timing check on the placed netlists of both levels (development
run, ideal clocks, ``build/checks13_dev``) counts 56 endpoints behind it in
the bist mode, setup +4.130 ns at the slow corner and hold +0.686 ns (slow)
and +0.245 ns (fast), and none in func. Its bad input, the bist mode with
the synchronizer's output held at 1 as before, fails with "no setup path
from the BIST synchronizer is timed in the bist mode".

``signoff run --early`` on the placed top with the partition's placement
views (``build/signoff13/top_early``)::

    PASS  constrained  33 of 33 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          44 of 44 items passed
    figures: timed_endpoints=44293 exceptions=38 excepted_endpoints=8438 max_delays_ns=8.68

Tree stage
----------

The tree stage (3 minutes) times against the fifth partition build's final
views. The roots were delayed as in the eighth top, and the hold repair
inserted 559 buffers (465 in the eighth top)::

    [INFO FLW-0098] clk_core: 2 offset buffers ahead of the root, register mean 1.686 -> 1.867 ns at the slow corner
    [INFO FLW-0098] clk_reg: 9 offset buffers ahead of the root, register mean 1.039 -> 1.885 ns at the slow corner
    [INFO RSZ-0032] Inserted 559 hold buffers.
    [INFO FLW-0081] clk_core arrival, slow: 3416 registers, mean 1.869 ns, min 1.738, 1% 1.739, 99% 1.957, max 1.992
    [INFO FLW-0083] u_partition_0/clk_core: slow 1.157 ns, fast 0.726 ns
    worst slack max -0.085
    worst slack min 0.131

No register clock pin hangs far from its leaf buffer this time: the
farthest, ``u_register_block.pair_cycles[15]``, is 215 um from
``clkbuf_leaf_221_clk_core_spine`` (Manhattan distance between cell centres
on the tree stage's database), where the eighth top's
``u_sample_packer.east_bus[58]`` was 888 um from its leaf buffer.

Route
-----

Global route (2 min 35 s) had no overflow and read -0.543 ns of setup from
``sym_ready`` into the output slice (-1.328 ns in the eighth top) and hold
+0.034 ns. Detailed route took 29 minutes, with 0 violations and 0 antenna
violations after its repair::

    9284 2648 2417 210 103 94 13 9 9 0
    antenna repair: 1494 73 47 0, then 88 8 3 0, 7 0, 13 0, 11 0
    [INFO ANT-0002] Found 0 net violations.

The flow's final report of the routed database (its own extraction) reads
setup -0.477 ns and the ``clk_core`` mean at 1.708 ns::

    [INFO FLW-0081] clk_core arrival, slow: 3416 registers, mean 1.708 ns, min 1.406, 1% 1.413, 99% 1.832, max 1.841
    [INFO FLW-0083] u_partition_0/clk_core: slow 0.962 ns, fast 0.560 ns

The rise of bist_mode, routed
-----------------------------

The flat timing check in the bist mode on the routed database before any
ECO round, with sign-off's extraction of both levels (the flow's netlists,
so 394 drivers of the top are left without parasitics and the run is no
sign-off result; ``build/checks13_base``)::

    bist/slow rise of bist_mode: setup 3.112 ns over 56 endpoints
    bist/slow rise of bist_mode: hold 1.678 ns over 56 endpoints
    bist/fast rise of bist_mode: hold 0.556 ns over 56 endpoints

The paths from the BIST synchronizer have over 3 ns to spare at the slow
corner and over 0.5 ns of hold at the fast one, which the old constraints
left untimed. The same run reads the misses that the ECO rounds repair
(setup -0.637 ns from ``sym_ready``, hold -0.029 ns into a partition's
finger table at the fast corner).

ECO rounds
----------

The first round (``eco``, 30% slew and capacitance margin) on sign-off's
extraction of ``base``::

    [INFO FLW-0075] 50 tie cells moved onto their pins
    [INFO FLW-0070] Before the ECO
    worst slack max -0.515
    worst slack min -0.077
    [INFO RSZ-0036] Found 120 capacitance violations.
    [INFO RSZ-0038] Inserted 138 buffers in 133 nets.
    [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0077] 1 new cells moved off the blocks
    [INFO FLW-0071] 1835 nets changed, 1696 of them lose their wires
    DRT violations: 5958 569 399 18 15 15 0
    antenna rounds: 281 22 19 0, then 11 11 12 0

Its hold repair met the ECO's 0.03 ns margin on the chain inputs into the
partitions, whose arrival the round's constraints take 0.3 ns early
(``u_partition_1/scan_in[5]``, -0.077 ns before, +0.052 ns after, by one
resized cell). The round took 12 minutes at 8 threads. The flow's final
report reads setup +0.139 ns and hold +0.099 ns on its own extraction.

The second round (``eco2``, 30%), on sign-off's extraction of ``eco``,
found timing met but for the same kind of chain input (-0.050 ns against
the margin, +0.048 ns after) and mended 30 capacitance pins::

    [INFO FLW-0070] Before the ECO
    worst slack max 0.111
    worst slack min -0.050
    [INFO RSZ-0036] Found 30 capacitance violations.
    [INFO RSZ-0038] Inserted 30 buffers in 31 nets.
    [INFO FLW-0071] 1343 nets changed, 1313 of them lose their wires
    DRT violations: 4548 365 214 23 12 12 0

It took 7 minutes. The flow's final report of ``eco2``, the final database,
reads setup +0.139 ns, hold +0.106 ns and the ``clk_core`` mean at
1.708 ns at the slow corner, on the flow's extraction::

    [INFO FLW-0081] clk_core arrival, slow: 3416 registers, mean 1.708 ns, min 1.410, 1% 1.418, 99% 1.833, max 1.841
    [INFO FLW-0083] u_partition_0/clk_core: slow 0.962 ns, fast 0.560 ns

.. image:: top_routed_9_eco2.png

The picture is the final GDS with the partitions' own layout merged in
(``tools/gds_image.py``).

Sign-off
--------

A first full ``signoff run --record`` of ``eco2``, started at ``a566638``,
had passed 26 checks and failed none when the session that ran it ended
during the whole-chip DRC. The build folder survived, and the run was made
again on the same databases, started at ``53de784`` with ``-j 8``
(``build/signoff/rake_top``, 89 minutes, the whole-chip DRC last)::

    PASS  crossings    19 of 19 items passed, 166 s
    PASS  rtl          6 of 6 items passed, 1886 s
    PASS  electrical   37 of 37 items passed, 2018 s
    PASS  slack        78 of 78 items passed, 2021 s
    PASS  lvs          10 of 10 items passed, 2188 s
    PASS  bench        15 of 15 items passed, 3066 s
    PASS  clocks       44 of 44 items passed, 3143 s
    PASS  gatesim      20 of 20 items passed, 3735 s
    PASS  mutants      2 of 2 items passed, 4458 s
    PASS  drc          3 of 3 items passed, 5354 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_symbol_cycles=1393 synth_cells=8807 ... power_mw=373.83 period_ns=8.68 setup_slack_ns=0.1115 hold_slack_ns=0.070461 timed_endpoints=44341 exceptions=38 excepted_endpoints=8470 max_delays_ns=8.68
    SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``rtl``, which failed on the eighth top over the merged BIST register, and
``clocks``, which failed there on one clock pin's slew, pass, so neither
needs a row in ``signoff/pending``. The top's synthesized netlist was
written again at the start of this session from the same RTL; its 3,547
flip-flops carry the same names as in the netlist that the first run read.

A run with the release bars, ``signoff run signoff/rake_top.toml --release
-j 6``, on the same databases (started at ``6ce2ef3``,
``build/signoff14/top_release``, 68 minutes) also passes, its figures equal
to those recorded above::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, faults

At a release of over 10,000 cells sign-off leaves out the kit's extra DRC
rules ("the kit's extra rules were not run"), which the full run above
passed.

In the bist mode the rise of ``bist_mode`` is the worst path into 53 of the
endpoints that sign-off lists, at +3.189 ns of setup at the slow corner
(``u_bist_controller.address[5]``) and +6.528 ns at the fast one.

Own checks
----------

``make -f flow/own_checks.mk own-checks own-checks-layout`` on both final
databases and sign-off's extraction of both levels (``build/dft14``,
``build/checks14``). Flat timing and the physical check now read the
flow's platform Liberty, as the flow and sign-off do. With the kit's
``libs.ref`` views (revision 0.1.4 against the platform's 0.1.3), the flat
check read -0.010 ns over four endpoints in partitions 0 and 2, the
coefficient store's ``read_q[1]`` into the lattice engine's
``acc_source[590]``, a path that the partition's sign-off reads at
+0.148 ns; sta on the partition alone with those views gave the same
-0.010 ns.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - verdict
   * - flat timing, four modes, setup at slow, hold at slow and fast
     - setup +0.112 ns, hold +0.092 ns (slow) and +0.052 ns (fast); worst
       boundary path +0.800 ns setup, +0.052 ns hold
     - PASS
   * - rise of ``bist_mode``, bist mode, flat
     - 56 endpoints; setup +3.189 ns at slow, hold +1.744 ns (slow) and
       +0.594 ns (fast)
     - PASS
   * - partitions' registers against the top's mean (``register_offset``)
     - top 1.775 ns over 3,416 registers, partitions 2.483 ns over 32,308,
       0.708 ns apart against 0.5 ns
     - FAIL (listed)
   * - static IR with every macro in March C-
     - partition at most 2.75 mV, top 7.23 mV, against 9.6 mV
     - PASS
   * - physical targets, top
     - ``clk_core`` mean 1.775 ns; ``sym_data[23]`` at 2.509 ns against
       2.777 ns; channels 39.84 um
     - PASS
   * - physical targets, partition
     - utilization 55.0%; tree mean 1.517 ns, skew 0.487 ns
     - FAIL on skew (listed)
   * - wide metal, TopMetal1 and TopMetal2 of the top's GDS
     - 0 places wider than 30 um
     - PASS
   * - scan shift through every chain, entered through the TAP
     - partition 6 chains of 1,346 or 1,347; top 30 chains, its own 6 of
       583, one lockup latch
     - PASS
   * - BIST through the TAP, clean macros and one faulty macro
     - pass, map 00000; map 04000 with the fault
     - PASS
   * - four-state run, RTL
     - outputs known from reset on for 6 periods
     - PASS
   * - four-state run, final netlists
     - 2 unknown symbols (``runs/four_state_netlist.rst``)
     - FAIL (listed)

The flat run's table::

    mode            WNS          TNS  fails  boundary       WNS        TNS  fails  boundary       WNS        TNS  fails  boundary
    func          0.112        0.000      0     1.079     0.092      0.000      0     0.606     0.052      0.000      0     0.052
    shift         0.112        0.000      0     0.800     0.212      0.000      0     0.605     0.052      0.000      0     0.052
    capture       0.112        0.000      0     0.800     0.296      0.000      0     0.606     0.052      0.000      0     0.052
    bist          0.112        0.000      0     1.079     0.092      0.000      0     0.606     0.052      0.000      0     0.052
      bist/slow rise of bist_mode: setup 3.189 ns over 56 endpoints
      bist/slow rise of bist_mode: hold 1.744 ns over 56 endpoints
      bist/fast rise of bist_mode: hold 0.594 ns over 56 endpoints
      func/slow clk_core mean: top 1.775 ns over 3416 registers, partitions 2.483 ns over 32308 registers
    FAIL register_offset: partitions' registers +0.708 ns from the top's clk_core mean (at most 0.5 ns)
    PASS flat_timing: setup WNS 0.112 ns, hold WNS 0.052 ns over 4 modes

The bench's ten runs took 49 s in the full run and 50 s in a run of
``bench`` alone on a lightly loaded machine (``build/signoff14/top_bench``,
load average 1.4 to 2.6), against the 40 s that sign-off advises; the
longest are ``resets`` (10.4 s of wall time) and ``staging`` (7.0 s).

The bad cases of the changed flat check fail as they must: the bist mode
with the synchronizer's output held ("no setup path from the BIST
synchronizer is timed in the bist mode") and port budgets that never pass
through sign-off's helper ("not narrowed"). The worst setup path in every
mode is ``tap_tdo``, whose flip-flop runs on the falling edge of ``tck``.

The physical check's bad cases were run again for its change of Liberty
(``build/checks14_dev``, with the placed top as the moved-partition case's
database). One of them had gone stale: it removes the channel figure from a
copy of the specification by a line edit of "µm channel between", and the
specification now breaks that phrase across two lines, so the copy kept the
figure and the check passed on it. The edit now takes "µm channel", and all
three cases fail as they must::

    FAIL  channels               4 partitions, u_partition_0-u_partition_1 59.84, u_partition_2-u_partition_3 59.84 um (at most 40 um)
    FAIL  figure channel         not found in specification.rst
    FAIL  clock_tree             clk_core mean 1.782 ns, 1.606 to 3.395 ns over 8077 registers, skew 1.789 ns (mean at most 1.8 ns, skew at most 0.4 ns)

Own physical check
------------------

The physical check's first run on both final databases with sign-off's
slow-corner extraction, with the kit's ``libs.ref`` views (``build/checks13``)::

    FAIL  clock_tree             clk_core mean 1.515 ns, 1.407 to 1.894 ns over 8077 registers, skew 0.487 ns (mean at most 1.8 ns, skew at most 0.4 ns)
    PASS  clock_tree             clk_core mean 1.774 ns, 1.474 to 1.918 ns over 3416 registers, skew 0.445 ns (mean at most 2.0 ns)
    PASS  symbol_budget          worst sym_data[23] at 2.527 ns from the clk_core pin (budget 2.777 ns); output slice clocked at 1.474 to 1.503 ns, mean 1.774, window 0.50
    PASS  channels               4 partitions, u_partition_0-u_partition_1 39.84, u_partition_2-u_partition_3 39.84 um (at most 40 um)

The ninth top's ``clk_core`` mean is 1.774 ns against the bound of 2.0 ns,
where the eighth top read 2.005 ns with the same two offset buffers, so its
row in ``signoff/pending`` goes. The partition's tree (fifth build) keeps
its mean under 1.8 ns and misses the skew at 0.487 ns (0.541 ns in the
fourth build), which stays listed. With the platform's views (own checks
above) the same databases read 1.517 and 1.775 ns, the same skews, and
``sym_data[23]`` at 2.509 ns.

Later: with the partition's functional ECO
------------------------------------------

The partition's final database became ``eco_init``, a functional ECO on
the fifth build's ``eco2`` that ends the initialization pass with a read.
The ninth top's database stays as it is, built on the ``eco2`` views; its
GDS is merged with the new partition, and its sign-off, own checks and
hand-off views use the final partition views (run record *Partition,
functional ECO: the initialization pass ends with a read of word 0*).
