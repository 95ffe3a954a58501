# ----------------------------------------------------------------------------
# final.tcl : fill, supplies and hand-off views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 5_2_route
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------

# Plain fill only: the decap cells break Metal1 spacing (M1.b) here
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ---------------------------------------------------------------
# Views
# ---------------------------------------------------------------

# Database and DEF are written before any parasitics are extracted,
# which would drop the router's patches
set final_dir $::env(FLOW_FINAL)
file mkdir $final_dir
save_stage 6_final
write_db      [file join $final_dir vcat_ddc.odb]
write_def     [file join $final_dir vcat_ddc.def]
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} [file join $final_dir vcat_ddc.v]
file copy -force $::env(SDC_FILE) [file join $final_dir vcat_ddc.sdc]

# ---------------------------------------------------------------
# Summary
# ---------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $::env(FLOW_RESULTS) 6_final.spef]

# The extraction fills no analysis corner by itself: without these reads
# the slow corner had no wire load at all (run 05, +0.063 ns against
# sign-off's -6.373 ns)
read_spef_corners [file join $::env(FLOW_RESULTS) 6_final.spef]
report_stage_slack "Final, extracted"

set cells 0
set fill 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_fill} [[$inst getMaster] getName]]} {
    incr fill
  } else {
    incr cells
  }
}
puts "Final: $cells cells and $fill fill cells in [file join $final_dir vcat_ddc.odb]"
