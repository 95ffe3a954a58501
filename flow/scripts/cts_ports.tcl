# ----------------------------------------------------------------------------
# cts_ports.tcl : port registers moved towards the mean clock arrival
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage [expr {$::env(PORT_PASS) == 1 ? "4_0_delay" : "4_0_ports_[expr {$::env(PORT_PASS) - 1}]"}]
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
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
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
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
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

# The clocks check holds every port register within 0.5 ns of the mean
# clock arrival at each corner, where the mean is taken over every
# register that the clock reaches, not over the port registers alone:
# in run 15 the port registers' own mean was 0.40 ns later than the
# clock's (5.40 against 5.005 ns at sign-off's slow corner), and 214 of
# 876 sat beyond the window. A late register moves to an earlier net of
# its own gated branch. Where it sits behind a fine-grain gate, the
# gate's clock input moves instead, taking the gate's other registers
# along. Registers as early are delayed by a string of buffers, one
# string for the early registers of each clock net. The step runs three
# times, in sessions of its own, so that each pass sees the last one's
# edits.
set pass      $::env(PORT_PASS)
set registers [port_registers clk]
set limit     [expr {double($::env(PORT_SKEW_LIMIT))}]
set reach     [dbu $::env(PORT_SKEW_REACH)]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# Mean clock arrival over every register of the clock, macros and clock
# gates aside, as the clocks check takes it
set every {}
foreach inst [$block getInsts] {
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

set arrivals {}
foreach register $registers {
  lappend arrivals [clock_arrival $register]
}
set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set over 0
foreach arrival $arrivals {
  if {abs($arrival - $mean) > $limit} {
    incr over
  }
}
puts [format "Pass %d: clk registers %d, mean arrival %.3f ns; port registers %d, %.3f to %.3f ns, mean %.3f ns, %d beyond %.2f ns" \
  $pass [llength $every] $mean [llength $registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  $port_mean $over $limit]

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

set arrival_of [dict create]
foreach register $registers arrival $arrivals {
  dict set arrival_of $register $arrival
}

# Port registers below a fine-grain gate, through its buffers
proc registers_below {gate arrival_of} {
  set found {}
  foreach net [buffered_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $arrival_of $inst]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Port registers below a gate, through its buffers and the gates below it
proc registers_deep {gate arrival_of} {
  set found {}
  foreach net [buffered_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $arrival_of $inst]} {
        lappend found $inst
      }
      if {[is_gate $inst]} {
        lappend found {*}[registers_deep $inst $arrival_of]
      }
    }
  }
  return $found
}

# Only a gate with no other gate below it moves as a whole. The register
# file's gate moved with the registers right below it took the 16 gates
# further down 0.7 ns earlier than their own moves had aimed for, in a
# trial on run 15's tree.
proc leaf_gate {gate} {
  foreach net [buffered_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_gate [$iterm getInst]]} {
        return 0
      }
    }
  }
  return 1
}

# Clock pins to move, each with the time to take off. A late register's
# own clock pin moves, or its fine-grain gate's clock input, which takes
# every register below the gate along. The move centres the gate's port
# registers on the mean: taking
# the latest register to the mean left the others up to 1 ns early in a
# trial on run 15's tree.
set levers [dict create]
set early {}
foreach register $registers arrival $arrivals {
  set clock_pin [$register findITerm CLK]
  if {$arrival > $mean + $limit} {
    set group [list $arrival]
    set lever $clock_pin
    set gate [driver_of [gate_net $clock_pin]]
    if {$gate ne "" && [is_gate $gate] && ![string match "u_clock_ctrl.*" [$gate getName]] && [leaf_gate $gate]} {
      set lever [$gate findITerm CLK]
      set group [lmap below [registers_below $gate $arrival_of] {dict get $arrival_of $below}]
    }
    set centre [expr {([tcl::mathfunc::min {*}$group] + [tcl::mathfunc::max {*}$group]) / 2}]
    set excess [expr {min($centre - $mean, $arrival - $mean)}]
    # A group already centred and still wider than the window leaves its
    # late registers to move on their own, within the gate's subtree
    if {$excess < 0.05 && $lever ne $clock_pin} {
      set lever $clock_pin
      set excess [expr {$arrival - $mean}]
    }
    if {$excess >= 0.05 && (![dict exists $levers $lever] || [dict get $levers $lever] < $excess)} {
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

# Earlier net of the pin's own gated branch, within reach, nearest the
# target and no more than 0.25 ns before it, that has a load to spare
# under the fanout limit of 8. Where no net comes within 0.25 ns of the
# target, the nearest earlier one still takes part of the excess. Only
# tree buffers qualify: a far register on a clock gate's own output
# arrived 0.9 ns later than estimated (run 12). The port step's own
# buffers do not: a tap fed from another tap 400 um away left a clock
# slew of 199.9 ps at typical (run 15).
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
    if {$driver eq "" || $driver eq $inst || ![regexp {^sg13g2_buf_(4|8|16)$} [[$driver getMaster] getName]]
        || [string match "clkport*" [$driver getName]]} {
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
    if {$estimate < $current - 0.05 && $estimate > $target - 0.25 && $error < $best_error} {
      set best $net
      set best_error $error
      set ::chosen_estimate $estimate
    }
  }
  return $best
}

# Where no net near the pin is early enough and has a load to spare, the
# pin gets a tap buffer of its own beside it, fed from an earlier net of
# its branch up to twice as far away. Only a buf_8 or buf_16 feeds a tap:
# a tap on a buf_4 leaf net arrived 0.59 ns after its estimate (run 21's
# trials).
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
    if {$driver eq "" || $driver eq $inst || ![regexp {^sg13g2_buf_(8|16)$} [[$driver getMaster] getName]]
        || [string match "clkport*" [$driver getName]]} {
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
    if {$estimate < $current - 0.05 && $estimate > $target - 0.25 && $error < $best_error} {
      set best $net
      set best_error $error
      set ::chosen_estimate $estimate
    }
  }
  return $best
}

# Where no net of the branch comes within 0.25 ns of the target, the
# latest one before it feeds the tap through a string of buf_2, about
# 0.12 ns each. The delay strings of delay cells leave fewer nets to tap
# than the buf_16 strings did (run 21's tree: the data phase registers of
# u_regs found none).
proc padded_tap_net {lever target reach} {
  set inst [$lever getInst]
  lassign [$inst getLocation] x y
  set best ""
  set best_estimate -1e9
  foreach net [buffered_nets [gate_net $lever]] {
    if {[load_count $net] >= 8} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || $driver eq $inst || ![regexp {^sg13g2_buf_(8|16)$} [[$driver getMaster] getName]]
        || [string match "clkport*" [$driver getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $reach} {
      continue
    }
    set estimate [expr {[driver_arrival $net] + 0.17 + 0.0005 * [microns $distance]}]
    if {$estimate < $target && $estimate > $best_estimate} {
      set best $net
      set best_estimate $estimate
    }
  }
  set ::chosen_estimate $best_estimate
  return $best
}

proc lever_name {lever} {
  return "[[$lever getInst] getName]/[[$lever getMTerm] getName]"
}

# ---------------------------------------------------------------
# Block gates whose port registers are late as a whole
# ---------------------------------------------------------------

# A block gate with gates of its own below it moves first where the
# centre of its port registers lies 0.1 ns or more after the mean. The
# register file's gate in run 30 came 0.64 ns late as a whole, with its
# port registers over 1.4 ns, so that no net of its own branch was early
# enough for its fine-grain gates. The levers below a moved block, and
# its early registers, wait for the next pass, whose session sees the
# move.
set settled [dict create]
set blocks_moved 0
foreach gate [$block getInsts] {
  if {![is_gate $gate] || [string match "u_clock_ctrl.*" [$gate getName]] || [leaf_gate $gate]} {
    continue
  }
  set below [registers_deep $gate $arrival_of]
  if {![llength $below] || [llength [lmap inst $below {expr {[dict exists $settled $inst] ? $inst : [continue]}}]]} {
    continue
  }
  set group [lmap inst $below {dict get $arrival_of $inst}]
  set centre [expr {([tcl::mathfunc::min {*}$group] + [tcl::mathfunc::max {*}$group]) / 2}]
  if {$centre - $mean < 0.1} {
    continue
  }
  set lever [$gate findITerm CLK]
  set target [expr {[pin_arrival $lever] - ($centre - $mean)}]
  set net [earlier_net $lever $target $reach]
  if {$net eq ""} {
    puts [format "No net for block gate %s at %.3f ns, target %.3f ns" [lever_name $lever] [pin_arrival $lever] $target]
    continue
  }
  puts [format "Move block gate %s from %.3f ns to %s, target %.3f ns, estimate %.3f ns, %d port registers from %.3f to %.3f ns" \
    [lever_name $lever] [pin_arrival $lever] [$net getName] $target $::chosen_estimate [llength $below] \
    [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group]]
  $lever disconnect
  $lever connect $net
  incr blocks_moved
  foreach inst $below {
    dict set settled $inst 1
  }
}
foreach lever [dict keys $levers] {
  set inst [$lever getInst]
  foreach register [expr {[is_gate $inst] ? [registers_below $inst $arrival_of] : [list $inst]}] {
    if {[dict exists $settled $register]} {
      dict unset levers $lever
      break
    }
  }
}
set early [lmap register $early {expr {[dict exists $settled $register] ? [continue] : $register}}]

set moved 0
set taps 0
set tap_master [[ord::get_db] findMaster sg13g2_buf_4]
set parents_moved [dict create]
dict for {lever excess} $levers {
  set target [expr {[pin_arrival $lever] - $excess}]
  set net [earlier_net $lever $target $reach]
  if {$net ne ""} {
    puts [format "Move %s from %.3f ns to %s, target %.3f ns, estimate %.3f ns" [lever_name $lever] \
      [pin_arrival $lever] [$net getName] $target $::chosen_estimate]
    $lever disconnect
    $lever connect $net
    incr moved
    continue
  }
  # A tap up to three times the reach away, where none is nearer: the
  # bus FIFO's gate in the die's corner found its nearest fitting delay
  # buffer 672 um away in a trial on run 15's tree
  set net [tap_net $lever $target [expr {2 * $reach}]]
  if {$net eq ""} {
    set net [tap_net $lever $target [expr {3 * $reach}]]
  }
  # A gate with nothing early enough in its branch moves its parent gate,
  # a block gate such as the BIST's, with every port register below the
  # parent centred on the mean
  if {$net eq "" && [is_gate [$lever getInst]]} {
    set parent [driver_of [gate_net $lever]]
    if {$parent ne "" && [is_gate $parent] && ![string match "u_clock_ctrl.*" [$parent getName]]
        && ![dict exists $parents_moved $parent]} {
      dict set parents_moved $parent 1
      set group [lmap inst [registers_deep $parent $arrival_of] {dict get $arrival_of $inst}]
      set centre [expr {([tcl::mathfunc::min {*}$group] + [tcl::mathfunc::max {*}$group]) / 2}]
      # Only a parent whose port registers fit the window together: the
      # register file's gate, with 701 port registers below it over 1.5 ns,
      # took its gates' own moves along in the same trial
      set span [expr {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group]}]
      if {$centre - $mean >= 0.05 && $span <= 2 * $limit} {
        set lever [$parent findITerm CLK]
        set target [expr {[pin_arrival $lever] - ($centre - $mean)}]
        set net [earlier_net $lever $target $reach]
        if {$net ne ""} {
          puts [format "Move %s from %.3f ns to %s, target %.3f ns, estimate %.3f ns" [lever_name $lever] \
            [pin_arrival $lever] [$net getName] $target $::chosen_estimate]
          $lever disconnect
          $lever connect $net
          incr moved
          continue
        }
        set net [tap_net $lever $target [expr {3 * $reach}]]
      }
    }
  }
  set padding 0
  if {$net eq ""} {
    set net [padded_tap_net $lever $target [expr {3 * $reach}]]
    set padding [expr {int(round(($target - $::chosen_estimate) / 0.12))}]
  }
  # The bus FIFO's read-side gate in the die's south-west corner found no
  # net early enough within three reaches on run 30's tree, where the
  # nearest trunk of its branch comes 1.0 ns late, so a corner gate may
  # reach twice as far before it is left
  if {$net eq ""} {
    set net [padded_tap_net $lever $target [expr {6 * $reach}]]
    set padding [expr {int(round(($target - $::chosen_estimate) / 0.12))}]
  }
  if {$net eq ""} {
    puts [format "No net for %s at %.3f ns, target %.3f ns" [lever_name $lever] [pin_arrival $lever] $target]
    continue
  }
  lassign [[$lever getInst] getLocation] x y
  puts [format "Tap %s from %.3f ns on %s, target %.3f ns, estimate %.3f ns, %d buffers before the tap" \
    [lever_name $lever] [pin_arrival $lever] [$net getName] $target $::chosen_estimate $padding]
  for {set stage 0} {$stage < $padding} {incr stage} {
    set name "clkport_${pass}_tap${taps}_$stage"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set net $output
  }
  set name "clkporttap_${pass}_$taps"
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
  set deficit [expr {$mean - $limit / 2 - [dict get $arrival_of $register]}]
  if {$deficit < 0.06} {
    continue
  }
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
    set name "clkport_${pass}_${strings}_$stage"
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
puts "Pass $pass: $blocks_moved block gates moved, [dict size $levers] late groups, $moved moved to earlier clock nets, $taps on taps of their own, $delayed early registers behind $strings strings of buffers"

save_stage [expr {$::env(PORT_PASS) == $::env(PORT_PASSES) ? "4_0_ports" : "4_0_ports_$::env(PORT_PASS)"}]
