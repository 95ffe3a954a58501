# ----------------------------------------------------------------------------
# gated_flops.tcl : share of flip-flops behind a clock gate
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]

set limit_pct 90.0

read_netlist

set flops [flip_flops]
set gated 0
set ungated {}
foreach flop $flops {
  lassign [clock_source $flop] kind name
  if {$kind eq "gate"} {
    incr gated
  } else {
    set unit [unit_of $flop]
    dict incr ungated [list $kind $name [expr {$unit eq "" ? "-" : $unit}]]
  }
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

set total [llength $flops]
set share [expr {100.0 * $gated / $total}]
puts [format "%-10s %-16s %-18s %s" Source Name Unit Ungated]
foreach key [lsort [dict keys $ungated]] {
  lassign $key kind name unit
  puts [format "%-10s %-16s %-18s %d" $kind $name $unit [dict get $ungated $key]]
}
puts [format "Gated flip-flops: %d of %d (%.2f%%), limit at least %.0f%%" $gated $total $share $limit_pct]
if {$share < $limit_pct} {
  puts "FAIL gated-flops"
  exit 1
}
puts "PASS gated-flops"
