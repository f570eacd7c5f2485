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
(``tools/gds_image.py``). The full ``signoff run --record`` of ``eco2``
(``-j 6``) is under way beside the partition's.

The full run, started at ``a566638`` (report in ``build/signoff/rake_top``),
had passed these 26 checks and failed none when this record was written,
``rtl`` (which failed on the eighth top over the merged BIST register) and
``clocks`` (which failed there on one clock pin's slew) among them, with
setup, hold and the electrical limits met in all four modes at all three
corners::

    PASS lock 2 of 2 items passed
    PASS size 2 of 2 items passed
    PASS design 14 of 14 items passed
    PASS structure 7 of 7 items passed
    PASS equiv 6 of 6 items passed
    PASS placement 3 of 3 items passed
    PASS antenna 1 of 1 items passed
    PASS crossings 19 of 19 items passed
    PASS rtl 6 of 6 items passed
    PASS routing 6 of 6 items passed
    PASS bench 15 of 15 items passed
    PASS coverage 3 of 3 items passed
    PASS parasitics 3 of 3 items passed
    PASS electrical 37 of 37 items passed
    PASS slack 78 of 78 items passed
    PASS corners 18 of 18 items passed
    PASS power 5 of 5 items passed
    PASS grid 7 of 7 items passed
    PASS macros 7 of 7 items passed
    PASS constrained 33 of 33 items passed
    PASS clocks 44 of 44 items passed
    PASS exceptions 3 of 3 items passed
    PASS sdc 44 of 44 items passed
    PASS gatesim 20 of 20 items passed
    PASS ir 2 of 2 items passed
    PASS mutants 2 of 2 items passed

The whole-chip DRC, LVS and the project checks (``levels``, ``goals``) were
still running. The mutant set leaves the same five survivors as the
function run on this RTL (``runs/open_items.rst``). The own checks other
than the physical one (flat timing, IR with BIST, scan and BIST through the
TAP, four-state) have not run on this top yet.

Own physical check
------------------

``make -f flow/own_checks.mk check-physical`` on both final databases with
sign-off's slow-corner extraction (``build/checks13``)::

    FAIL  clock_tree             clk_core mean 1.515 ns, 1.407 to 1.894 ns over 8077 registers, skew 0.487 ns (mean at most 1.8 ns, skew at most 0.4 ns)
    PASS  clock_tree             clk_core mean 1.774 ns, 1.474 to 1.918 ns over 3416 registers, skew 0.445 ns (mean at most 2.0 ns)
    PASS  symbol_budget          worst sym_data[23] at 2.527 ns from the clk_core pin (budget 2.777 ns); output slice clocked at 1.474 to 1.503 ns, mean 1.774, window 0.50
    PASS  channels               4 partitions, u_partition_0-u_partition_1 39.84, u_partition_2-u_partition_3 39.84 um (at most 40 um)

The ninth top's ``clk_core`` mean is 1.774 ns against the bound of 2.0 ns,
where the eighth top read 2.005 ns with the same two offset buffers, so its
row in ``signoff/pending`` goes. The partition's tree (fifth build) keeps
its mean under 1.8 ns and misses the skew at 0.487 ns (0.541 ns in the
fourth build), which stays listed.
