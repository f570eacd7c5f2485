# Partition power grid
#
# Metal1 rails, TopMetal1 straps, which are the partition's supply pins,
# and Metal5 straps over the macros, where they cross the macros' Metal4
# supply pins. Metal1 and Metal5 both run east-west, so the rails reach the
# grid through stacked vias under the TopMetal1 straps. The
# TopMetal1 pitch leaves most tracks free for the top's nets that cross the
# southern partitions.

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 6.0 -pitch 114.0 -offset 40.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grids
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over
# their full height, so the macro grid's own Metal5 straps land on them.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 2.2 -spacing 4.0 -pitch 37.8 -offset 9.45
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
