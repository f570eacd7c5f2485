Partition placement after the first RTL timing fixes
====================================================

The second full placement of ``rake_partition`` (``make place-partition``,
6 threads) took the same floorplan as the first and the RTL of commit
``35550a6`` with ``1ac9a91`` and ``1386aa2``: the reciprocal seed table is now
a constant, the lattice engine's schedule table is read a cycle ahead and
registered, and ``partition_id`` is registered at the port. Synthesis gave::

    cells 155008
    logic_cells 75742
    flops 6802

The 117 extra flops are the registered schedule controls. Placed timing at
the slow corner in ``func`` (ideal clocks, placement parasitics, 5% OCV,
0.261 ns setup uncertainty) improved from -26.65 ns to -10.63 ns::

    "detailedplace__timing__setup__ws": -10.6317,
    "detailedplace__timing__setup__tns": -14700.1,
    "detailedplace__timing__hold__ws": -0.685671,

``flow/scripts/report_paths.tcl`` groups the failing endpoints. Every large
group now lies inside the lattice engine:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - cells
     - endpoints
     - start -> end
   * - -10.63
     - 25
     - 673
     - ``u_lattice_engine.ctx_valid`` -> ``u_lattice_engine.coef``
   * - -9.31
     - 49
     - 483
     - ``g_mul[*].u_cmul.subtract_3`` -> ``u_lattice_engine.evec``
   * - -9.30
     - 48
     - 351
     - ``g_mul[*].u_cmul.subtract_3`` -> ``u_lattice_engine.coef``
   * - -8.77
     - 48
     - 558
     - ``g_mul[*].u_cmul.subtract_3`` -> ``u_lattice_engine.update``
   * - -7.07
     - 31
     - 32
     - ``u_lattice_engine.mul_a_sel`` -> ``g_mul[*].u_cmul.a_im``

The worst path is a write enable: ``ctx_valid`` qualifies every write of the
1,024-bit coefficient pool, and placement buffers that fanout with chains of
``sg13g2_buf_1`` (17 of the 25 cells). The second group is the multiplier's
last stage (add, round, saturate) feeding the register-file write
multiplexers in the same cycle. Both are structural. The engine needs write
enables decoded a cycle ahead and one more register after the multiplier,
which changes the generated schedule, or the smaller per-context
organization that ``lattice_engine_area.rst`` describes.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - WNS / TNS (ns)
     - -26.65 / -21,154
     - -10.63 / -14,700
   * - worst hold before repair (ns)
     - -0.68
     - -0.69
   * - logic cells at synthesis
     - 73,483
     - 75,742
   * - placed cells / cell area
     - 92,333 / 1.18 mm²
     - 93,504 / 1.20 mm²

The layout picture ``partition_placed.png`` is from this run. The clock
tree, routing, the router's DRC count and the top with this partition were
not run.
