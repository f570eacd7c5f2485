Top placement with the partition abstracts
==========================================

``rake_top`` was synthesized with ``rake_partition`` as a black box (13,250
kit cells, 12,256 without buffers and ties, 3,340 registers), then
floorplanned and placed with the abstract written from the placed partition
(``make abstract-partition``: LEF with TopMetal1 open between the straps,
one Liberty per corner, each in its own session). The abstract's timing
comes from a partition that misses timing by 26 ns and has ideal clocks, so
every figure here that crosses a partition edge is an estimate only.

::

    [INFO FLW-0011] Scan swap: 3279 registers replaced, 61 left on excluded clocks
    [INFO FLW-0051] Spine 468.7 um high, channel 39.8 um, partitions 2270.88 x 1523.34 um
    [INFO FLW-0022] Scan stitch: 3279 registers in 6 chains, 1 lockup latches, trees: {clk_core rise} {clk_reg rise}
    [INFO FLW-0031] Placement checks passed: endpoints constrained, 4 macros legal, supplies connected
    [INFO GPL-0042] Number of overflowed tiles: 93924 (29.66%)

The 61 registers left out of the chains are the TAP's, on ``tck``. The one
lockup latch sits where the chain of the ``clk_reg`` registers joins the
``clk_core`` ones. The partitions' chains run from ``scan_in[23:0]`` to
``scan_out[23:0]`` with no top register between. The floorplan check passes
every item at the top: die 1.298:1, pins on their sides, chains of 546 and
547 registers, partition chain ports, and TopVia2 arrays from the trunks onto
every partition on both nets.

The channel is 39.8 um rather than 40 um, because the core's east edge
snaps to the site grid. The placer's congestion estimate counts every layer
over the partitions as blocked except TopMetal1, so its 29.7% is not a
routing result; global routing was not run.

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - cells on path
     - endpoints
     - start -> end
   * - -14.89
     - 1
     - 24
     - ``scan_in[*]`` (port) -> ``u_partition_*/scan_in[*]``
   * - -14.23
     - 3 to 5
     - 4
     - ``u_finger_unit.*_stage.out_data`` -> ``u_partition_*/upd_valid``
   * - -14.02
     - 1 to 2
     - 4
     - ``u_sample_packer.west_bus`` -> ``u_partition_*/sym_start``
   * - -13.56
     - 6 to 8
     - 4
     - ``u_core_reset_sync.synced`` -> ``u_partition_*/rst_n``
   * - -10.39
     - 23 to 24
     - 430
     - ``u_register_port.request_addr`` (``clk_reg``) -> ``u_register_block.slot_*`` (``clk_core``)

The paths into the partitions end on the abstract's setup times, which
carry the partition's own misses, and shrink once the partition closes.
The scan input paths are timed in ``func`` at the top, at 45% of the
period, while the partition's functional SDC declares its scan ports false,
so the two levels' constraints on these ports should be made to agree. Inside the top the binding path is the register write: the
``clk_reg`` request address is decoded by ``clk_core`` logic 23 to 24 cells
deep within the crossing's one-period bound. Registering the address in
``clk_core`` when the synchronized request arrives, before the decode,
would remove it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS (setup, slow, func)
     - -14.89 ns / -15,520 ns (estimate, partition abstracts)
   * - WNS inside the top
     - -10.39 ns
   * - placed cells
     - 16,304 and four partitions
   * - run time on 8 threads
     - synthesis 16 s, floorplan 1 min, placement 10.5 min

Layout: ``top_placed.png`` (partitions and keep-outs olive, cells blue).
Not done: the top's clock tree from the south edge, global routing and the
check of the south nets over the southern partitions.
