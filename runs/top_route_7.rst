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
