# Netlist of a flow database for the project's own simulations: openroad -exit tools/odb_to_verilog.tcl
read_db $::env(ODB)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
  $::env(NETLIST)
