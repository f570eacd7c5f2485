Scan swap dropped the clock pins
================================

The first stitch on the development netlist placed every register in one
clock tree named ``none`` and reported no lockup latch::

    [INFO FLW-0022] Scan stitch: 684 registers in 6 chains, 0 lockup latches, trees: {none rise}

The swap in ``scan_swap.tcl`` copied the old register's connections for
pins whose type is ``SIGNAL``. A clock pin has the type ``CLOCK``, so every
scan register was left without its clock, and the run still went on through
global placement. The swap now copies every pin that is not a supply, and
the tree tracer passes clock inputs of buffers too.

.. list-table::
   :header-rows: 1

   * - run
     - trees seen by the stitch
     - scan registers with a clock
   * - before
     - ``{none rise}``
     - 0 of 684
   * - after
     - ``{clk_core rise}``
     - 684 of 684

The floorplan check now traces each chain from ``scan_in`` through the
scan inputs, port and repair buffers to ``scan_out``, and counts tree
changes against lockup latches, so a chain without clocks fails it.
