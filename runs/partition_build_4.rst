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
