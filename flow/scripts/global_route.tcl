# ----------------------------------------------------------------------------
# global_route.tcl : global routing and antenna repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 4_cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ---------------------------------------------------------------
# Routing resources
# ---------------------------------------------------------------

# The tracks on the cells' grid come from the floorplan. Metal2 and Metal3
# are reserved more than the layers above, because crowding on Metal2 is
# what slows detailed routing. Metal4 keeps most of its tracks, since it
# carries the north to south routes through the gutters and between the
# banks' own Metal4 strips.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------

# Any overflow left after the congestion iterations stops the stage. The
# congested database is kept for a look at where it overflows.
file mkdir $::env(FLOW_REPORTS)
pin_access
if {[catch {global_route -congestion_iterations 30 -verbose \
      -congestion_report_file [file join $::env(FLOW_REPORTS) 5_1_congestion.rpt]} message]} {
  save_stage 5_1_grt_congested
  error "global route left overflow: $message"
}

estimate_parasitics -global_routing
report_stage_slack "Global route"

# ---------------------------------------------------------------
# Repair with routed parasitics
# ---------------------------------------------------------------

# Routes that detour round the banks are longer than placement estimated.
# Each repair is legalized and its moved nets are routed again.
proc route_changes {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file [file join $::env(FLOW_REPORTS) 5_1_congestion_incremental.rpt]
  estimate_parasitics -global_routing
}

repair_design
route_changes
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES)
route_changes
report_stage_slack "After setup repair"

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
route_changes
report_stage_slack "After hold repair"

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file [file join $::env(FLOW_REPORTS) 5_1_antenna.rpt]

# The diodes are legalized by the repair itself and need their supplies
check_placement -verbose
global_connect

save_stage 5_1_grt
