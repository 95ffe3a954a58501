# ----------------------------------------------------------------------------
# cts_macro.tcl : macro clocks tapped again on the finished tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage 4_0_ports
set block [ord::get_db_block]
estimate_parasitics -placement

# The tree stage taps each macro gate where the clock arrives
# MACRO_CLOCK_LEAD before the mean of the macro's interface registers, but
# it does so on the builder's tree, before the delay strings are rebuilt
# and the port registers moved. Those passes took the registers of some
# banks over a nanosecond earlier: run 34's bank 11 was left with a lead
# of -0.127 ns at the end of the tree stage, and its read path missed
# setup by 0.008 ns at sign-off. The lead is taken here against the
# interface registers and against the registers that the macro's outputs
# reach, whichever come earlier, since the read path binds.

# Sequential cells that a macro's data outputs reach
proc capture_registers {macro} {
  set found {}
  set pins [get_pins "[$macro getName]/A_DOUT*"]
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && $inst ni $found} {
      lappend found $inst
    }
  }
  return $found
}

proc mean_clock {registers} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]}]
  }
  return [expr {$total / max([llength $registers], 1)}]
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc output_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
}

# Candidate taps: nets of the ungated root tree below the clock port,
# driven by a buf_8 or buf_16 and with a load to spare under the fanout
# limit of 8. The port step's taps do not qualify.
set root_net [[$block findBTerm clk] getNet]
set taps {}
set pending [list $root_net]
while {[llength $pending]} {
  set pending [lassign $pending tree_net]
  foreach iterm [$tree_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend pending $output
    if {![regexp {^sg13g2_buf_(8|16)$} [[$inst getMaster] getName]] || [string match "clkport*" [$inst getName]]
        || [load_count $output] >= 8} {
      continue
    }
    lappend taps [list $output [output_arrival $inst] {*}[$inst getLocation]]
  }
}
puts "Macro clock taps: [llength $taps] candidate buffers on the root tree"
if {![llength $taps]} {
  error "no candidate tap on the root tree"
}

set lead $::env(MACRO_CLOCK_LEAD)
set moved 0
foreach macro [sram_instances] {
  set name  [$macro getName]
  set gate  [driver_of [[$macro findITerm A_CLK] getNet]]
  if {$gate eq "" || ![string match "*u_macro_gate*" [$gate getName]]} {
    error "$name is not clocked by a macro gate"
  }
  set interface [interface_registers $macro]
  set capture   [capture_registers $macro]
  if {![llength $interface] || ![llength $capture]} {
    error "$name: [llength $interface] interface and [llength $capture] capture registers"
  }
  set reference [expr {min([mean_clock $interface], [mean_clock $capture])}]
  set macro_arrival [get_property [get_pins "$name/A_CLK"] arrival_max_rise]
  set gate_arrival  [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
  set now [expr {$reference - $macro_arrival}]
  set target [expr {$gate_arrival - ($lead - $now)}]
  if {$now >= $lead - 0.3 && $now <= $lead + 0.5} {
    puts [format "Macro clock %s: lead %.3f ns over %d interface and %d capture registers, kept" \
      $name $now [llength $interface] [llength $capture]]
    continue
  }

  # Nearest tap to the target that arrives no more than 0.1 ns after it,
  # at about 0.05 ns for the extra load and 0.05 ns per 100 um of wire
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_error 1e9
  foreach tap $taps {
    lassign $tap tap_net arrival x y
    set estimate [expr {$arrival + 0.05 + 0.0005 * [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]}]
    set error [expr {abs($estimate - $target)}]
    if {$estimate <= $target + 0.1 && $error < $best_error} {
      set best $tap_net
      set best_error $error
      set best_estimate $estimate
    }
  }
  if {$best eq "" || $best_error >= abs($gate_arrival - $target)} {
    puts [format "Macro clock %s: lead %.3f ns, no better tap for %.3f ns" $name $now $target]
    continue
  }
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved
  puts [format "Macro clock %s: lead %.3f ns over %d interface and %d capture registers, gate from %.3f ns to %s, target %.3f ns, estimate %.3f ns" \
    $name $now [llength $interface] [llength $capture] $gate_arrival [$best getName] $target $best_estimate]
}
puts "Macro clocks: $moved gates tapped again"

save_stage 4_0_macro
