# ----------------------------------------------------------------------------
# handoff_netlist.tcl : netlist with power and ground pins
# ----------------------------------------------------------------------------

# Fill cells hold no devices and are left out, as in the plain netlist
read_db [file join $::env(FLOW_SIGNED) vcat_ddc.odb]
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} \
  [file join $::env(HANDOFF_DIR) vcat_ddc_pg.v]
