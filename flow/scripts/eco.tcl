# ----------------------------------------------------------------------------
# eco.tcl : incremental timing repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# The stage runs as two OpenROAD sessions. ECO_PART "repair" reads the
# final database, runs the repair rounds and the electrical checks, and
# writes 7_eco_closing.odb; ECO_PART "close" reads that database in a
# session of its own, runs the closing checks and writes the ECO views.
# In the session that had routed the rounds and checks, the detailed
# route of the first closing check's hold cells stopped with DRT-0206
# (nets with a pin not reached); in a new session on the written
# database the same repair routed with no violation.
switch -- $::env(ECO_PART) {
  repair  { read_db [file join $::env(FLOW_FINAL) vcat_ddc.odb] }
  close   { read_db [file join $::env(FLOW_RESULTS) 7_eco_closing.odb] }
  default { error "ECO_PART is $::env(ECO_PART), not repair or close" }
}
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set ::clock_tree_built 1
source [file join $::flow_scripts wire_rc.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------

# Each round makes the placement estimate first and reads the extraction
# over it. Nets in the SPEF keep their extracted values, while the nets
# that repair creates or changes are estimated. Without the estimate
# underneath, the new buffers of run 07 were sized for pins alone and
# left driving up to 727 fF after routing. The second round repairs
# against the extraction of the first round's routing. Fillers go before
# the estimate, since the estimator would otherwise hold their removal
# against the repair.
remove_fillers
define_process_corner -ext_model_index 0 X
set ::route_options [list -output_drc [file join $::env(FLOW_REPORTS) 7_eco_drc.rpt] -verbose 1]

# Repair sizes against the placement estimate and can leave a net that the
# extraction puts over a limit (12 capacitance pins and one macro pin's
# slew in run 12). Each such net's driver is sized up, or where it is the
# largest of its kind, gets a buffer beside it that takes over the net.
proc repair_extracted_electrical {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    if {$pin eq ""} {
      error "no pin $name in the electrical report"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [driver_of $net]
    if {$driver ne ""} {
      dict set drivers $driver $net
    }
  }

  set db [ord::get_db]
  set block [ord::get_db_block]
  set sized 0
  set buffered 0
  dict for {driver net} $drivers {
    set larger ""
    if {[regexp {^(sg13g2_.*)_([0-9]+)$} [[$driver getMaster] getName] -> family size]} {
      foreach candidate {2 4 8 16} {
        if {$candidate > $size && [$db findMaster ${family}_$candidate] ne "NULL"} {
          set larger ${family}_$candidate
          break
        }
      }
    }
    if {$larger ne ""} {
      replace_cell [$driver getName] $larger
      incr sized
      continue
    }
    set name "eco_drive_$::eco_drive_buffers"
    incr ::eco_drive_buffers
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
    # The buffer goes at the driving pin, not at the driver's origin: on
    # a macro the origin is a corner, hundreds of um from an output pin,
    # and the wire to a buffer there alone is over the macro's 64 fF
    lassign [$driver getLocation] x y
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq $net && [$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$found} {
          set x $pin_x
          set y $pin_y
        }
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driver_net [odb::dbNet_create $block "${name}_in"]
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq $net && [$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $driver_net
      }
    }
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    incr buffered
  }
  if {$buffered} {
    global_connect
  }
  puts "Extracted electrical repair: [dict size $drivers] nets, $sized drivers sized up, $buffered buffered"
  return [dict size $drivers]
}

# Masters and places of every instance, to find what a repair changed
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# ---------------------------------------------------------------
# Port registers' clock pins on extracted arrivals
# ---------------------------------------------------------------

# The clocks check holds every port register within 0.5 ns of the mean
# clock arrival over all registers of the clock. The tree stage balances
# them to PORT_SKEW_LIMIT on the placement estimate, whose error at a
# single register reaches 0.4 ns either way: on run 34's ECO database the
# estimate put each register's arrival 0.435 ns late on average with a
# spread of 0.12 ns, and u_mbist.done, 0.29 ns after the mean at the tree
# stage, came 0.65 ns after it at sign-off. Each round therefore moves
# the clock pin of every port register later than ECO_PORT_LIMIT after
# the mean, on the round's extraction, to an earlier net of its own gated
# branch within ECO_PORT_REACH, as the tree stage's port step does, and
# delays every one earlier than ECO_PORT_EARLY before it. The old and new
# nets of each moved pin are routed again with the round's other changes.
set ::eco_extra_nets [dict create]

proc branch_nets {net} {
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

# Top of a clock pin's buffered branch: the first net up the tree whose
# driver is not a buffer or delay cell
proc branch_top {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Net that a lever drives: a buffer's or a fine-grain gate's output, or
# none for a register's clock pin
proc lever_output {lever} {
  set inst [$lever getInst]
  foreach name {X GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Registers and gates below a net, through buffers, gates and delay cells
proc sinks_below {net} {
  set sinks {}
  foreach below [branch_nets $net] {
    foreach iterm [$below getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[clock_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend sinks {*}[sinks_below [[$inst findITerm GCLK] getNet]]
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# Nets whose arrival a move in the same pass has changed
set ::eco_stale_nets [dict create]

# Earlier net of the lever's branch within reach, nearest the target
# arrival at the lever, with a driver of the given masters and a load to
# spare under the fanout limit of 8, never one below the lever itself.
# The added delay is about 0.05 ns for the driver's extra load, plus
# 0.12 ns for a tap buffer, and 0.05 ns per 100 um of wire.
proc earlier_clock_net {lever target floor reach masters added} {
  set inst [$lever getInst]
  lassign [$inst getLocation] x y
  set current [pin_arrival $lever]
  set below {}
  if {[set output [lever_output $lever]] ne ""} {
    set below [branch_nets $output]
  }
  set best ""
  set best_error 1e9
  foreach net [branch_nets [branch_top [$lever getNet]]] {
    if {$net eq [$lever getNet] || $net in $below || [dict exists $::eco_stale_nets $net]
        || [llength [$net getITerms]] - 1 >= 8} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp "^sg13g2_buf_($masters)\$" [[$driver getMaster] getName]]
        || [regexp {^(clkport|eco_porttap)} [$driver getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $reach} {
      continue
    }
    set estimate [expr {[get_property [get_pins "[$driver getName]/X"] arrival_max_rise] + $added + 0.0005 * [microns $distance]}]
    set error [expr {abs($estimate - $target)}]
    if {$estimate < $current - 0.1 && $estimate > $floor && $error < $best_error} {
      set best $net
      set best_error $error
      set ::eco_estimate $estimate
    }
  }
  return $best
}

proc balance_port_clocks {label {apply 1}} {
  set block [ord::get_db_block]
  set limit [expr {double($::env(ECO_PORT_LIMIT))}]
  set reach [dbu $::env(ECO_PORT_REACH)]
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
  set arrival_of [dict create]
  foreach register [port_registers clk] {
    dict set arrival_of $register [pin_arrival [$register findITerm CLK]]
  }

  # A late register moves its own clock pin, or where every register
  # below a clock buffer or fine-grain gate above it is a late port
  # register, that cell's input, which takes them along together. The
  # highest such cell is tried first, and where it finds no earlier net,
  # the next one down for each of its registers.
  set chains [dict create]
  set late 0
  set early 0
  set latest -1e9
  set earliest 1e9
  dict for {register arrival} $arrival_of {
    set latest [expr {max($latest, $arrival - $mean)}]
    set earliest [expr {min($earliest, $arrival - $mean)}]
    if {$arrival < $mean - $limit} {
      incr early
    }
    if {$arrival <= $mean + $limit} {
      continue
    }
    incr late
    set lever [$register findITerm CLK]
    set chain [list $lever]
    while {1} {
      set driver [driver_of [$lever getNet]]
      if {$driver eq "" || [string match "u_clock_ctrl.*" [$driver getName]]} {
        break
      }
      if {[regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
      } elseif {[clock_gate $driver]} {
        set input [$driver findITerm CLK]
      } else {
        break
      }
      set whole 1
      foreach sink [sinks_below [$lever getNet]] {
        if {![dict exists $arrival_of $sink] || [dict get $arrival_of $sink] <= $mean + $limit / 2} {
          set whole 0
          break
        }
      }
      if {!$whole} {
        break
      }
      set lever $input
      lappend chain $lever
    }
    dict set chains $register $chain
  }

  set moved 0
  set tapped 0
  set ::eco_stale_nets [dict create]
  set queue [dict create]
  if {$apply} {
    dict for {register chain} $chains {
      dict lappend queue [lindex $chain end] $register
    }
  }
  while {[dict size $queue]} {
    set lever [lindex [dict keys $queue] 0]
    set group [dict get $queue $lever]
    dict unset queue $lever
    set arrivals [lmap register $group {dict get $arrival_of $register}]
    set centre  [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
    set current [pin_arrival $lever]
    # The group is centred half the limit after the mean rather than on
    # it: each move takes that much setup from the paths into the moved
    # registers, which a trial on run 31 left 0.41 ns short (run 33)
    set target  [expr {$current - ($centre - $mean - $limit / 2)}]
    set floor   [expr {$target - $limit}]
    set name    "[[$lever getInst] getName]/[[$lever getMTerm] getName]"
    # A cell's input takes no buf_4 leaf net: a tap on one arrived 0.59 ns
    # after its estimate in the tree stage's port step (run 21)
    set cell_lever [expr {[lever_output $lever] ne ""}]
    set net [earlier_clock_net $lever $target $floor $reach [expr {$cell_lever ? "8|16" : "4|8|16"}] 0.05]
    set tap 0
    if {$net eq ""} {
      set net [earlier_clock_net $lever $target $floor [expr {3 * $reach}] {8|16} 0.17]
      set tap 1
    }
    if {$net eq ""} {
      if {$cell_lever} {
        puts [format "%s: no earlier net for %s at %.3f ns, %d registers centred at %.3f ns, tried one level down" \
          $label $name $current [llength $group] $centre]
        foreach register $group {
          set chain [dict get $chains $register]
          dict lappend queue [lindex $chain [expr {[lsearch -exact $chain $lever] - 1}]] $register
        }
      } else {
        puts [format "%s: no earlier net for %s at %.3f ns, mean %.3f ns" $label $name $current $mean]
      }
      continue
    }
    dict set ::eco_extra_nets [$lever getNet] 1
    if {$tap} {
      lassign [[$lever getInst] getLocation] x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "eco_porttap_$::eco_port_taps"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "eco_porttap_${::eco_port_taps}_out"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      incr ::eco_port_taps
      incr tapped
      set net $output
    }
    if {$cell_lever} {
      foreach below [branch_nets [lever_output $lever]] {
        dict set ::eco_stale_nets $below 1
      }
    }
    $lever disconnect
    $lever connect $net
    incr moved
    puts [format "%s: %s from %.3f ns to %s%s, estimate %.3f ns, %d registers centred at %.3f ns" \
      $label $name $current [$net getName] [expr {$tap ? " (a tap of its own)" : ""}] $::eco_estimate [llength $group] $centre]
  }
  # Port registers earlier than ECO_PORT_EARLY before the mean are
  # delayed towards 0.2 ns before it by a string of buf_2, about 0.12 ns
  # each at the slow corner, one string for the early registers of each
  # clock net, as in the tree stage's port step
  set delayed 0
  set strings 0
  if {$apply} {
    set early_limit [expr {double($::env(ECO_PORT_EARLY))}]
    set deficits [dict create]
    dict for {register arrival} $arrival_of {
      if {$arrival >= $mean - $early_limit} {
        continue
      }
      set clock_pin [$register findITerm CLK]
      dict lappend deficits [$clock_pin getNet] [list $clock_pin [expr {$mean - 0.2 - $arrival}]]
    }
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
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
      dict set ::eco_extra_nets $net 1
      set input $net
      for {set stage 0} {$stage < $count} {incr stage} {
        set name "eco_portdelay_${::eco_port_strings}_$stage"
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
      puts [format "%s: %d early registers of %s behind %d buf_2, %.3f ns short" $label [llength $members] [$net getName] $count $deficit]
      incr ::eco_port_strings
      incr strings
    }
  }
  if {$tapped || $strings} {
    global_connect
  }
  puts [format "%s: clk mean %.3f ns over %d registers; %d port registers from %+.3f to %+.3f ns of the mean, %d later and %d earlier than %.2f ns; %d pins moved, %d on taps of their own" \
    $label $mean [llength $every] [dict size $arrival_of] $earliest $latest $late $early $limit $moved $tapped]
  if {$strings} {
    puts [format "%s: %d early registers delayed by %d strings" $label $delayed $strings]
  }
  return [expr {$moved + $strings}]
}
set eco_port_taps 0
set eco_port_strings 0

# ---------------------------------------------------------------
# Registers' clock-pin slew on the round's parasitics
# ---------------------------------------------------------------

# Sign-off holds the slew at every register's clock pin to 150 ps at the
# typical corner. No repair command looks at it, since they leave clock
# nets alone, and this session times the slow and fast corners only.
# Run 36's final database read four registers over it at typical (192 ps
# at most), each hung straight on a long net of a gated branch's tree,
# and their slew at the slow corner, on the extraction at sign-off's
# scaling, was 1.34 to 1.40 times the typical one. Every register clock
# pin over ECO_CLOCK_SLEW (ns, slow corner) therefore gets a buf_4 beside
# it, shared with the other such pins of its net within
# ECO_CLOCK_SLEW_REACH (um) and fed from that net, so that the long wire
# ends on the buffer's input. With apply 0 the worst pin is only
# reported.
proc repair_clock_slew {label {apply 1}} {
  set block [ord::get_db_block]
  set limit [expr {double($::env(ECO_CLOCK_SLEW))}]
  set reach [dbu $::env(ECO_CLOCK_SLEW_REACH)]
  set over [dict create]
  set worst 0.0
  set worst_name ""
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [clock_gate $inst]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_name [$inst getName]
    }
    if {$slew > $limit} {
      incr count
      dict lappend over [$clock_pin getNet] $clock_pin
    }
  }
  puts [format "%s: worst register clock slew %.3f ns at the slow corner (%s), %d pins over %.3f ns" \
    $label $worst $worst_name $count $limit]
  if {!$apply || !$count} {
    return 0
  }
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffers 0
  dict for {net pins} $over {
    while {[llength $pins]} {
      lassign [[[lindex $pins 0] getInst] getLocation] x0 y0
      set group {}
      set rest {}
      foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        if {abs($x - $x0) + abs($y - $y0) <= $reach} {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      set pins $rest
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name "eco_slewbuf_$::eco_slew_buffers"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "${name}_out"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach pin $group {
        $pin disconnect
        $pin connect $output
      }
      dict set ::eco_extra_nets $net 1
      puts [format "%s: %d registers of %s behind %s" $label [llength $group] [$net getName] $name]
      incr ::eco_slew_buffers
      incr buffers
    }
  }
  global_connect
  return $buffers
}
set eco_slew_buffers 0

# Only new and resized cells may move: the rest are locked while the
# placement is legalized
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The global router marks every guide that runs through an overflowed
# gcell. The marked guides of the design, the nets that own them and the
# box round them tell where an incremental global route overflowed.
proc congested_guides {} {
  set count 0
  set nets {}
  set box {}
  foreach net [[ord::get_db_block] getNets] {
    set marked 0
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      incr count
      incr marked
      set rect [$guide getBox]
      set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$box eq {}} {
        set box $corners
      } else {
        lassign $box x0 y0 x1 y1
        lassign $corners a0 b0 a1 b1
        set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
      }
    }
    if {$marked} {
      lappend nets [$net getName]
    }
  }
  return [list $count $nets $box]
}

# The nets of every new, resized or moved cell lose their wires and are
# routed again after 'global_route -start_incremental' has been given
# before the changes. The router keeps every other net's wires and routes
# only the nets without any. Antennas are repaired after the repair rounds
# and again after the electrical checks, not after every reroute: each
# antenna round costs the router a pass over the whole die, as much as the
# reroute itself (run 20's first round: 7.6 minutes for the reroute, and
# 7.4 and 6.0 minutes for its two antenna rounds).
proc reroute_changed {before label} {
  set start [clock seconds]
  set touched [dict create]
  set added 0
  set changed 0
  set added_masters [dict create]
  set added_names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    if {[dict exists $before $name]} {
      incr changed
    } else {
      incr added
      dict incr added_masters [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
      lappend added_names $name [format "(%.1f, %.1f) %s" [microns $x] [microns $y] [$inst getPlacementStatus]]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net 1
      }
    }
  }
  set clock_nets [dict size $::eco_extra_nets]
  foreach net [dict keys $::eco_extra_nets] {
    dict set touched $net 1
  }
  set ::eco_extra_nets [dict create]
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$label: $added cells added, $changed resized or moved, $clock_nets clock nets of moved pins, [dict size $touched] nets to reroute"
  puts "$label: added by master: [lsort -stride 2 -index 0 $added_masters]"
  if {$added <= 60} {
    foreach {name place} $added_names {
      puts "$label: added $name at $place um"
    }
  }

  # The incremental global route may end with overflow where the new nets
  # meet routes that it does not move (GRT-0115 in the log). The detailed
  # router then routes the nets on their guides, as the route stage's does
  # after its congestion iterations, and what it cannot mend stays in
  # 7_eco_drc.rpt and in sign-off's routing and drc checks. The guides
  # marked congested are counted here, with their nets and the box round
  # them.
  global_route -end_incremental -allow_congestion
  lassign [congested_guides] count nets box
  if {$count} {
    lassign $box x0 y0 x1 y1
    puts [format "%s: %d guides marked congested on %d nets (%s%s), within (%.1f, %.1f) to (%.1f, %.1f) um" \
      $label $count [llength $nets] [join [lrange $nets 0 4] ", "] [expr {[llength $nets] > 5 ? ", ..." : ""}] \
      [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  } else {
    puts "$label: no guide marked congested"
  }
  # A router stop leaves the database as it stood, for its cause
  if {[catch {detailed_route {*}$::route_options} message]} {
    write_db [file join $::env(FLOW_RESULTS) 7_eco_failed.odb]
    error "$label: $message"
  }
  puts [format "%s: rerouted in %.1f minutes" $label [expr {([clock seconds] - $start) / 60.0}]]
}

proc repair_route_antennas {} {
  for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    set start [clock seconds]
    if {![repair_antennas sg13g2_antennanp -ratio_margin 10]} {
      break
    }
    global_connect
    detailed_route {*}$::route_options
    puts [format "Antenna round %d: rerouted in %.1f minutes" $round [expr {([clock seconds] - $start) / 60.0}]]
  }
}
set eco_drive_buffers 0

# Cells and connections changed outside the repair commands leave the
# estimator's parasitics invalid, and the next repair stops on EST-0104.
# The estimate is made again and the extraction read over it, as at the
# start of a round: a moved clock pin's nets keep their extracted values
# and new nets are estimated.
proc reload_parasitics {spef_files} {
  estimate_parasitics -placement
  foreach spef $spef_files {
    read_spef_corners $spef
  }
}

# The routing is extracted from a copy of the database in a session of
# its own (eco_extract.tcl): extract_parasitics drops the router's patches
# from every wire that it reads, and this session's wires are repaired and
# routed again afterwards. A failed extraction stops the stage.
proc extract_apart {spef} {
  set copy [file rootname $spef]_extract.odb
  set log [file join $::env(FLOW_LOGS) [file tail [file rootname $spef]]_extract.log]
  file delete -force $spef
  write_db $copy
  set start [clock seconds]
  set ::env(ECO_EXTRACT_DB) $copy
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
    [file join $::flow_scripts eco_extract.tcl] >& $log
  if {![file exists $spef]} {
    error "extraction wrote no [file tail $spef] (see [file tail $log])"
  }
  file delete $copy
  puts [format "Extracted %s apart in %.1f minutes" [file tail $spef] [expr {([clock seconds] - $start) / 60.0}]]
}

# The closing session numbers the cells that it adds on from the names
# that the repair session left in the database
proc next_index {prefix} {
  set next 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}(\\d+)" [$inst getName] -> index] && $index >= $next} {
      set next [expr {$index + 1}]
    }
  }
  return $next
}
if {$::env(ECO_PART) eq "close"} {
  set eco_drive_buffers [next_index eco_drive_]
  set eco_slew_buffers  [next_index eco_slewbuf_]
  set eco_port_taps     [next_index eco_porttap_]
  set eco_port_strings  [next_index eco_portdelay_]
}

# Repair only adds and resizes cells. Removed buffers, clones and swapped
# pins would change nets that no new or resized cell touches.
set repair_limits {-skip_buffer_removal -skip_gate_cloning -skip_pin_swap}

if {$::env(ECO_PART) eq "repair"} {
  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set spef_files {}
    if {$round == 1} {
      lappend spef_files $::env(ECO_SPEF)
    } else {
      set round_spef [file join $::env(FLOW_RESULTS) 7_eco_round$round.spef]
      extract_apart $round_spef
      set spef_files [list $round_spef]
    }
    estimate_parasitics -placement
    foreach spef $spef_files {
      read_spef_corners $spef
    }

    # The port budgets count from the register nearest the mean clock
    # arrival, which the SDC picks as it is read, so it is read over the
    # first round's extraction as sign-off reads it. Read before any
    # parasitics, it took a register that left a port setup miss of
    # 0.016 ns and rst_n recovery misses of 0.107 ns unseen (run 15).
    if {$round == 1} {
      read_sdc $::env(SDC_FILE)
    }
    report_stage_slack "Round $round, before repair"

    set before [instance_state]

    global_route -start_incremental
    if {[repair_clock_slew "Round $round, clock slew"]} {
      reload_parasitics $spef_files
    }
    if {[balance_port_clocks "Round $round, port clocks"]} {
      reload_parasitics $spef_files
    }

    # Legalizing moved new cells up to 266 um from where repair sized them
    # (run 08), so each round repairs and legalizes twice before routing,
    # the second time with the legalized cells' nets estimated again
    foreach pass {1 2} {
      # Slew and capacitance keep a margin for the slow corner's maximum RC,
      # which is about 11% above the nominal extraction. The test pins are
      # freed as at the other stages.
      unset_case_analysis [get_ports {scan_en test_mode}]
      repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
      set_case_analysis 0 [get_ports {scan_en test_mode}]
      if {[repair_extracted_electrical]} {
        reload_parasitics $spef_files
      }
      report_stage_slack "Round $round, pass $pass, after electrical repair"

      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES) {*}$repair_limits
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_limits
      report_stage_slack "Round $round, pass $pass, after timing repair"

      legalize_changed $before
      report_stage_slack "Round $round, pass $pass, legalized"
    }

    reroute_changed $before "ECO round $round"
  }

  repair_route_antennas

  # ---------------------------------------------------------------
  # Electrical check of the last routing
  # ---------------------------------------------------------------

  # The last round's routing is checked against its own extraction, read
  # with ECO_CHECK_MARGIN over sign-off's scaling, so that what a reroute
  # adds stays under the limits. Run 15 left two pins at 303.6 and 305.6 fF
  # (at most 300) from routing that no stage had checked. Nets over get
  # their drivers sized up or buffered, and only those nets are rerouted.
  for {set check 1} {$check <= $::env(ECO_CHECK_ROUNDS)} {incr check} {
    set check_spef [file join $::env(FLOW_RESULTS) 7_eco_check$check.spef]
    extract_apart $check_spef
    estimate_parasitics -placement
    read_spef_corners $check_spef $::env(ECO_CHECK_MARGIN)
    report_stage_slack "Electrical check $check, extracted with margin $::env(ECO_CHECK_MARGIN)"
    set before [instance_state]
    global_route -start_incremental
    if {![repair_extracted_electrical]} {
      global_route -end_incremental
      break
    }
    legalize_changed $before
    reroute_changed $before "Electrical check $check"
  }
  repair_route_antennas

  # The routed database before the closing checks, which the closing
  # session reads
  write_db [file join $::env(FLOW_RESULTS) 7_eco_closing.odb]
  exit
}

# ---------------------------------------------------------------
# Closing checks of the last routing
# ---------------------------------------------------------------

# The reroutes of the electrical checks and every antenna round after the
# repair rounds change wires that no timing repair saw afterwards. Run 34
# left its second round at +0.004 ns of setup and signed -0.008 ns after
# them. Each closing check reads the last routing's own extraction, at
# sign-off's scaling, and repairs setup, hold, electrical limits and the
# port registers' clock pins where they miss, with only the changed nets
# routed again. Every extraction is made apart (extract_apart), so the
# wires of this session keep the router's patches, and the routing after
# the last check is the database's. Where the last check repairs, its
# routing is read only by the stage's own extraction after the database
# is written.
for {set close 1} {1} {incr close} {
  if {$close > $::env(ECO_CLOSE_ROUNDS)} {
    break
  }
  set close_spef [file join $::env(FLOW_RESULTS) 7_eco_close$close.spef]
  extract_apart $close_spef
  estimate_parasitics -placement
  read_spef_corners $close_spef
  # The port budgets count from the register nearest the mean clock
  # arrival, which the SDC picks as it is read: it is read over the first
  # check's extraction, as sign-off reads it over its own
  if {$close == 1} {
    read_sdc $::env(SDC_FILE)
  }
  report_stage_slack "Closing check $close"
  set setup [sta::worst_slack -max -corner slow]
  set hold  [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
  set before [instance_state]
  global_route -start_incremental
  set slew_buffers [repair_clock_slew "Closing check $close, clock slew"]
  if {$slew_buffers} {
    reload_parasitics [list $close_spef]
  }
  set moved [expr {$slew_buffers + [balance_port_clocks "Closing check $close, port clocks"]}]
  set electrical [repair_extracted_electrical]
  if {$setup >= $::env(ECO_CLOSE_SETUP) && $hold >= $::env(ECO_CLOSE_HOLD) && !$moved && !$electrical} {
    global_route -end_incremental
    puts [format "Closing check %d: setup %.4f ns, hold %.4f ns, nothing to repair" $close $setup $hold]
    break
  }
  if {$moved || $electrical} {
    reload_parasitics [list $close_spef]
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES) {*}$repair_limits
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_limits
  report_stage_slack "Closing check $close, after repair"
  legalize_changed $before
  reroute_changed $before "Closing check $close"
  repair_route_antennas
}
check_antennas -report_file [file join $::env(FLOW_REPORTS) 7_eco_antenna.rpt]

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# A net named as an instance makes the extraction's node names ambiguous
# (net:index reads as instance:pin). The port balance of 27b802d named
# its new nets so, and reading run 35's second-round extraction dropped
# 984 nodes of them with STA-1652. Its nets now end in _out, and any net still named as an instance is renamed
# here before the database is saved.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_out"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

save_stage 7_eco

# ---------------------------------------------------------------
# Views
# ---------------------------------------------------------------

# Database and DEF are written before any parasitics are extracted
set eco_dir $::env(FLOW_ECO)
file mkdir $eco_dir
write_db      [file join $eco_dir vcat_ddc.odb]
write_def     [file join $eco_dir vcat_ddc.def]
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} [file join $eco_dir vcat_ddc.v]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $::env(FLOW_RESULTS) 7_eco.spef]
read_spef_corners [file join $::env(FLOW_RESULTS) 7_eco.spef]
report_stage_slack "After the ECO, extracted"
repair_clock_slew "After the ECO, clock slew" 0
balance_port_clocks "After the ECO, port clocks" 0
