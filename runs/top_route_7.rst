Top, seventh build: new partition views, tree offsets, grid clear of the pin fields
===================================================================================

The top was rebuilt from synthesis in its own work folder
(``TOP_WORK=build/rake_top_b4``) on the partition's fourth build
(``runs/partition_build_4.rst``): its placement abstract for synthesis,
floorplan and placement, and timing views written from the partition's
tree-stage database (``make views-partition VIEW_ODB=.../base/4_cts.odb``,
one corner to a session) for the tree stage and global route. Flow of
``6668140`` and after, 4 threads.

Partition views
---------------

The tree-stage views put the partition's registers much nearer its pin
than the second build's final views did (slow corner)::

                         min_clock_tree_path   max_clock_tree_path
    second build, final  2.374 / 2.486         3.217 / 3.268
    fourth build, tree   1.423 / 1.369         2.105 / 2.052

Every signal pin of the views carries timing arcs (380 pins, supplies
aside); ``rst_n`` carries a setup arc only, because the partition's
constraints give it no hold check (constraints document, section
Asynchronous resets).

Tree offsets
------------

At the tree stage the partitions' clock pins arrive at 1.18 ns at the slow
corner, over 2.9 mm of trunk and spine from the ``clk_core`` port. In the
sixth top the partition clock buffers' outputs stood at 1.09 ns on the
same estimate, so the specification's 0.6 ns was never what was built. Their registers therefore land at about 2.65 ns,
against a top ``clk_core`` mean of 1.69 ns and a ``clk_reg`` mean of
1.03 ns. In ``shift`` ``clk_reg`` and ``clk_core`` are one clock, so
every path from the top into a partition needed that difference as hold
delay. Counting the cells named ``hold*`` at the tree stage by the
partition pin or top unit they end at:

.. list-table::
   :header-rows: 1

   * - tree stage
     - hold cells
     - configuration words (``cfg_slot_*``)
     - sample writes (``smp_wr_data``)
     - register block
   * - sixth top, second build's final views
     - 1,897
     - 845
     - 93
     - 59
   * - new views, no offsets
     - 1,513
     - 547
     - 124
     - 90
   * - new views, offsets (kept)
     - 1,291
     - 457
     - 87
     - 47

``top_cts_repair.tcl`` now delays the roots of the top's ``clk_core``
trees (register tree and output slice together) and of ``clk_reg`` with
``sg13g2_buf_8`` cells until one more would take their mean past 1.93 ns,
against the specification's bound of 2.0 ns for the top's mean. Three trials
at the tree stage:

.. list-table::
   :header-rows: 1

   * - offsets
     - means, ``clk_core`` / ``clk_reg`` (ns)
     - output slice from the mean
     - setup / hold after the stage's repair (ns)
     - hold cells
   * - none
     - 1.683 / 1.023
     - -0.125
     - +0.178 / +0.100
     - 1,513
   * - register tree to 1.97, slice left early
     - 1.965 / 1.992
     - -0.418
     - +0.178 / +0.113
     - 1,211
   * - register tree to 1.93, slice left early
     - 1.868 / 1.894
     - -0.322
     - -0.165 / +0.146 (merger into the slice)
     - 1,305
   * - both ``clk_core`` trees to 1.93 (kept)
     - 1.866 / 1.888
     - -0.121
     - +0.139 / +0.133
     - 1,300

The first two trials ran on the placement of the first grid, the last two
on that of the grid clear of the pin fields (``runs/top_power_grid.rst``),
whose hold cell count with the slice left early was 1,305 against 1,291 on
the first placement. On the second placement the merger's paths into the
slice missed by 0.165 ns with the slice 0.32 ns ahead of the mean; on the
first they had met with it 0.42 ns ahead. Moving the slice with the rest
takes those 0.3 ns out of the question, and the symbol outputs had 1.4 ns of
slack to give. The kept trial logs::

    [INFO FLW-0098] clk_core: 2 offset buffers ahead of the root, register mean 1.684 -> 1.865 ns at the slow corner
    [INFO FLW-0098] clk_reg: 9 offset buffers ahead of the root, register mean 1.020 -> 1.867 ns at the slow corner
    [INFO FLW-0081] clk_core arrival, slow: 3334 registers, mean 1.866 ns, min 1.745, 1% 1.746, 99% 1.985, max 1.992
    [INFO FLW-0083] u_partition_0/clk_core: slow 1.155 ns, fast 0.724 ns

The partitions' registers still land about 0.8 ns after the top's mean
(1.16 + 1.48 against 1.87 ns), not within 0.5 ns. The partition pin's
arrival is wire on Metal4 and Metal5 (the port buffer to the partition root
0.53 ns, the root across half the spine 0.33 ns), and the top's mean cannot
go past 2.0 ns. The hold cells fell by 14% (1,513 to 1,300); the
configuration words still take 458 of them.

Global and detailed route
-------------------------

With the grid clear of the pin fields (``runs/top_power_grid.rst``) the
global route converged with none over (7 min 31 s)::

    Total          2758874        426855           15.47%             0 /  0 /  0

Detailed routing at 4 threads, beside the partition's, took 1 h 8 min and
ended with 0 violations and no antenna violation after its repair. Stage
times: tree 4 min 38 s, global route 7 min 31 s, detailed route 1 h 8 min
18 s, fill 6 s, final report 2 min 8 s.

The final report's IR analysis, which had stopped on PSM-0069 since the
trunks were first split, runs again (flow activity, sources at the tap
pins)::

    [INFO PSM-0040] All shapes on net VDD are connected.
    Worstcase IR drop: 1.09e-02 V
    [INFO PSM-0040] All shapes on net VSS are connected.
    Worstcase IR drop: 9.58e-03 V

Sign-off's reading, before any ECO round
----------------------------------------

``signoff run`` of a copy of the configuration pointed at this top
(``base/6_final``) and at the partition's tree-stage views, ``--only
parasitics,slack,electrical,antenna,clocks,grid,ir``, into
``build/so_top_b4``; ``ir`` ran again on its own once the partition's GDS
existed (``build/so_top_b4_ir``)::

    PASS  antenna      1 of 1 items passed, 25 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  parasitics   3 of 3 items passed, 957 s
    FAIL  slack        75 of 78 items passed, 957 s
            fail setup/func/slow_1p08V_125C: -0.3675 ns (at least 0), sym_ready to u_output_slice.sym_data[1]$_DFFE_PP_/D; 7 of 8059 endpoints miss, by 1.213 ns in all
    FAIL  electrical   21 of 37 items passed, 957 s
            fail capacitance/func/slow_1p08V_125C: 22 pins over; worst hold11464/X 431.9 fF (at most 300), hold11013/X 384.7 fF (at most 300)
            fail slew/func/slow_1p08V_125C: 4 pins over; worst wire4382/A 2.751 ns (at most 2.507), hold11464/X 2.717 ns (at most 2.507)
    PASS  clocks       44 of 44 items passed, 1131 s
    PASS  ir           2 of 2 items passed, 1107 s   (2.865 mV, 0.24%)

Hold is met at both corners in every mode (worst +0.059 ns, shift, fast
corner), the chain inputs and outputs included, with no ECO round: the
old miss from ``scan_in[11]`` into ``u_partition_1`` is gone. Setup misses
only on ``sym_ready`` into the output slice's enables, and the capacitance
and slew misses are hold cells driving long nets into the partitions, the
class that the earlier tops' ECO rounds repaired. The partition's views
here are the tree stage's, on estimates; the views of its final database
have not been written, so these figures are not the top's final ones.

The project's physical check on this extraction (partition's slow view)::

    PASS  aspect                 1.298:1 (die 4622.08 by 3560.76 um, target 1.3:1 within 2%)
    PASS  channels               4 partitions, u_partition_0-u_partition_1 39.84, u_partition_2-u_partition_3 39.84 um (at most 40 um)
    PASS  clock_tree             clk_core mean 1.911 ns, 1.612 to 2.068 ns over 3334 registers, skew 0.456 ns (mean at most 2.0 ns)
    PASS  symbol_budget          worst sym_data[24] at 2.602 ns from the clk_core pin (budget 2.777 ns); output slice clocked at 1.615 to 1.638 ns, mean 1.911, window 0.50

The symbol outputs' margin fell from 0.58 ns in the sixth top (2.193 ns)
to 0.175 ns, since the output slice's tree is now delayed with the rest.

The project's IR check with BIST on all 20 macros, on this top and the
partition's routed fourth build (``make -f flow/own_checks.mk check-ir``)::

    rake_partition fed as u_partition_0 VDD     2.02 mV   0.17%  (limit 9.6 mV)
    rake_partition fed as u_partition_0 VSS     2.60 mV   0.22%  (limit 9.6 mV)
    rake_partition fed as u_partition_1 VDD     2.85 mV   0.24%  (limit 9.6 mV)
    rake_partition fed as u_partition_1 VSS     3.00 mV   0.25%  (limit 9.6 mV)
    rake_top                     VDD     6.98 mV   0.58%  (limit 9.6 mV)
    rake_top                     VSS     7.14 mV   0.59%  (limit 9.6 mV)
    PASS ir_bist: every rail of both levels within 9.6 mV

The GDS with the partition's fourth build merged in was written
(``make .../base/6_final.gds TOP_FINAL_VARIANT=base``, 136 MB); the
picture above the README comes from it (``tools/gds_image.py``).

.. image:: top_routed_7.png

Flat timing
-----------

The project's flat timing on sign-off's netlists and extraction of this top
and of the partition's routed fourth build (before its ECO round), with
``build/own10/signoff`` linking ``build/so_top_b4`` and ``build/so_b4``
(``make -f flow/own_checks.mk check-flat-timing``)::

                       setup at slow (ns)                      hold at slow (ns)                     hold at fast (ns)
    mode            WNS          TNS  fails  boundary       WNS        TNS  fails  boundary       WNS        TNS  fails  boundary
    func         -0.596       -2.984     23    -0.181    -0.132     -1.183     20     1.130    -0.087     -2.187     52     0.200
    shift         0.141        0.000      0     1.668    -0.411    -11.999     39     1.130    -0.255     -8.624     39     0.200
    capture      -0.596       -2.984     23    -0.181     0.266      0.000      0     1.130     0.011      0.000      0     0.200
    bist         -0.596       -2.984     23    -0.181    -0.132     -1.183     20     1.130    -0.087     -2.187     52     0.200
    FAIL flat_timing: setup WNS -0.596 ns, hold WNS -0.411 ns over 4 modes; setup WNS -0.596 ns in func at slow; hold WNS -0.411 ns in shift at slow

Against the second build's databases (``runs/own_checks_3.rst``: setup
-0.747 ns, hold -1.978 ns, boundary hold -0.728 ns at slow and -0.545 ns
at fast) every boundary hold now passes, by 1.130 ns at slow and 0.200 ns
at fast, the reset synchronizer's release into each partition included.
What still fails, by cause:

- Port budgets at the top's own ports: ``scan_in[26]`` into the merger's
  ``skid_data`` (-0.596 ns, setup) and ``sym_data[20]`` (-0.411 ns, hold
  in shift). Flat, the SDC's mean clock arrival is taken over the
  partitions' registers as well (sta has no database to tell a macro), so
  the budgets count from 2.707 ns instead of the top's 1.91 ns. The top's
  sign-off, which counts from its own registers, meets both.
- Inside the partitions: the branch ring's hold (-0.132 ns slow, -0.087 ns
  fast), which the partition's sign-off sees as well and its ECO round
  repairs.
- One boundary class, setup -0.181 ns from the sample packer's
  ``east_bus`` into the clock gate of each partition's ``g_lattice[32]``
  (its ``GATE`` pin, 0.52 ns of slew at the end of the broadcast). The
  gate is clocked near the partition's root, about 0.3 ns before its
  registers, while the top's launching registers are now 0.18 ns later
  with the offsets.

The boundary table side by side with the top's sign-off through the views
is not written for this pair, because the top was timed on the partition's
tree-stage views, not on views of the database that flat timing read.
