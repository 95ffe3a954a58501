# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing and router checks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 5_1_grt

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc [file join $::env(FLOW_REPORTS) 5_2_route_drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

check_antennas -report_file [file join $::env(FLOW_REPORTS) 5_2_antenna.rpt]

save_stage 5_2_route
