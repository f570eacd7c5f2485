Partition clock tree
====================

The partition's stock tree (second build, ``runs/own_checks_2.rst``) had a
mean ``clk_core`` insertion of 3.118 ns and 0.763 ns of skew at the slow
corner on sign-off's extraction. The top reaches a partition's clock pin at
about 0.6 ns, so the partition's registers landed 1.5 ns or more after the
top's, which showed up at the top as 855 hold buffers, -1.965 ns of flat
shift hold and setup lost on every partition output. The trials below ran
the tree stage alone (``make cts-partition`` with a flow variant of its own)
on the second build's placement (RTL of ``26efa48``), 2 to 8 threads. All
figures are the stage's own report (``FLW-0070``) on placement estimates,
slow corner unless marked.

Cause
-----

The stock tree's log shows three things. First, the builder spaced its
buffers for the platform's clock wire, 2.49 ohm per um, while the router
keeps long clock wires on Metal4 and Metal5 at about 0.66 ohm per um::

    [INFO CTS-0021]  Distance between buffers: 2 units (100 um).
     Level 1 ... Segment length (rounded): 30.
     ...
     Level 8 ... Segment length (rounded): 2.

A register sat behind about 20 ``sg13g2_buf_16``. Second, the clock gates
and macros form a second tree of their own (``clk_core`` with 99 sinks,
beside ``clk_core_regs`` with 5,868), clustered four at a time over up to
1,569 um. Third, that tree's longest branch set everyone's latency::

    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 91 delay buffers

The longest branch was the finger table's gain gate
(``u_finger_table.u_gain_gate.u_gate``), whose 256 registers spread over
1,400 by 1,350 um, so its own subtree was a tree the size of half the core.
The five buffers between the clock pin and the register tree's root
(``delaybuf_86_clk_core`` to ``delaybuf_90_clk_core``, 125 um apart on the
way from the pin to the middle of the core) are that balancing, not
repeaters. No report gives them another reason, so the new tree does
without them.

Trials
------

.. list-table::
   :header-rows: 1

   * - tree
     - mean (ns)
     - min to max (ns)
     - delay buffers
     - hold buffers
     - note
   * - stock: 100 um, platform clock wire
     - 3.141
     - 2.924 to 3.796
     - 91
     - 1,074
     - second build
   * - 300 um, Metal4/Metal5 wire estimate
     - 2.143
     - 1.917 to 2.347
     - 58
     - 583
     - ``-delay_buffer_derate 0`` changed nothing
   * - 300 um, gates and macros in clusters of 8 within 300 um
     - 2.004
     - 1.771 to 2.285
     - 52
     - 504
     -
   * - 500 um, clusters of 8 within 300 um
     - 1.784
     - 1.522 to 2.053
     - 42
     - 501
     - one net with fanout 16
   * - 400 um, clusters of 4 within 150 um
     - 2.134
     - 1.820 to 2.270
     - 52
     - 624
     -
   * - 500 um, branch-point buffers only past 100 um
     - 2.520
     - 2.230 to 2.781
     - 68
     - 742
     - longer unbuffered branches were slower
   * - 700 um, clusters of 8 within 300 um
     - 1.885
     - 1.573 to 2.055
     - 47
     - 487
     - 17 nets with fanout over 8
   * - 500 um, root buffer at the pin, ``-balance_levels``
     - 1.685
     - 1.425 to 1.957
     - 42
     - 480
     - ``-balance_levels`` changed nothing
   * - 500 um, gates copied by region, root buffer
     - 1.834
     - 1.461 to 2.207
     - 54
     - 540
     - gated branches now both early and late
   * - as above, delay chains replaced by balancing
     - **1.511**
     - **1.348 to 1.654**
     - 0 (14 balancing)
     - 439
     - fast corner 0.774 (0.675 to 0.887)

In the 500 um tree without copies, the early registers were those behind
the 72 small lattice gates (1.52 ns) and the late ones the gain gate's
(2.05 ns, with leaves up to 1,077 um from their branch buffer). With the
gates copied, the gain gate's 32 copies each drive one local group and came
out early, while the builder's delay chains in front of some lattice gates
made those late (2.2 ns, six delay buffers in a row).

The tree
--------

The tree stage now runs ``cts_partition_tree.tcl`` before the builder and
``cts_repair.tcl`` after it:

- Every clock gate whose registers spread over more than 300 um is copied,
  one copy for each group of at most 32 registers (k-means on their
  locations), with the copies' inputs on the gate's own nets. This gave 60
  copies: 31 of the gain gate, 6 of the despreader's accumulate gate, 5 of
  the scheduler's configuration gate and one each of the 18 output FIFO and
  combiner finger gates. The copies' enable nets are repaired by the setup
  repair that follows (-8.0 ns before it, +0.056 ns after).
- The builder spaces buffers 500 um apart on a Metal4/Metal5 wire estimate
  and clusters gates and macros eight at a time within 300 um; the global
  router keeps the clock nets on Metal4 and Metal5 to match
  (``fastroute.tcl``), with the builder's non-default rule on each tree's
  root net.
- A ``sg13g2_buf_16`` at the clock pin drives the trunk to the middle of
  the core, under the same non-default rule.
- The builder's delay buffers are removed, and each gated branch or macro
  clock pin whose mean arrival is more than 80 ps before the registers'
  mean gets a ``sg13g2_buf_4`` in front of its gate or pin, pass by pass,
  until none is early (7, 6 and 1 branches early in the first three
  passes, 14 buffers in all).

The macros end between 1.444 and 1.527 ns, against 1.511 ns for the
registers. The tree stage's worst setup path in the trials was the
coefficient store's address input (``A_ADDR``), so the macros are kept on
the registers' mean rather than clocked early for their read paths.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - new tree
   * - mean insertion, slow (ns)
     - 3.141
     - 1.511
   * - skew, slow (ns)
     - 0.872
     - 0.306
   * - clock nets (fanout at most 8)
     - 2,455
     - 2,146
   * - hold buffers at the tree stage
     - 1,074
     - 439
   * - tree stage wall time
     - 5.4 min (8 threads)
     - 8.2 min (8 threads)

``runs/partition_tree_stock.png`` and ``runs/partition_tree_regions.png``
draw both trees from driver to load (``flow/scripts/clock_tree_edges.tcl``
and ``tools/clock_tree_image.py``), darker near the root.

Third build
-----------

The third build (RTL with the lattice schedule's byte copies, 8,076
registers) placed at 52% and ran the tree stage with this tree at 8
threads. Two more trials on its placement changed only the leaf buffer,
which the builder had chosen as ``sg13g2_buf_16``:

.. list-table::
   :header-rows: 1

   * - leaf buffer
     - mean (ns)
     - min to max (ns)
     - balancing buffers
     - hold buffers
     - utilization after the tree
   * - ``sg13g2_buf_16`` (builder's choice)
     - 1.502
     - 1.341 to 1.692
     - 47
     - 409
     - 55% (1,857,311 um²)
   * - ``sg13g2_buf_8``
     - 1.486
     - 1.323 to 1.692
     - 34
     - 395
     - 54% (1,830,507 um²)
   * - ``sg13g2_buf_4``
     - 1.532
     - 1.316 to 1.768
     - 24
     - 395
     - 54% (1,819,835 um²)

A leaf drives eight registers within 50 um, and ``sg13g2_buf_8`` does that
at the same latency for 26,800 um² less (0.8 points of utilization), while
``sg13g2_buf_4`` widens the skew to 0.452 ns. The tree uses
``sg13g2_buf_8`` leaves from here on.

Its skew on estimates, 0.369 ns, left little of the 0.4 ns limit. The
earliest registers (1.32 ns) were ungated ones that the builder hung on a
fanout buffer one level above the leaves, and the latest (1.69 ns) those of a
gain gate copy whose branch ran through a long-wire buffer. The balancing
now also moves a late gate one level up its branch where its buffer has other
loads, and gives each group of early ungated registers on one net a buffer.
Applied a second time to the balanced ``sg13g2_buf_8`` tree, it added 42
buffers and moved 38 gates: mean 1.481 ns, 1.411 to 1.661 ns, a skew of
0.250 ns.

From scratch, on the fourth build's placement (the reseed fix added to the
RTL), the same passes diverged: each late gate moved up again in every pass,
gates piled onto the upper nets (one net with a fanout of 114), those nets
slowed and more branches turned late, and the mean rose to 1.926 ns by the
eighth pass. A gate now moves at most once, and only onto a net with fewer
than eight loads. The tree stage then converged in five passes (54 buffers,
9 gates moved): mean 1.475 ns, 1.397 to 1.748 ns, a skew of 0.351 ns, with
31 gated branches still late, because the buffer in front of each drives
the gate alone or its parent net is full.

The physical check
------------------

The specification's clocking paragraph now holds the partition's tree to a
mean of 1.8 ns and a skew of 0.4 ns at the slow corner, and
``check_physical.tcl`` reads both figures from it. Its bad case
(``tests/cases/check_physical_bad_tree.tcl``) puts one register's clock pin
behind twenty ``sg13g2_buf_1``. On the fourth build's tree stage, without
an extraction, the check reads the clock wires with the platform's clock
resistance, four times that of Metal4 and Metal5, so it fails the good case
too::

    FAIL  clock_tree  clk_core mean 1.768 ns, 1.599 to 2.160 ns over 8077 registers, skew 0.561 ns
    FAIL  clock_tree  clk_core mean 1.768 ns, 1.599 to 3.403 ns over 8077 registers, skew 1.804 ns   (bad case)

With six buffers in the bad case the latest register moved by only 20 ps,
since the one edited was an early one, so the bad case uses twenty. The
figure that counts is the check on sign-off's extraction of a routed
partition, where the clock nets lie on Metal4 and Metal5.

On sign-off's extraction
------------------------

The third build, routed (``runs/partition_build_3.rst``), read 1.502 ns of
mean insertion and 0.701 ns of skew (1.284 to 1.985 ns) in the physical
check on sign-off's slow extraction, and sign-off's own clocks check passed.
The mean meets the specification's 1.8 ns; the skew misses 0.4 ns, and it is
listed in ``signoff/pending``. That tree predates the balancing of late
branches and early ungated registers, which the fourth build carries.
