# ----------------------------------------------------------------------------
# cts_ports.tcl : port registers moved towards the mean clock arrival
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage 4_0_tree
set block [ord::get_db_block]
estimate_parasitics -placement

# ---------------------------------------------------------------
# Clock nets a register may move to
# ---------------------------------------------------------------

# A register may only move within the buffered net below its own clock
# gate, or below the clock port, so that its gating stays the same
proc gate_net {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc buffered_nets {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc driver_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0.0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins "[$driver getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
}

# ---------------------------------------------------------------
# Late registers to earlier nets, early registers behind buffers
# ---------------------------------------------------------------

# The clocks check holds every port register to the mean arrival within
# 0.5 ns at each corner. A late register moves to an earlier net of its
# own gated branch. Where it sits behind a fine-grain gate, the gate's
# clock input moves instead, taking the gate's other registers along.
# Registers as early are delayed by a string of buffers, one string for
# the early registers of each clock net.
set registers [port_registers clk]
set limit     [expr {double($::env(PORT_SKEW_LIMIT))}]
set reach     [dbu $::env(PORT_SKEW_REACH)]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

set arrivals {}
foreach register $registers {
  lappend arrivals [clock_arrival $register]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Port registers: %d, clock arrival %.3f to %.3f ns, mean %.3f ns" [llength $registers] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]

# Clock pins to move, each with the time to take off
set levers [dict create]
set early {}
foreach register $registers arrival $arrivals {
  set clock_pin [$register findITerm CLK]
  if {$arrival > $mean + $limit} {
    set lever $clock_pin
    set gate [driver_of [gate_net $clock_pin]]
    if {$gate ne "" && [[$gate getMaster] getName] eq "sg13g2_slgcp_1" && ![string match "u_clock_ctrl.*" [$gate getName]]} {
      set lever [$gate findITerm CLK]
    }
    set excess [expr {$arrival - $mean}]
    if {![dict exists $levers $lever] || [dict get $levers $lever] < $excess} {
      dict set levers $lever $excess
    }
  } elseif {$arrival < $mean - $limit} {
    lappend early $register
  }
}

proc pin_arrival {iterm} {
  set inst [$iterm getInst]
  return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Earlier net of the pin's own gated branch, within reach and 0.25 ns of
# the target, that has a load to spare under the fanout limit of 8. Only
# tree buffers qualify: a far register on a clock gate's own output
# arrived 0.9 ns later than estimated (run 12).
proc earlier_net {lever target reach} {
  set inst [$lever getInst]
  lassign [$inst getLocation] x y
  set current [pin_arrival $lever]
  set best ""
  set best_error 1e9
  foreach net [buffered_nets [gate_net $lever]] {
    if {$net eq [$lever getNet] || [load_count $net] >= 8} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || $driver eq $inst || ![regexp {^sg13g2_buf_(4|8|16)$} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $reach} {
      continue
    }
    # About 0.05 ns for the driver's extra load and 0.05 ns per 100 um
    set estimate [expr {[driver_arrival $net] + 0.05 + 0.0005 * [microns $distance]}]
    set error [expr {abs($estimate - $target)}]
    if {$estimate < $current - 0.05 && $error < 0.25 && $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# Where no net near the pin is early enough and has a load to spare, the
# pin gets a tap buffer of its own beside it, fed from an earlier net of
# its branch up to twice as far away
proc tap_net {lever target reach} {
  set inst [$lever getInst]
  lassign [$inst getLocation] x y
  set current [pin_arrival $lever]
  set best ""
  set best_error 1e9
  foreach net [buffered_nets [gate_net $lever]] {
    if {[load_count $net] >= 8} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || $driver eq $inst || ![regexp {^sg13g2_buf_(4|8|16)$} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $reach} {
      continue
    }
    # The tap buffer adds about 0.12 ns
    set estimate [expr {[driver_arrival $net] + 0.17 + 0.0005 * [microns $distance]}]
    set error [expr {abs($estimate - $target)}]
    if {$estimate < $current - 0.05 && $error < 0.25 && $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

set moved 0
set taps 0
set tap_master [[ord::get_db] findMaster sg13g2_buf_4]
dict for {lever excess} $levers {
  set target [expr {[pin_arrival $lever] - $excess}]
  set net [earlier_net $lever $target $reach]
  if {$net ne ""} {
    $lever disconnect
    $lever connect $net
    incr moved
    continue
  }
  set net [tap_net $lever $target [expr {2 * $reach}]]
  if {$net eq ""} {
    continue
  }
  lassign [[$lever getInst] getLocation] x y
  set name "clkporttap_$taps"
  set buffer [odb::dbInst_create $block $tap_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $lever disconnect
  $lever connect $output
  incr taps
}

# Early registers that share a clock net get one string of buffers
# together, about 0.12 ns each at the slow corner, enough to reach the
# mean less the limit
set deficits [dict create]
foreach register $early {
  set clock_pin [$register findITerm CLK]
  set deficit [expr {$mean - $limit / 2 - [clock_arrival $register]}]
  set net [$clock_pin getNet]
  dict lappend deficits $net [list $clock_pin $deficit]
}
set delayed 0
set strings 0
dict for {net members} $deficits {
  set deficit [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
  set count [expr {max(1, int(round($deficit / 0.12)))}]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [[[lindex $member 0] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set input $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set name "clkport_${strings}_$stage"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set input $output
  }
  foreach member $members {
    set clock_pin [lindex $member 0]
    $clock_pin disconnect
    $clock_pin connect $input
    incr delayed
  }
  incr strings
}
global_connect
detailed_placement
puts "Port registers: [dict size $levers] late groups, $moved moved to earlier clock nets, $taps on taps of their own, $delayed early registers behind $strings strings of buffers"

save_stage 4_0_ports
