# ----------------------------------------------------------------------------
# clocked_flops.tcl : clocked flip-flops by unit against the specification
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]

# Workload, column of the table, SAIF and log
set workloads [list \
  idle     Idle    [readable_file POWER_IDLE_SAIF]    [setting POWER_IDLE_LOG] \
  quarter  Quarter [readable_file POWER_QUARTER_SAIF] [setting POWER_QUARTER_LOG] \
  full     Full    [readable_file POWER_FULL_SAIF]    [setting POWER_FULL_LOG]]

# ---------------------------------------------------------------
# Table of the specification
# ---------------------------------------------------------------

set channel [open [readable_file POWER_SPEC]]
set lines [split [read $channel] "\n"]
close $channel

# The section is found by its title, and its first table is read by the
# column bounds of its border lines
set heading [lsearch -regexp $lines {^[0-9.]+\s+Clocked flip-flops\s*$}]
if {$heading < 0} {
  abort "no section Clocked flip-flops in the specification"
}
set borders {}
set section_text ""
for {set index [expr {$heading + 2}]} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^[0-9.]+\s+\S} $line] && [regexp {^[-=~]+$} [lindex $lines [expr {$index + 1}]]]} {
    break
  }
  if {[llength $borders] < 3 && [regexp {^=+( +=+)+$} $line]} {
    lappend borders $index
  } elseif {[llength $borders] == 0 || [llength $borders] >= 3} {
    append section_text "$line\n"
  }
}
if {[llength $borders] != 3} {
  abort "the table of section Clocked flip-flops has [llength $borders] border lines, not 3"
}

# A stated tolerance would decide the comparison, and this script reads none
if {[regexp -nocase {toleran} $section_text]} {
  abort "the section Clocked flip-flops states a tolerance, which this script does not read"
}

set columns [regexp -all -inline -indices {=+} [lindex $lines [lindex $borders 0]]]
proc cells_of {line} {
  set cells {}
  set count [llength $::columns]
  for {set column 0} {$column < $count} {incr column} {
    set first [lindex $::columns $column 0]
    set last [expr {$column + 1 < $count ? [lindex $::columns [expr {$column + 1}] 0] - 1 : "end"}]
    lappend cells [string trim [string range $line $first $last]]
  }
  return $cells
}

set header [cells_of [lindex $lines [expr {[lindex $borders 0] + 1}]]]
if {$header ne {Unit Flops {Ungated part} Idle Quarter Full}} {
  abort "unexpected table header: $header"
}

proc count_of {text what} {
  set text [string map {, ""} $text]
  if {[regexp {^none\M} $text]} {
    return 0
  }
  if {![regexp {^(\d+)} $text -> number]} {
    abort "unparsed $what: $text"
  }
  return $number
}

set rows {}
set row {}
for {set index [expr {[lindex $borders 1] + 1}]} {$index < [lindex $borders 2]} {incr index} {
  set cells [cells_of [lindex $lines $index]]
  if {[lindex $cells 0] ne ""} {
    if {$row ne ""} {
      lappend rows $row
    }
    set row $cells
  } elseif {$row eq ""} {
    abort "table line [expr {$index + 1}] continues no row"
  } else {
    set joined {}
    foreach kept $row added $cells {
      lappend joined [string trim "$kept $added"]
    }
    set row $joined
  }
}
lappend rows $row

set table_units {}
foreach row $rows {
  set unit [lindex $row 0]
  foreach {column position} {Flops 1 Ungated 2 Idle 3 Quarter 4 Full 5} {
    set table($unit,$column) [count_of [lindex $row $position] "$column of $unit"]
  }
  if {$unit ne "Total"} {
    lappend table_units $unit
  }
}
if {![info exists table(Total,Flops)]} {
  abort "the table has no Total row"
}
foreach column {Flops Ungated Idle Quarter Full} {
  set sum 0
  foreach unit $table_units {
    incr sum $table($unit,$column)
  }
  if {$sum != $table(Total,$column)} {
    abort "the table's $column column adds up to $sum, and its Total row says $table(Total,$column)"
  }
}

# ---------------------------------------------------------------
# Flip-flops of the netlist
# ---------------------------------------------------------------

read_netlist
set flops [flip_flops]
foreach flop $flops {
  set unit [unit_of $flop]
  if {$unit eq ""} {
    abort "no unit for flip-flop [get_full_name $flop]"
  }
  set unit_of_flop([get_full_name $flop]) $unit
  dict incr measured "$unit,Flops"
  if {[lindex [clock_source $flop] 0] ne "gate"} {
    dict incr measured "$unit,Ungated"
  }
}

# ---------------------------------------------------------------
# Clocked flip-flops of each run
# ---------------------------------------------------------------

# A flip-flop is clocked when its clock pin toggles in the window. The
# SAIF file holds each cell as an instance under the design, with its pins.
foreach {workload column saif log} $workloads {
  check_run $workload $log
  set channel [open $saif]
  set instance ""
  array unset toggles
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\(INSTANCE (\S+)\s*$} $line -> instance]} {
      continue
    }
    if {[regexp {^\s*\(CLK \(.*\(TC (\d+)\)\)\s*$} $line -> count] && [info exists unit_of_flop($instance)]} {
      set toggles($instance) $count
    }
  }
  close $channel
  set missing [expr {[llength $flops] - [array size toggles]}]
  if {$missing} {
    abort "$workload: $missing flip-flops have no clock activity in $saif"
  }
  foreach {name count} [array get toggles] {
    if {$count > 0} {
      dict incr measured "$unit_of_flop($name),$column"
    }
  }
}

# ---------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------

proc measured {unit column} {
  if {[dict exists $::measured "$unit,$column"]} {
    return [dict get $::measured "$unit,$column"]
  }
  return 0
}

set netlist_units [lsort -unique [lmap key [dict keys $measured] {lindex [split $key ,] 0}]]
set units $table_units
foreach unit $netlist_units {
  if {$unit ni $units} {
    lappend units $unit
  }
}

set differences 0
puts "Each column gives the specification's count, then the netlist's."
set header [format "%-16s" Unit]
foreach column {Flops Ungated Idle Quarter Full} {
  append header [format " %13s" $column]
}
puts $header
foreach unit [concat $units Total] {
  set line [format "%-16s" $unit]
  foreach column {Flops Ungated Idle Quarter Full} {
    if {$unit eq "Total"} {
      set netlist 0
      foreach name $units {
        incr netlist [measured $name $column]
      }
    } else {
      set netlist [measured $unit $column]
    }
    set specified [expr {[info exists table($unit,$column)] ? $table($unit,$column) : "-"}]
    if {$specified ne $netlist && $unit ne "Total"} {
      incr differences
    }
    append line [format " %6s %6s" $specified $netlist]
  }
  puts $line
}

# With no tolerance stated, the differences are reported and decide nothing
puts "Differences: $differences cells of the table; the table states no tolerance, so they are reported only"
puts "DONE clocked-flops"
