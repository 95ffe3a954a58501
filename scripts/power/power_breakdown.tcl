# ----------------------------------------------------------------------------
# power_breakdown.tcl : workload power by unit and by clock branch
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]

# Workload, SAIF and log
set workloads [list \
  full     [readable_file POWER_FULL_SAIF]    [setting POWER_FULL_LOG] \
  quarter  [readable_file POWER_QUARTER_SAIF] [setting POWER_QUARTER_LOG] \
  idle     [readable_file POWER_IDLE_SAIF]    [setting POWER_IDLE_LOG]]

# ---------------------------------------------------------------
# Design, constraints and parasitics
# ---------------------------------------------------------------

read_netlist
read_sdc [readable_file POWER_SDC]
read_spef [readable_file POWER_SPEF]
set scene [sta::cmd_scene]

# ---------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------

# Root gates are the clock-gate wrappers of the RTL (an instance path
# ending in .u_icg); every other gate cell is a fine-grain gate of
# synthesis or a copy that repair made of one
proc gate_label {name} {
  if {[regexp {g_gate\[(\d+)\]\.u_(timeslot|bank|macro)_gate\.u_icg$} $name -> index kind]} {
    return "$kind $index"
  }
  foreach {pattern label} {
    u_shared_gate.u_icg$ shared
    u_reg_gate.u_icg$    registers
    u_bist_gate.u_icg$   BIST
    u_bus_gate.u_icg$    {bus side}
  } {
    if {[regexp $pattern $name]} {
      return $label
    }
  }
  return ""
}

# Returns the net on a pin, or nothing where the pin is unconnected
proc pin_net {pin} {
  set net [$pin net]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# Clock cells are named by the stage that placed them
proc clock_kind {name master} {
  if {$master eq $::gate_cell} {
    return [expr {[gate_label $name] ne "" ? "root gate" : "fine gate"}]
  }
  foreach {pattern kind} {
    ^delaybuf delay ^clkrep repeater ^clkleaf leaf ^clkload load
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return buffer
}

# The walk starts at each clock port and passes buffers, inverters and
# gates. Each clock cell and each sink is held with its branch (the port's
# root or the root gate above it) and its nearest gate.
array set branch_of {}
array set gate_above {}
array set kind_of {}
set flop_sinks {}
set macro_names {}
set other_sinks {}
set queue {}
foreach port {clk clk_bus} {
  lappend queue [list [get_nets $port] "$port root" "$port root" "$port root"]
}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net branch gate driver
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_lib_cells -of_objects $cell]
    set master_name [get_property $master name]
    if {[info exists kind_of($name)]} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      if {[get_property $master is_memory]} {
        lappend macro_names $name
      } else {
        lappend flop_sinks $name
      }
      set branch_of($name) $branch
      set gate_above($name) $gate
      set kind_of($name) sink
      set sink_pin($name) [get_property $pin lib_pin_name]
      set parent($name) $driver
      continue
    }
    if {$master_name eq $::gate_cell} {
      if {[get_property $pin lib_pin_name] ne "CLK"} {
        lappend other_sinks "[get_full_name $pin] ($master_name)"
        continue
      }
      set label [gate_label $name]
      set kind_of($name) [clock_kind $name $master_name]
      set branch_of($name) [expr {$label ne "" ? $label : $branch}]
      set gate_above($name) $name
      set parent($name) $driver
      set output [get_pins -of_objects $cell -filter "direction==output"]
      lappend queue [list [pin_net $output] $branch_of($name) $name $name]
      continue
    }
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set kind_of($name) [clock_kind $name $master_name]
      set branch_of($name) $branch
      set gate_above($name) $gate
      set parent($name) $driver
      set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
      set output_net [expr {$output eq "" ? "" : [pin_net $output]}]
      if {$output_net ne ""} {
        lappend queue [list $output_net $branch $gate $name]
      }
      continue
    }
    # Antenna diodes load the clock nets and draw no power
    if {![regexp {^sg13g2_antenna} $master_name]} {
      lappend other_sinks "[get_full_name $pin] ($master_name)"
    }
  }
}
if {[llength $flop_sinks] == 0} {
  abort "the walk from the clock ports reached no flip-flop"
}
set missed 0
foreach flop [flip_flops] {
  if {![info exists kind_of([get_full_name $flop])]} {
    incr missed
  }
}
if {$missed} {
  abort "the walk from the clock ports missed $missed flip-flops"
}
set branches {}
foreach name [array names branch_of] {
  if {[lsearch -exact $branches $branch_of($name)] < 0} {
    lappend branches $branch_of($name)
  }
}
puts [format "Clock network: %d cells, %d flip-flops and %d macro pins on %d branches" \
  [expr {[array size kind_of] - [llength $flop_sinks] - [llength $macro_names]}] [llength $flop_sinks] \
  [llength $macro_names] [llength $branches]]
foreach sink $other_sinks {
  puts "Clock net reaches $sink, which the walk ends at"
}

# ---------------------------------------------------------------
# Units
# ---------------------------------------------------------------

# A cell is counted in the unit named by the first level of its name, or
# else of its output net. Cells that neither names (logic mapped flat,
# repair and hold buffers) are counted with the unit that most of their
# loads belong to, so logic counts with the registers it feeds.
proc unit_of_path {name} {
  set path [split $name .]
  if {[llength $path] < 2} {
    return ""
  }
  foreach level [lrange $path 0 end-1] {
    if {[regexp {^u_\w+_sync$} $level]} {
      return synchronizers
    }
  }
  set top [lindex $path 0]
  if {[regexp {^(g_bank\[\d+\]|u_\w+)$} $top]} {
    return $top
  }
  return ""
}

proc port_unit {port} {
  foreach {pattern unit} {
    ^out_ u_xbar_out ^ahb_ u_regs ^irq u_regs ^lcas_ u_lcas_sink ^mbist_ u_mbist ^scan_out scan
  } {
    if {[regexp $pattern $port]} {
      return $unit
    }
  }
  return top
}

interp recursionlimit {} 20000
array set unit_memo {}
proc unit_of_cell {cell} {
  set name [get_full_name $cell]
  if {[info exists ::unit_memo($name)]} {
    return $::unit_memo($name)
  }
  set ::unit_memo($name) top
  set unit [unit_of_path $name]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
  if {$unit eq ""} {
    foreach output $outputs {
      set net [pin_net $output]
      if {$net ne ""} {
        set unit [unit_of_path [get_full_name $net]]
        if {$unit ne ""} {
          break
        }
      }
    }
  }
  if {$unit eq ""} {
    set votes [dict create]
    foreach output $outputs {
      set net [pin_net $output]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        dict incr votes [unit_of_cell [get_cells -of_objects $load]]
      }
      foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
        dict incr votes [port_unit [get_full_name $port]]
      }
    }
    set best 0
    set unit top
    dict for {candidate count} $votes {
      if {$count > $best && $candidate ne "top"} {
        set best $count
        set unit $candidate
      }
    }
  }
  set ::unit_memo($name) $unit
  return $unit
}

# Macros are left out, as in the standard-cell figure of the power runs
set cells {}
foreach cell [get_cells *] {
  if {![get_property [get_lib_cells -of_objects $cell] is_memory]} {
    lappend cells $cell
  }
}
foreach cell $cells {
  set name [get_full_name $cell]
  if {![info exists kind_of($name)] || $kind_of($name) eq "sink"} {
    set unit_by_name($name) [unit_of_cell $cell]
  }
}

# Each clock cell is shared out over the units of the flip-flops and
# macros that it clocks, in proportion to their number. The root's cells
# count each root gate as one sink of its own, so that the trunk is not
# charged to the units behind closed gates.
array set downstream {}
foreach name [concat $flop_sinks $macro_names] {
  set unit [expr {[info exists unit_by_name($name)] ? $unit_by_name($name) : [unit_of_path $name]}]
  set above $parent($name)
  while {[info exists kind_of($above)]} {
    dict incr downstream($above) $unit
    if {$kind_of($above) eq "root gate"} {
      break
    }
    set above $parent($above)
  }
}
foreach name [array names kind_of] {
  if {$kind_of($name) eq "root gate"} {
    set above $parent($name)
    while {[info exists kind_of($above)]} {
      dict incr downstream($above) "root gates"
      set above $parent($above)
    }
  }
}

# ---------------------------------------------------------------
# Activity of the gates
# ---------------------------------------------------------------

# The share of clock edges that a gate passes, from the toggle counts of
# its CLK and GCLK pins in the SAIF file. The flip-flops' clock toggles
# are kept in flop_toggles.
proc gate_activity {saif} {
  array set counts {}
  array unset ::flop_toggles
  set channel [open $saif]
  set instance ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\(INSTANCE (\S+)\s*$} $line -> instance]} {
      continue
    }
    if {[regexp {^\s*\((\w+) \(.*\(TC (\d+)\)\)\s*$} $line -> pin count]
        && [info exists ::kind_of($instance)]} {
      if {[string match *gate $::kind_of($instance)]} {
        set counts($instance,$pin) $count
      } elseif {$::kind_of($instance) eq "sink" && $pin eq $::sink_pin($instance)} {
        set ::flop_toggles($instance) $count
      }
    }
  }
  close $channel
  set shares {}
  foreach name [array names ::kind_of] {
    if {![string match *gate $::kind_of($name)]} {
      continue
    }
    if {![info exists counts($name,CLK)] || ![info exists counts($name,GCLK)]} {
      abort "gate $name has no CLK or GCLK activity in $saif"
    }
    dict set shares $name [expr {$counts($name,CLK) ? double($counts($name,GCLK)) / $counts($name,CLK) : 0.0}]
  }
  return $shares
}

# ---------------------------------------------------------------
# Power of each workload
# ---------------------------------------------------------------

# Flip-flop pins other than the clock, whose activity is set to none to
# leave the clock pin's own internal power
set data_pins {}
foreach name $flop_sinks {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {![get_property $pin is_register_clock]} {
      lappend data_pins $pin
    }
  }
}

proc add {key values} {
  lassign $values internal switching leakage
  foreach part {internal switching leakage} value [list $internal $switching $leakage] {
    if {![info exists ::sum($key,$part)]} {
      set ::sum($key,$part) 0.0
    }
    set ::sum($key,$part) [expr {$::sum($key,$part) + 1000.0 * $value}]
  }
}

proc total {key} {
  set value 0.0
  foreach part {internal switching leakage} {
    if {[info exists ::sum($key,$part)]} {
      set value [expr {$value + $::sum($key,$part)}]
    }
  }
  return $value
}

proc part {key part} {
  return [expr {[info exists ::sum($key,$part)] ? $::sum($key,$part) : 0.0}]
}

# Timeslot, bank and macro branches are summed over their twelve gates
proc branch_group {branch} {
  regsub { \d+$} $branch {} group
  return $group
}

set units {}
foreach {workload saif log} $workloads {
  set flop_rows($workload) [dict create]
  set clocked_rows($workload) [dict create]
  check_run $workload $log
  read_saif -scope vcat_ddc_tb/dut $saif
  set gate_share($workload) [gate_activity $saif]

  # Whole design as the power run reads it
  sta::redirect_string_begin
  report_power -format json -digits 8
  set report [sta::redirect_string_end]
  foreach group {Sequential Combinational Clock Macro} {
    if {![regexp [format {"%s": \{[^\}]*"total": ([-+0-9.eE]+)} $group] $report -> watts]} {
      abort "$workload: no $group total in the power report"
    }
    set reported($workload,$group) [expr {1000.0 * $watts}]
  }

  foreach cell $cells {
    set name [get_full_name $cell]
    set power [sta::instance_power $cell $scene]
    add "$workload,cells" $power
    if {[info exists kind_of($name)] && $kind_of($name) ne "sink"} {
      lassign $power internal switching leakage
      add "$workload,branch,$branch_of($name),$kind_of($name)" [list $internal 0.0 $leakage]
      add "$workload,branch,$branch_of($name),nets" [list 0.0 $switching 0.0]
      add "$workload,gate,$gate_above($name)" $power
      add "$workload,clock" $power
      if {[info exists downstream($name)]} {
        set sinks [tcl::mathop::+ {*}[dict values $downstream($name)]]
        set group [branch_group $branch_of($name)]
        dict for {unit count} $downstream($name) {
          add "$workload,sink unit,$group,$unit" [lmap value $power {expr {$value * $count / $sinks}}]
        }
      } else {
        add "$workload,sink unit,[branch_group $branch_of($name)],none" $power
      }
    } else {
      set unit $unit_by_name($name)
      if {[lsearch -exact $units $unit] < 0} {
        lappend units $unit
      }
      add "$workload,unit,$unit" $power
    }
  }

  # Clock pin of each flip-flop alone
  set_power_activity -pins $data_pins -density 0.0 -duty 0.5
  foreach name $flop_sinks {
    set internal [lindex [sta::instance_power [get_cells $name] $scene] 0]
    set unit $unit_by_name($name)
    add "$workload,branch,$branch_of($name),flop clock" [list $internal 0.0 0.0]
    add "$workload,gate,$gate_above($name)" [list $internal 0.0 0.0]
    add "$workload,unit clock,$unit" [list $internal 0.0 0.0]
    set group [branch_group $branch_of($name)]
    add "$workload,sink unit,$group,$unit" [list $internal 0.0 0.0]
    set placement [expr {[string match *root $gate_above($name)] || [gate_label $gate_above($name)] ne "" ? "direct" : "fine"}]
    set key "$group|$unit|$placement"
    dict incr flop_rows($workload) $key
    add "$workload,flops,$key" [list $internal 0.0 0.0]
    if {![info exists flop_toggles($name)]} {
      abort "$workload: flip-flop $name has no clock activity"
    }
    if {$flop_toggles($name) > 0} {
      dict incr clocked_rows($workload) $key
    }
  }
  unset_power_activity -pins $data_pins
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

set workload_names {}
foreach {workload saif log} $workloads {
  lappend workload_names $workload
}

puts ""
puts "Standard cells against the power report (mW)"
puts [format "%-10s %10s %10s %10s" Workload Cells Report Clock]
foreach workload $workload_names {
  set report_mw [expr {$reported($workload,Sequential) + $reported($workload,Combinational) + $reported($workload,Clock)}]
  puts [format "%-10s %10.3f %10.3f %10.3f" $workload [total "$workload,cells"] $report_mw [total "$workload,clock"]]
  if {abs([total "$workload,cells"] - $report_mw) > 0.001 * $report_mw} {
    abort "$workload: the cells add up to [total "$workload,cells"] mW, and the report gives $report_mw mW"
  }
}

# Units, without the clock network's cells
set order {u_bus_fifo u_h4_extract g_bank u_lcas_sink u_align u_reassembly u_xbar_out u_regs u_mbist u_clock_ctrl synchronizers}
foreach unit $units {
  set row [expr {[regexp {^g_bank} $unit] ? "g_bank" : $unit}]
  if {[lsearch -exact $order $row] < 0} {
    lappend order $row
  }
  lappend rows_of($row) $unit
}

proc unit_sum {workload row part} {
  set value 0.0
  foreach unit $::rows_of($row) {
    if {$part eq "clock"} {
      set value [expr {$value + [part "$workload,unit clock,$unit" internal]}]
    } elseif {$part eq "total"} {
      set value [expr {$value + [total "$workload,unit,$unit"]}]
    } else {
      set value [expr {$value + [part "$workload,unit,$unit" $part]}]
    }
  }
  return $value
}

foreach workload $workload_names {
  puts ""
  puts "Units at $workload load, clock network apart (mW; flop clock is the flip-flops' clock-pin internal power, within internal)"
  puts [format "%-16s %10s %10s %10s %10s %10s" Unit Internal Switching Leakage Total "Flop clock"]
  foreach row $order {
    if {![info exists rows_of($row)]} {
      continue
    }
    puts [format "%-16s %10.3f %10.3f %10.4f %10.3f %10.3f" $row \
      [unit_sum $workload $row internal] [unit_sum $workload $row switching] [unit_sum $workload $row leakage] \
      [unit_sum $workload $row total] [unit_sum $workload $row clock]]
  }
  puts [format "%-16s %10.3f %10.3f %10.4f %10.3f" "clock network" \
    [part "$workload,clock" internal] [part "$workload,clock" switching] [part "$workload,clock" leakage] [total "$workload,clock"]]
  puts [format "%-16s %10.3f %10.3f %10.4f %10.3f" Total \
    [part "$workload,cells" internal] [part "$workload,cells" switching] [part "$workload,cells" leakage] [total "$workload,cells"]]
}

puts ""
puts "Banks (mW, clock network apart)"
puts [format "%-12s %10s %10s %10s" Bank {*}$workload_names]
foreach unit [lsort -dictionary $rows_of(g_bank)] {
  set line [format "%-12s" $unit]
  foreach workload $workload_names {
    append line [format " %10.3f" [total "$workload,unit,$unit"]]
  }
  puts $line
}

# Branches: clock cells by kind, their output nets, and the flip-flops'
# clock pins
set kinds {{root gate} {fine gate} buffer delay repeater leaf load nets {flop clock}}
set branch_order {}
foreach branch [lsort -dictionary $branches] {
  if {[string match *root $branch]} {
    lappend branch_order $branch
  }
}
foreach pattern {shared registers BIST {bus side} {timeslot *} {bank *} {macro *}} {
  foreach branch [lsort -dictionary $branches] {
    if {[string match $pattern $branch] && [lsearch -exact $branch_order $branch] < 0} {
      lappend branch_order $branch
    }
  }
}
foreach workload $workload_names {
  puts ""
  puts "Clock branches at $workload load (mW; gates, buffers, delay, repeater, leaf and load cells internal and leakage; nets switching)"
  set header [format "%-12s" Branch]
  foreach kind $kinds {
    append header [format " %10s" [string map {{ } _} $kind]]
  }
  append header [format " %10s %10s %10s %10s" Internal Switching Leakage Total]
  puts $header
  foreach branch $branch_order {
    set line [format "%-12s" [string map {{ } _} $branch]]
    foreach part {internal switching leakage} {
      set by_part($part) 0.0
    }
    foreach kind $kinds {
      set key "$workload,branch,$branch,$kind"
      append line [format " %10.3f" [total $key]]
      foreach part {internal switching leakage} {
        set by_part($part) [expr {$by_part($part) + [part $key $part]}]
      }
    }
    append line [format " %10.3f %10.3f %10.4f %10.3f" $by_part(internal) $by_part(switching) $by_part(leakage) \
      [expr {$by_part(internal) + $by_part(switching) + $by_part(leakage)}]]
    puts $line
  }
}

# Branches of one kind of gate summed
foreach workload $workload_names {
  puts ""
  puts "Clock branches at $workload load, timeslot, bank and macro gates summed (mW)"
  set header [format "%-12s" Branch]
  foreach kind $kinds {
    append header [format " %10s" [string map {{ } _} $kind]]
  }
  puts "$header [format %10s Total]"
  set group_order {}
  foreach branch $branch_order {
    set group [branch_group $branch]
    if {[lsearch -exact $group_order $group] < 0} {
      lappend group_order $group
    }
  }
  foreach group [concat $group_order Total] {
    set line [format "%-12s" [string map {{ } _} $group]]
    set group_total 0.0
    foreach kind $kinds {
      set value 0.0
      foreach branch $branch_order {
        if {$group eq "Total" || [branch_group $branch] eq $group} {
          set value [expr {$value + [total "$workload,branch,$branch,$kind"]}]
        }
      }
      set group_total [expr {$group_total + $value}]
      append line [format " %10.3f" $value]
    }
    puts "$line [format %10.3f $group_total]"
  }
}

# Clock network and flip-flop clock pins by the unit that they clock
set groups {{clk root} {clk_bus root} shared timeslot bank macro registers BIST {bus side}}
foreach workload $workload_names {
  puts ""
  puts "Clock power at $workload load by clocked unit and branch (mW; cells shared out by their flip-flops and macros, and the flip-flops' clock pins)"
  set header [format "%-16s" Unit]
  foreach group $groups {
    append header [format " %9s" [string map {{ } _} $group]]
  }
  puts "$header [format %9s Total]"
  foreach row [concat $order {{root gates} none}] {
    set line [format "%-16s" $row]
    set row_total 0.0
    foreach group $groups {
      set value 0.0
      foreach unit [expr {[info exists rows_of($row)] ? $rows_of($row) : [list $row]}] {
        set value [expr {$value + [total "$workload,sink unit,$group,$unit"]}]
      }
      set row_total [expr {$row_total + $value}]
      append line [format " %9.3f" $value]
    }
    puts "$line [format %9.3f $row_total]"
  }
}

# Clock pins of the flip-flops, by branch and unit, directly on a root
# or root gate or behind a fine-grain gate
foreach workload $workload_names {
  puts ""
  puts "Flip-flop clock pins at $workload load by branch and unit (mW; flip-flops, and those clocked in the window)"
  puts [format "%-12s %-16s %-7s %8s %8s %10s" Branch Unit Gating Flops Clocked "Flop clock"]
  foreach key [lsort -dictionary [dict keys $flop_rows($workload)]] {
    lassign [split $key |] group unit placement
    set clocked [expr {[dict exists $clocked_rows($workload) $key] ? [dict get $clocked_rows($workload) $key] : 0}]
    puts [format "%-12s %-16s %-7s %8d %8d %10.3f" [string map {{ } _} $group] $unit $placement \
      [dict get $flop_rows($workload) $key] $clocked [part "$workload,flops,$key" internal]]
  }
}

# Gates whose clock trees draw most, each with the cells and flip-flop
# clock pins up to the next gate below it, and the share of edges passed
proc gate_units {gate} {
  set votes [dict create]
  foreach name $::flop_sinks {
    if {$::gate_above($name) eq $gate} {
      dict incr votes $::unit_by_name($name)
    }
  }
  set text {}
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $votes] {
    lappend text "$unit:$count"
  }
  return [join [lrange $text 0 2] " "]
}

set top_gates [expr {[info exists ::env(POWER_TOP_GATES)] ? $::env(POWER_TOP_GATES) : 40}]
foreach workload $workload_names {
  set rows {}
  foreach gate [array names kind_of] {
    if {[string match *gate $kind_of($gate)]} {
      lappend rows [list $gate [total "$workload,gate,$gate"]]
    }
  }
  foreach port {clk clk_bus} {
    lappend rows [list "$port root" [total "$workload,gate,$port root"]]
  }
  puts ""
  puts "Gates at $workload load, highest first (mW to the next gate down; share of clock edges passed)"
  puts [format "%-52s %-12s %8s %7s %s" Gate Branch Power Share "Flip-flops by unit"]
  foreach row [lrange [lsort -index 1 -real -decreasing $rows] 0 [expr {$top_gates - 1}]] {
    lassign $row gate power
    if {[info exists kind_of($gate)]} {
      set share [format "%6.1f%%" [expr {100.0 * [dict get $gate_share($workload) $gate]}]]
      set branch $branch_of($gate)
    } else {
      set share "-"
      set branch $gate
    }
    puts [format "%-52s %-12s %8.3f %7s %s" $gate [string map {{ } _} $branch] $power $share [gate_units $gate]]
  }
}
puts ""
puts "DONE power-breakdown"
