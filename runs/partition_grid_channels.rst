Partition grid: rails and Metal5
================================

The first partition grid had Metal1 rails, Metal5 straps at a 37.8 um pitch
connected to the rails, and TopMetal1 straps. It was run on a small
development netlist with the partition's five macros placed by
``partition_floorplan.tcl``. pdngen stopped::

    [WARNING PDN-0178] Remaining channel (10.0800, 124.5200) - (1795.6800, 499.1800) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 both run east-west in this kit, so no via can join a rail
to a Metal5 strap. Connecting the rails to TopMetal1 instead, with Metal5
kept in the core grid, still failed, since pdngen looks for the rail
connection on the next strap layer above Metal1. A second grid over the
finished one (``define_pdn_grid -existing``) can't take straps
(``PDN-0188``).

The grid now has Metal1 rails joined to the TopMetal1 straps by stacked
vias, and Metal5 straps only in macro grids, where they cross the macros'
Metal4 supply pins (VDD!, VDDARRAY!, VSS!), which run over the macros' full
height.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - rails to Metal5, Metal5 to TopMetal1
     - PDN-0179
   * - rails to TopMetal1, Metal5 in the core grid
     - PDN-0179
   * - rails to TopMetal1, Metal5 over the macros only
     - built; ``check_power_grid`` connected on VDD and VSS after placement

Not done: Metal5 straps across the rows to spread current sideways between
the top's trunks, which are about 900 um apart. They would have to be drawn
by script like the top's trunks. The partition's own IR drop has not been
analysed.
