# ----------------------------------------------------------------------------
# check_timing.tcl : hand-off views timed against sign-off figures
# ----------------------------------------------------------------------------

set mode      $::env(CHECK_MODE)
set corner    $::env(CHECK_CORNER)
set tolerance [expr {$::env(CHECK_TOLERANCE_PS) / 1000.0}]

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------

foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design vcat_ddc
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# Sign-off times recovery, removal and clock gating checks too
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ns

report_parasitic_annotation

# ---------------------------------------------------------------
# Figures
# ---------------------------------------------------------------

# Worst slack over every endpoint, and over the endpoints whose worst path
# starts at an input or ends at an output, where the port budgets act
proc port_worst {side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set start [get_property $end startpoint]
    if {![[$end pin] is_top_level_port] && ![$start is_top_level_port]} continue
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set measured [dict create \
  setup_wns [worst_slack -max] \
  hold_wns  [worst_slack -min] \
  port_setup_wns [port_worst max] \
  port_hold_wns  [port_worst min]]

# ---------------------------------------------------------------
# Sign-off figures of the same mode and corner
# ---------------------------------------------------------------

set folders [glob -nocomplain -type d [file join $::env(CHECK_SIGNOFF) ${corner}_*]]
if {[llength $folders] != 1} {
  error "expected one sign-off folder for $corner under $::env(CHECK_SIGNOFF), found [llength $folders]"
}
set facts [open [file join [lindex $folders 0] sta.tsv]]
set reported {}
while {[gets $facts line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    worst {
      dict set reported [expr {[lindex $fields 1] eq "max" ? "setup_wns" : "hold_wns"}] [lindex $fields 2]
    }
    slack {
      lassign $fields - side role is_port slack endpoint startpoint
      if {!$is_port && [string first / $startpoint] >= 0} continue
      set key [expr {$side eq "max" ? "port_setup_wns" : "port_hold_wns"}]
      if {![dict exists $reported $key] || $slack < [dict get $reported $key]} {
        dict set reported $key $slack
      }
    }
  }
}
close $facts

# ---------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------

set table [open $::env(CHECK_TABLE) w]
set failed 0
dict for {figure value} $measured {
  if {$value eq "" || ![dict exists $reported $figure]} {
    puts $table [join [list $mode $corner $figure $value - - missing] \t]
    set failed 1
    continue
  }
  set signed [dict get $reported $figure]
  set difference [expr {$value - $signed}]
  set verdict [expr {abs($difference) <= $tolerance ? "ok" : "differs"}]
  if {$verdict ne "ok"} {
    set failed 1
  }
  puts $table [join [list $mode $corner $figure [format %.4f $value] [format %.4f $signed] \
                       [format %.1f [expr {$difference * 1000}]] $verdict] \t]
}
close $table

if {$failed} {
  puts "HANDOFF TIMING $mode $corner: FAIL"
  exit 1
}
puts "HANDOFF TIMING $mode $corner: PASS"
