# ----------------------------------------------------------------------------
# power_ratios.tcl : idle and quarter-load power against full load
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]

# Workload, result file, limit as a share of full load
set workloads {
  full    POWER_FULL_RESULT    {}
  idle    POWER_IDLE_RESULT    15.0
  quarter POWER_QUARTER_RESULT 45.0
}

proc read_result {name} {
  set path [readable_file $name]
  set channel [open $path]
  set line [string trim [read $channel]]
  close $channel
  if {![regexp {^workload \S+ standard_cell_mw ([0-9.]+) .* macro_mw ([0-9.]+) .* window_ns ([0-9.]+) annotated_pct [0-9.]+$} \
        $line -> standard macro window]} {
    abort "unparsed power result in $path: $line"
  }
  return [list $standard $macro $window]
}

foreach {workload name limit} $workloads {
  set figures($workload) [read_result $name]
}
set full_mw [lindex $figures(full) 0]
if {$full_mw <= 0.0} {
  abort "full-load standard-cell power is $full_mw mW"
}

set failures 0
puts [format "%-8s %12s %12s %11s %8s %s" Workload "Cells (mW)" "Macros (mW)" Window Ratio Limit]
foreach {workload name limit} $workloads {
  lassign $figures($workload) standard macro window
  set ratio [expr {100.0 * $standard / $full_mw}]
  if {$limit eq ""} {
    set verdict reference
  } elseif {$ratio <= $limit} {
    set verdict [format "at most %.0f%% PASS" $limit]
  } else {
    set verdict [format "at most %.0f%% FAIL" $limit]
    incr failures
  }
  puts [format "%-8s %12.3f %12.3f %8.1f us %7.2f%% %s" $workload $standard $macro [expr {$window / 1000.0}] $ratio $verdict]
}

if {$failures} {
  puts "FAIL power-ratios"
  exit 1
}
puts "PASS power-ratios"
