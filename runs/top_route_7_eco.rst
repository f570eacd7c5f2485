Top, seventh build: ECO rounds against the partition's final views
=====================================================================

The seventh top (``runs/top_route_7.rst``, ``TOP_WORK=build/rake_top_b4``)
was routed on the partition's tree-stage views and read setup -0.367 ns on
``sym_ready`` into the output slice (7 endpoints) and 22 capacitance and 4
slew pins over on hold cells at sign-off. This record covers its ECO rounds
against the views of the partition's ECO'd databases
(``runs/partition_build_4_eco.rst``), each view written in a session with
only its own corner loaded, from sign-off's extraction of that corner.
Rounds at 8 threads, flow of ``e96d5cf`` and after.

First round: legalization over the partitions
---------------------------------------------

The round (``make .../rake_top/eco/6_final.odb``, on sign-off's extraction
of ``base`` and the views of the partition's first round) repaired 38
capacitance, 9 slew and 4 fanout pins with 51 buffers, met setup on
``sym_ready`` by resizing one cell, and padded the chain inputs against an
arrival 0.3 ns early::

    [INFO FLW-0070] Before the ECO
    worst slack max -0.367
    worst slack min -0.030
    [INFO RSZ-0038] Inserted 51 buffers in 46 nets.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT

Its legalization then stopped::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire11905
    [ERROR DPL-0036] Detailed placement failed.

The repair buffers a long net along its Steiner tree, and the chain inputs'
nets cross the partitions: ``scan_in[20]`` enters on the south edge under
``u_partition_3`` and ends at that partition's ``scan_in[2]`` pin on its
north edge, 1.5 mm away. The repair put ``wire11905`` and three hold buffers
of the chain inputs over a partition, which has no rows there, more than the
legalizer's 100 rows from a free one.

The round now moves each new cell whose centre lies over a block or its halo
to just outside the block before legalization (``ECO_MOVE_OFF_BLOCKS``, set
at the top only), and a legalization that still fails is run again with a
reach of 1,000 um. The first version moved each cell to the nearest side::

    [INFO FLW-0079] hold11907 moved off a block from (2932.9, 780.517) to (2324.56, 778.627) um

and legalization again failed on four cells in the crowded channel and
passed with the wider reach, but the flow's final report then read setup
-0.26 ns on ``scan_in[20]`` into ``u_partition_3/scan_in[2]`` and
``hold11907/X`` driving 0.38 pF with 2.43 ns of slew: the buffer sat at the
channel's south end, 1.5 mm from the pin that it serves. The side is now the
one nearest the pins of the cell's nets (diodes aside)::

    [INFO FLW-0079] hold11907 moved off a block from (2932.9, 780.517) to (2930.74, 1548.02) um
    [INFO FLW-0079] wire11905 moved off a block from (2333.456, 708.444) to (2330.336, 1548.02) um
    [INFO FLW-0077] 5 new cells moved off the blocks
    [INFO FLW-0074] 17317 unchanged cells locked for legalization
    [INFO FLW-0071] 759 nets changed, 704 of them lose their wires

and the cells legalized within the default reach, in the spine beside the
partitions' north edges. Detailed route: 0 violations; one antenna round
for 10 nets, then 0 antenna violations; 10 minutes for the round, 2 for its
report.

Sign-off's reading of the first round (``signoff run --only
parasitics,slack,electrical,clocks -j 4``, partition views of its first
round)::

    PASS  parasitics   3 of 3 items passed, 148 s
    PASS  slack        78 of 78 items passed, 148 s
    FAIL  electrical   29 of 37 items passed, 147 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_symbol_merger.g_port[1].u_port_stage.out_data[11]$_DFFE_PP_/Q 346 fF (at most 300), u_symbol_merger.u_merge_stage.skid_data[18]$_DFF_P_/Q 317.8 fF (at most 300)
    PASS  clocks       44 of 44 items passed, 277 s
    figures: period_ns=8.68 setup_slack_ns=0.086055 hold_slack_ns=0.057776

Setup and hold are met in all four modes at every corner, ``sym_ready``
included. The 22 capacitance pins of ``base`` are repaired; the two left
are register outputs whose nets the round rerouted and timed on placement
estimates, neither of them over the limit before the round. The second
round starts from this extraction.

Second round
------------

The second round (``eco2``, from ``eco`` and sign-off's extraction of it,
against the views of the partition's second round) found six capacitance
pins over its 10% margin and buffered them; setup and hold needed nothing
beyond the chain inputs' own margin::

    [INFO FLW-0070] Before the ECO
    worst slack max 0.086
    worst slack min -0.015
    [INFO RSZ-0036] Found 6 capacitance violations.
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    [INFO FLW-0079] wire11918 moved off a block from (2331.504, 745.452) to (2328.384, 1548.02) um
    [INFO FLW-0071] 44 nets changed, 37 of them lose their wires
    [INFO DRT-0199]   Number of violations = 382.   ... 27, 20, 2, 2, 0

(the hold figure is against the chain inputs' arrival 0.3 ns early, the
round's own constraint.) Two antenna rounds, for 2 nets and then 1, ended
with 0 violations. The round took 15 minutes at 8 threads and its report 2.
The flow's final report reads setup +0.066 ns and hold +0.119 ns on its own
extraction, with no pin over a limit, and the tree figures::

    [INFO FLW-0081] clk_core arrival, slow: 3334 registers, mean 1.835 ns, min 1.539, 1% 1.544, 99% 1.971, max 1.980
    [INFO FLW-0082] Output slice arrival, slow: 78 registers, 1.539 to 1.562 ns, -0.296 to -0.273 from the mean
    [INFO FLW-0083] u_partition_0/clk_core: slow 1.047 ns, fast 0.622 ns
    [INFO FLW-0083] u_partition_1/clk_core: slow 1.082 ns, fast 0.651 ns

.. image:: top_routed_7_eco2.png

The picture is the final GDS with the partitions' second round merged in
(``tools/gds_image.py``).

Sign-off's reading of the second round (``signoff run --only
parasitics,slack,electrical,clocks,antenna,routing,grid,ir -j 3``, partition
views of its second round), with the pending rows of the top's slack and
electrical still in place::

    PASS  antenna      1 of 1 items passed, 53 s
    PASS  grid         7 of 7 items passed, 216 s
    PASS  routing      6 of 6 items passed, 320 s
    PASS  parasitics   3 of 3 items passed, 1417 s
    FAIL  electrical   37 of 38 items passed, 1418 s
            fail pending/*: nothing fails under the pending row rake_top:electrical: remove the row
    FAIL  slack        78 of 79 items passed, 1419 s
            fail pending/*: nothing fails under the pending row rake_top:slack: remove the row

Both checks pass on their own items, so both rows are gone from
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - sign-off, slow corner unless named
     - ``base`` (tree-stage views)
     - ``eco`` (first round)
     - ``eco2`` (second round)
   * - setup
     - -0.367 ns, 7 endpoints (``sym_ready``)
     - +0.086 ns
     - met
   * - hold, every mode, both corners
     - +0.059 ns
     - +0.058 ns
     - met
   * - capacitance pins over 300 fF
     - 22
     - 2
     - 0
   * - slew pins over
     - 4
     - 0
     - 0

Flat timing and the boundary paths
----------------------------------

The project's flat timing of both final databases
(``make -f flow/own_checks.mk check-flat-timing``, sign-off's netlists and
extraction of both levels, the partition's module linked into all four
instances) passes in all four modes::

                       setup at slow (ns)                      hold at slow (ns)                     hold at fast (ns)
    mode            WNS          TNS  fails  boundary       WNS        TNS  fails  boundary       WNS        TNS  fails  boundary
    func          0.026        0.000      0     0.961     0.161      0.000      0     0.845     0.004      0.000      0     0.184
    shift         0.141        0.000      0     1.676     0.183      0.000      0     0.845     0.017      0.000      0     0.184
    capture       0.026        0.000      0     0.961     0.250      0.000      0     0.845     0.017      0.000      0     0.184
    bist          0.026        0.000      0     0.961     0.161      0.000      0     0.845     0.004      0.000      0     0.184
    PASS flat_timing: setup WNS 0.026 ns, hold WNS 0.004 ns over 4 modes

The top's port budgets now measure from the top's own registers, as in the
top's sign-off (``flow/scripts/check_flat_timing.tcl``): before, sta had
counted the partitions' registers into the mean and read -0.596 ns of setup
and -0.411 ns of hold at the top's own ports on the seventh top's ``base``.
A run whose SDC never sources sign-off's helper would time the top's ports
against a mean that was not narrowed, so the check then stops. Its bad case
(``make -f flow/own_checks.mk check-flat-timing-bad-budget``, an SDC with
fixed budgets in ``tests/cases/flat_budget``) fails as it must::

    FAIL flat_timing: setup WNS none ns, hold WNS none ns over 1 modes; func/slow: the SDC's mean clock arrival was not narrowed to the top's registers (see .../func/slow/sta.log); ...

The worst setup is ``sym_ready`` into the output slice (+0.026 ns), the
worst hold inside a partition at the fast corner (+0.004 ns,
``coef_lattice[2]`` into the branch ring's ``B_ADDR``), which the partition
alone meets by +0.033 ns on its own extraction: flat, its clock pin comes
from the top's tree.

The worst path across a partition's edge in each mode, from the top's
sign-off view (``make -f flow/own_checks.mk report-boundary-paths``: the
top's database with the partition's timing views and sign-off's extraction,
as sign-off reads them) and from flat timing:

.. list-table::
   :header-rows: 1

   * - mode and check
     - top with views (ns), path
     - flat (ns), path
   * - ``func``, ``capture``, ``bist`` setup, slow
     - +1.144, ``u_partition_1/scan_out[3]`` to ``scan_out[9]``
     - +0.961, ``u_sample_packer.east_bus[10]`` into ``u_partition_0``'s
       finger table clock gate ``g_lattice[32]`` (``GATE``)
   * - ``shift`` setup, slow
     - +3.386, ``rst_core_n`` to ``u_partition_0/rst_n``
     - +1.676, ``rst_core_n`` into ``u_scheduler.stat_cycles[9]``
       (``RESET_B``)
   * - hold, slow, every mode
     - +1.072, ``u_bist_controller.command_out[13]`` to ``u_partition_1/bist_mode``
     - +0.845, ``scan_in[8]`` into ``u_partition_1``'s
       ``g_mul[0].u_cmul.prod_ri[30]`` (``SCD``)
   * - hold, fast, every mode
     - +0.260, ``u_sample_packer.east_bus[36]`` to ``u_partition_2/smp_wr_data[25]``
     - +0.184, ``scan_in[8]`` into the same register

Both pass everywhere, and they name different worst paths: through the views
the worst boundary path of each check reads 0.08 to 0.23 ns better than the
worst one flat (shift setup aside, where both are reset paths with over
1.6 ns to spare). So at the boundary the views are the more optimistic
reading, by up to 0.23 ns on these databases. We have not traced the
difference path by path; until it is, flat timing is the reading that the
boundary is signed off on.

Own checks on the final databases
---------------------------------

Both levels' second rounds, with sign-off's extraction from the partition's
full run and the top's first full attempt (the same ``eco2`` database;
``CHECKS_WORK=build/checks11``, ``DFT_WORK=build/dft11``):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - verdict
   * - flat timing, four modes, slow and fast
     - setup +0.026 ns, hold +0.004 ns (above)
     - PASS
   * - IR with all 20 macros in March C- (``check-ir``)
     - partition at most 3.00 mV, top 7.14 mV (VSS), limit 9.6 mV
     - PASS
   * - physical targets, top
     - aspect 1.298:1, channels 39.84 um, ``clk_core`` mean 1.913 ns
       (1.613 to 2.069 ns over 3,334 registers), symbol output at 2.605 ns
       against 2.777 ns
     - PASS
   * - physical targets, partition
     - utilization 55.0%, aspect 1.491:1; tree mean 1.509 ns, skew 0.541 ns
     - FAIL on skew (listed in ``signoff/pending``)
   * - wide metal, TopMetal1 and TopMetal2 of the top's GDS
     - 0 places wider than 30 um
     - PASS
   * - scan shift through every chain, entered through the TAP
     - partition 6 chains (1,346 or 1,347); top 30 chains, 24 through the
       partitions and 6 of 569 or 570, one lockup latch, each measured at its
       length
     - PASS
   * - BIST through the TAP, clean macros, final netlists
     - ``MBIST_STATUS 000003``, fail map 00000
     - PASS
   * - BIST through the TAP, bit 17 of coefficient store 1 of ``u_partition_2`` stuck
     - ``MBIST_STATUS 010001``, fail map 04000
     - PASS
   * - four-state run, RTL
     - outputs known from reset on for 6 periods
     - PASS
   * - four-state run, final netlists
     - ``FAIL 58790.0 ns: symbol with sym_valid is 000000000000000000000000xxxxxxxx``,
       twice; ``symbols seen 2``
     - FAIL

The first own-check attempt compared the chains with the old build's chain
report and failed on that; the run above passes each level's own report
(``PARTITION_REPORTS`` and ``TOP_REPORTS`` of the fourth and seventh builds).

The four-state run on the netlists fails: both symbols that leave the block
within its six periods carry an unknown ``sym_data`` with a known user
number, while the same bench on the RTL passes and the second build's
netlists passed it (``runs/own_checks_3.rst``). Gatesim, which starts from
random register values, passes on the partition's netlist. Run with the
partition's final netlist under the top's RTL
(``tools/four_state_sim.sh -n .../rake_partition.v``), the bench fails the
same way at the same times, so the unknown value comes from inside the
partition's netlist. The partition's synthesized netlist of the same build
(``base/1_2_yosys.v``, before placement) fails the same way too, so the
layout and its ECO rounds are not the cause: it lies in the RTL as
synthesized, and the RTL changes since the second build (the lattice
schedule's byte copies and the finger table's fix) are where to look first.
A dump of every register of ``u_partition_0`` in the synthesized netlist's
run, and of a few signals in the RTL run, shows where it starts. At
58,203.74 ns the first complex multiplier's shift select (``mul_shift``,
from ``gain_shift_sel``) reads a gain shift slot that no update has written
yet: ``gain_shift`` has no reset, and slots 2, 4 and 6 are first written at
58,412 to 58,542 ns. In the RTL run ``g_mul[0].u_cmul.shift_1`` is unknown
for that one cycle too and the value does not reach a symbol; in the
netlist run it goes on into ``shift_2``, ``c_im``, the products and
accumulators, the scalar unit and from there into the combiner and the
output FIFO::

    58203.84 u_lattice_engine.g_mul[0].u_cmul.shift_1[0]     (first register to turn unknown)
    58212.52 u_lattice_engine.g_mul[0].u_cmul.shift_2[0]
    58221.2  u_lattice_engine.g_mul[0].u_cmul.c_im[15]
    58247.24 u_lattice_engine.u_scalar.add_sum[72]
    58707.28 symbol_data[15]
    58715.96 u_output_fifo.out_data[0]

So the netlist carries an unknown that the RTL's semantics mask, from a
read of an unwritten gain slot. To see whether that read reaches a real
symbol, the RTL run was repeated three times with ``gain_shift`` of
``u_partition_0`` loaded at 1 ns with all zeros, all ones and a random
word: the two symbols came out the same each time (``03b8fc24`` at
58,790 ns and ``fd11ffb1`` at 71,289 ns, user 0). Since sign-off's
equivalence check proves the netlist equal to the RTL for known values,
the unwritten slot's value does not reach these symbols, and the unknown in
the netlist run is the gate models' pessimism on logic that discards it.
The check still fails as written, and we have left it so: a reset on
``gain_shift`` (80 flops) would let it pass, and is an RTL change for the
next build. It stays open, listed in ``signoff/pending``.

Full sign-off
-------------

``signoff run`` of the configuration on ``eco2`` with ``--record``
(``-j 5``, into ``build/signoff/rake_top``) started once the partition's
full run had ended, since the top's LVS and DRC take the partition as a
black box only where the partition's own report shows it clean. It ran
beside the partition's ``--record`` run and CI, in 1 hour 51 minutes::

    PASS  lock, size, design, structure, equiv, placement, crossings, grid
    PASS  lvs          10 of 10 items passed, 3902 s
    PASS  antenna, parasitics
    PASS  electrical   37 of 37 items passed, 3954 s
    PASS  slack        78 of 78 items passed, 3956 s
    PASS  corners, power, macros, bench, coverage, routing, constrained, clocks, exceptions, sdc, ir
    FAIL  rtl          4 of 6 items passed, 5805 s
            fail registers: 1 of 3481 registers' next states differ from the RTL: u_bist_controller.command_out[13]
            fail macros: 162 of 1220 macro inputs differ from the RTL: u_partition_2/smp_wr_addr[0], ...
            note: 82 registers of the RTL have no partner: u_sample_packer.west_bus[4], u_sample_packer.west_bus[5], ...
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)
    PASS  gatesim      20 of 20 items passed, 5829 s
    PASS  drc          3 of 3 items passed, 6217 s
            note: black boxes, not checked inside: rake_partition (passed in .../build/signoff/rake_partition/report.json)
    PASS  mutants      2 of 2 items passed, 6689 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rake_partition: build/signoff/rake_partition/report.json says FAIL
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rake_top (not signed off): 28 passed; failed: rtl, levels

The whole-chip DRC passes with the partitions as black boxes, and LVS,
gatesim, mutants (90% of all, 85% of control) and all four modes at all
three corners pass. Two checks fail:

- ``rtl``: the sample packer registers ``middle_bus`` into two copies,
  ``west_bus`` and ``east_bus``, one for each row of partitions, and
  synthesis merged the equal registers (82 bits have no partner), so the
  west partitions are fed from the east copy. The flat path from
  ``u_sample_packer.east_bus[10]`` into ``u_partition_0`` (a west
  partition) in the boundary table above is this merge. The cure is to
  keep both copies through synthesis (a keep attribute on the two buses)
  and rebuild the top, which is the next build's work; listing them as
  retimed would hide a physical duplication that the floorplan relies on.
- ``levels``: the partition's report at ``build/signoff/rake_partition``
  is that of its first full run, which failed on ``record`` alone. The
  partition's ``--record`` run went to another folder, so that the top's
  LVS and DRC could read the first report while it ran.

Both stand in ``signoff/pending`` as ``rake_top:rtl`` and
``rake_top:levels``.
