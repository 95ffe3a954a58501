# ----------------------------------------------------------------------------
# eco_ports.tcl : port registers of clk against the extraction
# ----------------------------------------------------------------------------

# The tree stage centres the port registers on the mean clock arrival
# with placement parasitics. Routing moved some of them by up to 0.27 ns
# against that estimate (run 31: the register file's timeslot group and
# enable registers, below fine-grain gates fed by leaf buffers with long
# input wires), which took them past the 0.5 ns of the clocks check. The
# ECO's first round therefore reads the extraction and moves each port
# register more than 0.4 ns from the mean back towards it. Routing
# the moved clock pins is left to the ECO's reroute, and its second round
# repairs timing against the new extraction.

proc eco_clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc eco_pin_arrival {iterm} {
  set inst [$iterm getInst]
  return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc eco_driver_arrival {net} {
  set driver [driver_of $net]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_pin_arrival $iterm]
    }
  }
}

proc eco_clock_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Net below the register's own clock gate, or below the clock port
proc eco_gate_net {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![eco_clock_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc eco_buffered_nets {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [eco_clock_buffer $inst]} {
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

proc eco_load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc eco_distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [microns [expr {abs($xa - $xb) + abs($ya - $yb)}]]
}

# ---------------------------------------------------------------
# Window of the port registers
# ---------------------------------------------------------------

# Mean over every register of clk, macros and clock gates aside, as the
# clocks check takes it, and the port registers' arrivals
proc eco_port_window {label} {
  set every {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm CLK] eq "NULL" || [clock_gate $inst]} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    if {"clk" ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend every $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
  set arrival_of [dict create]
  foreach register [port_registers clk] {
    dict set arrival_of $register [eco_clock_arrival $register]
  }
  set arrivals [dict values $arrival_of]
  set deviation [tcl::mathfunc::max [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] \
    [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]]
  puts [format "%s: clk mean %.3f ns over %d registers, port registers %d from %.3f to %.3f ns, deviation %.3f ns" \
    $label $mean [llength $every] [dict size $arrival_of] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $deviation]
  return [list $mean $arrival_of]
}

# ---------------------------------------------------------------
# Moves
# ---------------------------------------------------------------

# A late register's clock pin moves to an earlier net of its own gated
# branch within 300 um, nearest the mean plus 0.15 ns. Tree
# buffers qualify, and the fine-grain gate's own output where the
# register lies close to the gate and the net stays small, so that the
# gate's weak drive does not matter. Buffers left without a load are
# removed. An early register gets a string of buf_2 in front of its clock
# pin, about 0.12 ns each at the slow corner, shared by the early
# registers of one net. Returns the nets whose wires must be routed again.
proc eco_port_moves {} {
  set block [ord::get_db_block]
  set limit 0.4
  set aim   0.15
  set reach 300.0
  lassign [eco_port_window "Port registers before the ECO"] mean arrival_of
  set target [expr {$mean + $aim}]

  set reroute [dict create]
  set moved 0
  set left 0
  set early [dict create]
  set emptied {}
  dict for {register arrival} $arrival_of {
    set clock_pin [$register findITerm CLK]
    if {$arrival < $mean - $limit} {
      dict lappend early [$clock_pin getNet] [list $clock_pin [expr {$mean - $aim - $arrival}]]
      continue
    }
    if {$arrival <= $mean + $limit} {
      continue
    }
    set best ""
    set best_error 1e9
    set gate_net [eco_gate_net $clock_pin]
    foreach net [eco_buffered_nets $gate_net] {
      if {$net eq [$clock_pin getNet] || [eco_load_count $net] >= 8} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || [string match "clkport*" [$driver getName]]} {
        continue
      }
      set distance [eco_distance $driver $register]
      set qualifies [regexp {^sg13g2_buf_(4|8|16)$} [[$driver getMaster] getName]]
      if {$net eq $gate_net && [clock_gate $driver] && $distance <= 90 && [eco_load_count $net] < 5} {
        set qualifies 1
      }
      if {!$qualifies || $distance > $reach} {
        continue
      }
      # About 0.05 ns for the extra load and 0.05 ns per 100 um
      set estimate [expr {[eco_driver_arrival $net] + 0.05 + 0.0005 * $distance}]
      set error [expr {abs($estimate - $target)}]
      if {$estimate <= $arrival - 0.08 && $estimate >= $target - 0.25 && $error < $best_error} {
        set best $net
        set best_error $error
        set best_estimate $estimate
      }
    }
    if {$best eq ""} {
      puts [format "No earlier net for %s at %.3f ns" [$register getName] $arrival]
      incr left
      continue
    }
    set old [$clock_pin getNet]
    puts [format "Move %s/CLK from %.3f ns to %s, estimate %.3f ns" [$register getName] $arrival [$best getName] $best_estimate]
    $clock_pin disconnect
    $clock_pin connect $best
    dict set reroute $old 1
    dict set reroute $best 1
    lappend emptied [$old getName]
    incr moved
  }

  # Buffers whose output lost its last load go, up the branch
  set removed 0
  foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [eco_load_count $net] == 0} {
      set driver [driver_of $net]
      if {$driver eq "" || ![eco_clock_buffer $driver]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      dict unset reroute $net
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      dict set reroute $input 1
      incr removed
      set net $input
    }
  }

  set strings 0
  set delayed 0
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
  dict for {net members} $early {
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
      set name "eco_port_${strings}_$stage"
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
    dict set reroute $net 1
    incr strings
  }
  if {$strings} {
    global_connect
  }
  puts "Port registers: $moved late moved to earlier nets, $left left, $removed buffers removed, $delayed early behind $strings strings of buffers"
  return [dict keys $reroute]
}
