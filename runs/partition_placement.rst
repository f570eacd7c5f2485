Partition placement at full size
================================

``rake_partition`` from the first full RTL was taken through detailed
placement (``make place-partition``) with the floorplan sized from the
first synthesis: a core of 2,250.72 um by 1,500.66 um, the sample rings in
the southern corners facing north, the coefficient stores in the northern
corners and the branch ring halfway up the west edge, both facing south.
Scan swap and stitch ran in the flow::

    [INFO FLW-0011] Scan swap: 6685 registers replaced, 0 left on excluded clocks
    [INFO FLW-0022] Scan stitch: 6685 registers in 6 chains, 0 lockup latches, trees: {clk_core rise}
    [INFO RSZ-0026] Removed 78977 buffers.
    [INFO RSZ-0038] Inserted 10313 buffers in 1798 nets.
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    Design area 1817137 um^2 54% utilization.

The floorplan check passes every item (``make check-floorplan``), among
them utilization 53.8%, chains of 1,114 and 1,115 registers, the macro
clock pairs and 816 of 996 TopMetal1 tracks free over the partition.

Timing at the slow corner in ``func`` (ideal clocks, placement parasitics,
5% OCV, 0.261 ns setup uncertainty) misses by far more than any floorplan
change can recover. ``flow/scripts/report_paths.tcl`` groups the 3,726
failing endpoints by register name:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - cells on path
     - endpoints
     - start -> end
   * - -26.65
     - 178
     - 15
     - ``u_lattice_engine.u_scalar.energy_out`` -> ``u_scalar.seed_4``
   * - -14.48
     - 41
     - 888
     - ``u_lattice_engine.slot_time`` -> ``u_lattice_engine.coef``
   * - -13.78
     - 53
     - 64
     - ``u_lattice_engine.slot_time`` -> ``g_mul[*].u_cmul.a_re``, ``a_im``
   * - -10.77
     - 47
     - 461
     - ``g_mul[*].u_cmul.part_im`` -> ``u_lattice_engine.evec``, ``update``
   * - -9.00
     - 30
     - 328
     - ``u_lattice_engine.slot_time`` -> ``u_lattice_engine.evec``
   * - -5.91
     - 22
     - 36
     - ``partition_id`` (port) -> ``u_finger_table.pending``
   * - -5.32
     - 52
     - 15
     - ``u_scalar.stage`` -> ``u_scalar.gain_product``

The worst path is the reciprocal seed. ``seed()`` in
``rake_scalar_unit.sv`` divides 2^24 by ``129 + 2 * index`` at run time,
so synthesis builds a 32-bit divider (109 of the path's cells are
``nand2_2``). The seed table is constant and should be a 64-entry case
statement or a constant array. The second group is the selection by
``slot_time`` into the engine's register arrays (``coef``, 1,024 bits;
``evec``, ``update``, ``gain``) and the multiplier operands, 30 to 54 cells
deep. These arrays and their multiplexers are also most of the area found
at the first synthesis. ``partition_id`` is a static tie at the top, yet it
reaches the finger table and the output user number through 22 cells after
the port's 35% budget.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS (setup, slow, func)
     - -26.65 ns / -21,154 ns
   * - worst hold (fast and slow loaded, ideal clocks, before repair)
     - -0.68 ns
   * - placer congestion estimate
     - 13.6% of tiles over, total 374.6 (target not reached)
   * - global route overflow (no tree)
     - 41 GCells, 37.3% usage, at the branch ring's north-east corner
   * - cell area / utilization
     - 1.18 mm² / 53.8%
   * - run time on 8 threads
     - synthesis 10.5 min, floorplan 1 min, placement 15 min

The target of -0.43 ns needs the RTL changes above first. Clock tree,
routing and the router's DRC count were not run. ``layout``:
``partition_placed.png`` (cell outlines blue, macros and keep-outs olive,
TopMetal1 straps red).
