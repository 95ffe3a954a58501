# ----------------------------------------------------------------------------
# eco.tcl : incremental timing repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_db [file join $::env(FLOW_FINAL) vcat_ddc.odb]
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------

# Extracted parasitics per corner where they are given, otherwise the
# placement estimate. New nets are estimated in either case.
set spef_given 0
foreach corner {slow fast} {
  set name ECO_SPEF_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    read_spef -corner $corner $::env($name)
    incr spef_given
  }
}
if {!$spef_given} {
  estimate_parasitics -placement
}
report_stage_slack "Before the ECO"

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------

remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Slew, capacitance and fanout first, with the test pins freed as at the
# other stages
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage_slack "After electrical repair"

# Repair only adds and resizes cells. Removed buffers, clones and swapped
# pins would change nets that no new or resized cell touches.
set repair_limits {-skip_buffer_removal -skip_gate_cloning -skip_pin_swap}
repair_timing -setup -setup_margin 0 -max_passes $::env(SETUP_REPAIR_PASSES) {*}$repair_limits
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_limits

# Only new and resized cells may move: the rest are locked while the
# placement is legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------

set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[dict exists $before $name]} {
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $added cells added, $changed resized or moved, [dict size $touched] nets to reroute"

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------

global_route -end_incremental
set route_options [list -output_drc [file join $::env(FLOW_REPORTS) 7_eco_drc.rpt] -verbose 1]
detailed_route {*}$route_options

# Rerouted long nets can break the antenna ratio again
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  if {![repair_antennas sg13g2_antennanp -ratio_margin 10]} {
    break
  }
  puts "Antenna round $round"
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file [file join $::env(FLOW_REPORTS) 7_eco_antenna.rpt]

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 7_eco

# ---------------------------------------------------------------
# Views
# ---------------------------------------------------------------

# Database and DEF are written before any parasitics are extracted
set eco_dir $::env(FLOW_ECO)
file mkdir $eco_dir
write_db      [file join $eco_dir vcat_ddc.odb]
write_def     [file join $eco_dir vcat_ddc.def]
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} [file join $eco_dir vcat_ddc.v]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $::env(FLOW_RESULTS) 7_eco.spef]
read_spef -corner slow [file join $::env(FLOW_RESULTS) 7_eco.spef]
read_spef -corner fast [file join $::env(FLOW_RESULTS) 7_eco.spef]
report_stage_slack "After the ECO, extracted"
