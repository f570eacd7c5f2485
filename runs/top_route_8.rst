Top, eighth build: both bus copies kept, final partition views from the start
==============================================================================

The seventh top's full sign-off failed ``rtl``: synthesis had merged the
sample packer's ``west_bus`` and ``east_bus`` registers, which hold the same
word, so the west partitions were fed from the east copy at 1.8 mm. Each
copy is now written in its own ``always_ff`` block with a keep attribute
(design review T2), and the top was rebuilt from synthesis
(``TOP_WORK=build/rake_top_b5``) on the partition's final database (fourth
build, second ECO round), at 8 threads throughout. Flow of ``76c00f4``.

Synthesis and placement
-----------------------

Both copies survive synthesis, 81 bits each (the other bits of the 85-bit
word are constant)::

    cells 8827
    logic_cells 8749
    flops 3546

Against the seventh top's 3,465 flops, the 81 new ones are the west copy.
Placement took 19 minutes.

Tree and global route
---------------------

The tree stage now times against the partition's final views (the seventh
top used views of the partition's tree stage until its ECO rounds). Its
hold repair inserted 465 buffers, against 1,291 in the seventh top, and the
roots were delayed as before::

    [INFO FLW-0098] clk_core: 2 offset buffers ahead of the root, register mean 1.686 -> 1.867 ns at the slow corner
    [INFO FLW-0098] clk_reg: 9 offset buffers ahead of the root, register mean 1.014 -> 1.860 ns at the slow corner
    [INFO RSZ-0032] Inserted 465 hold buffers.
    [INFO FLW-0083] u_partition_0/clk_core: slow 1.217 ns, fast 0.778 ns

The stage met setup after its repair. Global route (3 minutes) had no
overflow and read -1.328 ns of setup on ``sym_valid`` into the output slice,
-0.563 ns in the seventh top, which the ECO rounds repair on sign-off's
extraction. Detailed route took 27 minutes with 0 violations and 0 antenna
violations after its repair.

ECO rounds
----------

The rounds repair on sign-off's extraction of the database they start from,
against the partition's final views, with the chain inputs' arrival 0.3 ns
early and ``scan_en`` free (``flow/sdc/rake_top.eco.sdc``). The first round
stopped in its setup repair the first time it removed a buffer::

    0* | ... | -0.626 | ... | u_output_slice.sym_valid$_DFF_PN0_/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The round now keeps every buffer (``-skip_buffer_removal``), and sizing
alone met setup. A try that also cleared the guides of the moved tie cells'
nets left one of them open (``net9``, a partition's constant input), which
sign-off's extraction found, so that change was taken back.

.. list-table::
   :header-rows: 1

   * - round
     - setup before (ns)
     - hold before (ns)
     - repair
     - nets rerouted
     - time
   * - ``eco`` from ``base``
     - -0.626 (``sym_valid``)
     - -0.088 (``scan_in[1]`` into ``u_partition_1``)
     - 40 capacitance, 6 slew and 3 fanout pins (44 buffers), 8 cells sized up, 1 hold cell
     - 1,503
     - 16 min, report 2 min
   * - ``eco2`` from ``eco``
     - +0.138
     - -0.099 (against the early chain inputs)
     - 11 capacitance pins (11 buffers)
     - 445
     - 6 min, report 2 min
   * - ``eco3`` from ``eco2``
     - +0.132
     - -0.098 (against the early chain inputs)
     - 7 capacitance pins (7 buffers), 12 tie cells moved; the 4 chain inputs met hold with no cell added
     - 631
     - 7 min, report 2 min
   * - ``eco4`` from ``eco3``, 30% margin
     - +0.114
     - -0.098 (against the early chain inputs)
     - 118 capacitance and 2 slew pins over 70% of their limits (119 buffers, 1 cell sized), 1 hold cell
     - 1,476
     - 17 min, report 3 min

The full sign-off run of ``eco2`` found one pin over the capacitance limit,
``_05654_/X`` at 312.4 fF against 300 fF, on a net that the second round had
rerouted and timed on placement estimates. The third round (``eco3``), from
sign-off's extraction of ``eco2``, buffered it with six others inside the
round's 10% margin, and its own full run then found another such pin,
``u_output_slice.spare_data[37]`` at 323.3 fF, on a net that the third round
had rerouted. Each round times the nets that it reroutes on placement
estimates, so a 10% margin only moves the miss to another net. The fourth
round (``eco4``) repairs with 30% of slew and capacitance margin, as the
partition's second round does, and is final. It buffered 118 pins above
210 fF. Every round routed with 0 violations and its antenna rounds ended
with 0 antenna violations. The flow's final report of ``eco4`` reads setup
+0.172 ns and hold +0.105 ns on its own extraction, and the tree::

    [INFO FLW-0081] clk_core arrival, slow: 3415 registers, mean 1.918 ns, min 1.585, 1% 1.588, 99% 2.047, max 2.153
    [INFO FLW-0081] clk_reg arrival, slow: 83 registers, mean 1.922 ns, min 1.913, 1% 1.913, 99% 1.929, max 1.929
    [INFO FLW-0083] u_partition_0/clk_core: slow 1.172 ns, fast 0.722 ns
    [INFO FLW-0083] u_partition_1/clk_core: slow 1.180 ns, fast 0.730 ns

.. image:: top_routed_8_eco4.png

The picture is the final GDS with the partitions' final layout merged in.

Sign-off
--------

Each round's database had a full ``signoff run --record`` (``-j 5`` or
``-j 6``), beside other runs. The third round's run took 2 hours 12
minutes and ended with::

    figures: ... setup_slack_ns=0.11418 hold_slack_ns=0.051739 timed_endpoints=44329 exceptions=39 ...
    SIGNOFF FAIL rake_top (not signed off): 27 passed; failed: clocks, electrical; open: rtl; not applicable: frozen, rebuilt, faults, record

and the fourth round's, after 2 hours 10 minutes::

    figures: ... setup_slack_ns=0.13217 hold_slack_ns=0.045816 timed_endpoints=44329 exceptions=39 ...
    SIGNOFF FAIL rake_top (not signed off): 28 passed; failed: rtl, clocks; not applicable: frozen, rebuilt, faults, record

The partition's report that ``levels`` reads is its own full run of the same commit (SIGNOFF PASS,
``runs/partition_build_4_eco.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - ``eco2``
     - ``eco3``
     - ``eco4`` (final)
   * - setup, hold, every mode and corner (``slack``)
     - pass
     - pass, +0.114 ns and +0.052 ns
     - pass, +0.132 ns and +0.046 ns (``shift``, fast)
   * - capacitance (``electrical``)
     - ``_05654_/X`` 312.4 fF
     - ``u_output_slice.spare_data[37]`` 323.3 fF
     - pass
   * - clock slew (``clocks``)
     - not reached
     - ``u_sample_packer.east_bus[58]`` clock pin 257.9 ps at the typical
       corner, against 150 ps
     - the same pin, 257.3 ps (listed; the row was added after this run
       started, so the run reports it as a failure)
   * - ``rtl``
     - not reached
     - 1 of 3,562 registers unpaired (below)
     - the same register (listed; the row was taken out before this run
       started and put back after, so the run reports it as a failure)
   * - DRC, LVS, equiv, gatesim, IR, grid, routing, antenna, power
     - LVS, grid, routing, antenna pass; the rest not reached
     - all pass, the whole-chip DRC (partitions as black boxes), mutants (90%), levels and goals included
     - all pass, the whole-chip DRC, mutants, levels and goals included
   * - verdict
     - stopped once ``eco3`` existed
     - SIGNOFF FAIL: 27 passed; failed ``clocks``, ``electrical``; open ``rtl``
     - SIGNOFF FAIL: 28 passed; failed ``rtl``, ``clocks``

The ``rtl`` check now pairs both bus copies. One register is still
unpaired: synthesis merged the BIST controller's ``command[13]`` with
``mode_seen``, since both take ``bist_mode`` with the same reset, so
``command_out[13]`` reads a register that the RTL calls ``mode_seen``::

    fail registers: 1 of 3562 registers' next states differ from the RTL: u_bist_controller.command_out[13]
    note: 1 registers of the RTL have no partner: u_bist_controller.command[13]

The seventh top's 82 unpaired bits were the 81 of the bus and this one.
The function is the same, and ``equiv`` (final netlist against the
synthesized one) passes. A keep attribute on the command pipeline is the
cure for the next synthesis of the top. An isolated synthesis of the
controller keeps both registers anyway, so the attribute can only be shown
to work in the top's own synthesis, which has not run again. The item is
listed in ``signoff/pending`` as ``rake_top:rtl``.

The clock slew miss is one register of the east copy, ``east_bus[58]``,
which placement put at x 2,158 um while the tree stage hung it on a leaf of
the east cluster whose buffer stands at x 3,046 um::

    eco2 net clknet_6_60__leaf_clk_core_spine loads 8 driver clkbuf_6_60__f_clk_core_spine sg13g2_buf_16 (3045.6, 1886.2) flop at (2157.6, 1787.9)

The net above is read from the second round's database. The ECO rounds
leave clock nets alone, so the fourth round is expected to keep it. A leaf
buffer beside the register, or the register kept with its copy at
placement, is the fix, and the item is listed as ``rake_top:clocks``.

Own checks
----------

On ``eco3`` with its full run's extraction (``CHECKS_WORK=build/checks12b``,
``DFT_WORK=build/dft12b``):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - verdict
   * - flat timing, four modes, slow and fast
     - setup +0.019 ns (``sym_ready`` into the output slice), hold +0.004 ns
       (inside a partition at the fast corner), every mode
     - PASS
   * - IR with all 20 macros in March C- (``check-ir``)
     - partition at most 3.00 mV, top 7.19 mV (VDD), limit 9.6 mV
     - PASS
   * - physical targets, top
     - aspect 1.298:1, channels 39.84 um, symbol output at 2.652 ns against
       2.777 ns; ``clk_core`` mean 2.004 ns (1.662 to 2.267 ns over 3,415
       registers) against 2.0 ns
     - FAIL on the mean (listed as ``top_clock_latency``)
   * - physical targets, partition
     - utilization 55.0%, aspect 1.491:1; tree mean 1.509 ns, skew 0.541 ns
     - FAIL on skew (listed)
   * - wide metal, TopMetal1 and TopMetal2 of the top's GDS
     - 0 places wider than 30 um
     - PASS
   * - scan shift through every chain, entered through the TAP
     - partition 6 chains of 1,346 or 1,347; top 30 chains
     - PASS
   * - BIST through the TAP, clean macros and one faulty macro
     - MBIST_STATUS 0x000003 (map 00000); map 04000 with the fault
     - PASS
   * - four-state run
     - 2 unknown symbols (``runs/four_state_netlist.rst``)
     - FAIL (listed)

The top's ``clk_core`` mean came out 0.09 ns later than the seventh top's
(2.004 against 1.913 ns), with the same two offset buffers ahead of the
roots and the same 1.867 ns at the tree stage. The whole tree moved, not one
branch (means on ``eco2``: register block 2.019 ns, symbol merger 2.055 ns,
sample packer 1.989 ns). One offset buffer fewer would meet the bound but
would move the partitions' registers further from the top's mean, now
about 0.68 ns, and need more hold cells into the partitions, so it has not
been built.

The worst path across a partition's edge in each mode, from the top's
sign-off view (``make -f flow/own_checks.mk report-boundary-paths``) and
from flat timing:

.. list-table::
   :header-rows: 1

   * - mode and check
     - top with views (ns), path
     - flat (ns), path
   * - ``func``, ``bist`` setup, slow
     - +1.436, ``u_partition_3`` to ``u_finger_unit.u_east_stage.out_data[9]``
     - +1.354, ``u_partition_3/u_finger_table.upd_ready`` to the same register
   * - ``shift``, ``capture`` setup, slow
     - +2.605, ``rst_core_n`` to ``u_partition_0``
     - +0.772, ``rst_core_n`` into ``u_scheduler.stat_cycles[9]`` (``RESET_B``)
   * - hold, slow, every mode
     - +0.728, ``scan_in[7]`` to ``u_partition_1``
     - +0.596, ``u_sample_packer.east_bus[38]`` into ``u_partition_3``'s
       ``u_sample_rings.beat_data[27]``
   * - hold, fast, every mode
     - +0.116, ``u_register_block.cfg_slot_forget[81]`` to ``u_partition_1``
     - +0.033, ``u_finger_unit.u_west_stage.out_data[27]`` into
       ``u_partition_2``'s ``u_finger_table.gains[251]``

Both pass everywhere. As on the seventh top, the views read the boundary
0.08 to 0.13 ns better than flat timing (the reset paths of ``shift`` and
``capture`` aside, with over 0.7 ns to spare), and the two name different
worst paths, so flat timing stays the reading that the boundary is signed
off on. The difference has not been traced path by path.

Flat timing (``make -f flow/own_checks.mk check-flat-timing``) of the
third round::

                       setup at slow (ns)                      hold at slow (ns)                     hold at fast (ns)
    mode            WNS          TNS  fails  boundary       WNS        TNS  fails  boundary       WNS        TNS  fails  boundary
    func          0.019        0.000      0     1.354     0.161      0.000      0     0.596     0.004      0.000      0     0.033
    shift         0.140        0.000      0     0.772     0.159      0.000      0     0.596     0.017      0.000      0     0.033
    capture       0.019        0.000      0     0.772     0.250      0.000      0     0.596     0.017      0.000      0     0.033
    bist          0.019        0.000      0     1.354     0.161      0.000      0     0.596     0.004      0.000      0     0.033
    PASS flat_timing: setup WNS 0.019 ns, hold WNS 0.004 ns over 4 modes

On the final fourth round (``DFT_WORK=build/dft12c``,
``CHECKS_WORK=build/checks12c``) the scan shift through all 30 chains
entered through the TAP and BIST through the TAP with a clean and a faulty
macro pass again, the four-state run fails in the same way, IR reads
7.19 mV at the top, the wide-metal check passes, the ``clk_core`` mean
reads 2.005 ns (symbol output at 2.662 ns), and flat timing passes::

    func          0.035        0.000      0     1.364     0.161      0.000      0     0.536     0.004      0.000      0     0.039
    shift         0.130        0.000      0     0.761     0.138      0.000      0     0.536     0.017      0.000      0     0.039
    PASS flat_timing: setup WNS 0.035 ns, hold WNS 0.004 ns over 4 modes

``make handoff`` on the final databases wrote all 46 files of its
manifest.


