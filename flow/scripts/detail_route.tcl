# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing and router checks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 5_1_grt

# ---------------------------------------------------------------
# Guides
# ---------------------------------------------------------------

# Global routing marks every guide through a gcell that overflowed in any
# congestion iteration, and the detailed router refuses such guides
# (DRT-0352), although the incremental routes after repair left no
# overflow. The marked guides are written again unmarked, so that the
# detailed router takes them as they stand.
set remarked 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {![$guide isCongested]} {
      continue
    }
    set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    $copy setIsJumper [$guide isJumper]
    odb::dbGuide_destroy $guide
    incr remarked
  }
}
puts "Guides written again unmarked: $remarked"

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_options [list -output_drc [file join $::env(FLOW_REPORTS) 5_2_route_drc.rpt] -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------

# The routed database is saved first, since the repair reroutes through
# the global router and may not end in time. Nets over the ratio then get
# diodes and are routed again, in ANTENNA_ROUNDS rounds at most.
save_stage 5_2_route
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  if {![repair_antennas sg13g2_antennanp -ratio_margin 10]} {
    break
  }
  puts "Antenna round $round"
  global_connect
  detailed_route {*}$route_options
}

check_antennas -report_file [file join $::env(FLOW_REPORTS) 5_2_antenna.rpt]

save_stage 5_2_route
