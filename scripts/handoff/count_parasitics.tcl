# ----------------------------------------------------------------------------
# count_parasitics.tcl : hand-off drivers without parasitics, by kind
# ----------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design vcat_ddc
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# ---------------------------------------------------------------
# Drivers that the timer holds without parasitics
# ---------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# Drivers are listed one a line after each count, indented by one space
set found [dict create]
set listed [dict create unannotated {} partial {}]
set section ""
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
    dict set found $section $count
  } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name]} {
    dict lappend listed $section $name
  }
}
foreach section {unannotated partial} {
  if {![dict exists $found $section]} {
    error "no $section count in the annotation report"
  }
  if {[dict get $found $section] != [llength [dict get $listed $section]]} {
    error "$section count [dict get $found $section] against [llength [dict get $listed $section]] drivers listed"
  }
}

# ---------------------------------------------------------------
# Kinds
# ---------------------------------------------------------------

# A driver without a load has no wire in the routed database, so it needs
# no parasitics. One with a load does, and counts as a defect.
proc load_count {net} {
  set count 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] in {input bidirect}} {
      incr count
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] in {output bidirect}} {
      incr count
    }
  }
  return $count
}

proc driver_kind {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set net [get_nets -quiet $name]
    if {$net eq "" || [load_count $net] == 0} {
      return "input port reaching no cell"
    }
    return "loaded driver"
  }
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [load_count $net] > 0} {
    return "loaded driver"
  }
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_name $lib_pin] eq [get_property $pin lib_pin_name]
        && [$lib_pin function] in {0 1}} {
      return "tie cell without load"
    }
  }
  if {[get_property $pin clocks] ne ""} {
    return "clock cell without load"
  }
  return "logic cell without load"
}

set kinds [dict create]
foreach name [dict get $listed unannotated] {
  dict lappend kinds [driver_kind $name] $name
}
foreach name [dict get $listed partial] {
  dict lappend kinds "partially annotated driver" $name
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

set defects 0
puts [format "%-30s %6s  %-8s  %s" kind count verdict example]
dict for {kind names} $kinds {
  if {$kind in {"loaded driver" "partially annotated driver"}} {
    set verdict defect
    incr defects [llength $names]
  } else {
    set verdict no_wire
  }
  puts [format "%-30s %6d  %-8s  %s" $kind [llength $names] $verdict [lindex $names 0]]
}
puts [format "%-30s %6d" total [expr {[dict get $found unannotated] + [dict get $found partial]}]]

if {$defects} {
  foreach kind {"loaded driver" "partially annotated driver"} {
    if {[dict exists $kinds $kind]} {
      foreach name [dict get $kinds $kind] {
        puts "missing parasitics: $kind $name"
      }
    }
  }
  puts "HANDOFF PARASITICS: FAIL ($defects loaded drivers without parasitics)"
  exit 1
}
puts "HANDOFF PARASITICS: PASS"
