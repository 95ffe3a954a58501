# ----------------------------------------------------------------------------
# eco_func.tcl : group enable change on the signed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_db [file join $::env(FLOW_ECO) vcat_ddc.odb]
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
set ::clock_tree_built 1
source [file join $::flow_scripts wire_rc.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

estimate_parasitics -placement
read_spef_corners $::env(ECO_START_SPEF)
read_sdc $::env(SDC_FILE)
report_stage_slack "Start, release extraction"

# ---------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------

# A register by its RTL name and bit, whatever suffix synthesis gave it
proc register {name bit} {
  set prefix "${name}\\\[${bit}\\\]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $name bit $bit"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc endpoint {inst} {
  return [expr {[[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL"
                || [[$inst getMaster] getType] eq "BLOCK"}]
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Register inputs and clock gate enables that a net reaches through
# logic, as instance/pin names
set endpoint_cache [dict create]
proc endpoints {net} {
  set key [$net getName]
  if {[dict exists $::endpoint_cache $key]} {
    return [dict get $::endpoint_cache $key]
  }
  set found [dict create]
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    if {[endpoint $inst]} {
      dict set found "[$inst getName]/[[$iterm getMTerm] getName]" 1
    } else {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        set found [dict merge $found [endpoints $out]]
      }
    }
  }
  dict set ::endpoint_cache $key $found
  return $found
}

# Clock gate above a register, through the clock tree's buffers
proc clock_gate_of {register} {
  set net [pin_net $register CLK]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "no clock gate above [$register getName]"
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return $driver
    }
    set net [pin_net $driver A]
  }
}

proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![buffer $inst]} {
    return 0
  }
  foreach load [load_iterms [output_net $inst]] {
    if {![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------
# Edits
# ---------------------------------------------------------------

# group_complete resets to 1 and leaves the group enable. Its flop is a
# reset flop, so it now holds the complement: an inverter ahead of D and
# one after Q for the logic, while the scan path keeps Q as it is. The
# first gate that reads group_complete feeds both the evaluation and the
# enable. The enable's branch is given a copy of that gate with
# group_complete at 1, which drops the term from the enable alone.
# The copy is placed beside the shared gate, whose inputs it takes, and
# drives the wire to the enable's branch with the strength of the
# strongest cell that drove it before.
set reduced_gates {
  sg13g2_nor2b  {B_N {sg13g2_inv {A A}}}
  sg13g2_nand3b {C {sg13g2_nand2b {A_N A_N B B}} B {sg13g2_nand2b {A_N A_N B C}}}
}

# Masters and places of every instance, to count what the change made
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

set before [instance_state]
set touched [dict create]
set added {}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc touch {args} {
  foreach net $args {
    dict set ::touched $net 1
  }
}

proc move_pin {iterm net} {
  touch [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

global_route -start_incremental

for {set group 0} {$group < 6} {incr group} {
  set flop [register u_lcas_sink.group_complete $group]
  set present [register u_lcas_sink.group_present $group]
  set gate [clock_gate_of $present]
  set enable "[$gate getName]/GATE"

  # Logic and scan loads of the flop
  set q_net [pin_net $flop Q]
  set logic {}
  foreach iterm [load_iterms $q_net] {
    if {![scan_only $iterm]} {
      lappend logic $iterm
    }
  }
  if {[llength $logic] != 1} {
    error "group $group: group_complete has [llength $logic] logic loads"
  }
  set shared_pin [lindex $logic 0]
  set shared [$shared_pin getInst]
  set shared_master [[$shared getMaster] getName]

  # The enable's branch: the first pin past the shared gate and its
  # buffers from which only the group's clock gate is reached
  set net [output_net $shared]
  set branch {}
  set frontier [list $net]
  regexp {_([0-9]+)$} $shared_master -> strength
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [load_iterms $net] {
      set inst [$iterm getInst]
      set pins [dict keys [endpoints [output_net $inst]]]
      if {![endpoint $inst] && $pins eq [list $enable]} {
        lappend branch $iterm
      } elseif {[buffer $inst] && $enable in $pins} {
        lappend frontier [output_net $inst]
        regexp {_([0-9]+)$} [[$inst getMaster] getName] -> size
        set strength [expr {max($strength, $size)}]
      }
    }
  }
  if {[llength $branch] != 1} {
    error "group $group: [llength $branch] pins lead to $enable alone"
  }
  set branch_pin [lindex $branch 0]

  # Diodes nearer the enable's pin than the net's driver guard the long
  # wire to that pin, so they go with it to the copy's output
  set diodes {}
  lassign [[$branch_pin getInst] getLocation] branch_x branch_y
  lassign [[driver_of [$branch_pin getNet]] getLocation] driver_x driver_y
  foreach iterm [[$branch_pin getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      if {abs($x - $branch_x) + abs($y - $branch_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
        lappend diodes $iterm
      }
    }
  }

  regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} $shared_master -> family
  set pin [[$shared_pin getMTerm] getName]
  if {![dict exists $reduced_gates $family $pin]} {
    error "group $group: no reduced gate for $shared_master with group_complete on $pin"
  }
  lassign [dict get $reduced_gates $family $pin] reduced_family pin_map
  set reduced_master ${reduced_family}_$strength
  if {[$db findMaster $reduced_master] eq "NULL"} {
    error "group $group: no cell $reduced_master"
  }
  puts "Group $group: flop [$flop getName], shared gate [$shared getName] ($shared_master, $pin),\
    enable branch [[$branch_pin getInst] getName]/[[$branch_pin getMTerm] getName] to $enable, copy $reduced_master,\
    [llength $diodes] diodes"

  # Inverter ahead of D, beside the flop
  lassign [$flop getLocation] x y
  set d_inverter [add_cell sg13g2_inv_1 eco_next_inverter_${group} $x $y]
  set d_net [odb::dbNet_create $block eco_group_complete_next_${group}]
  set next_net [pin_net $flop D]
  [$d_inverter findITerm A] connect $next_net
  move_pin [$flop findITerm D] $d_net
  [$d_inverter findITerm Y] connect $d_net

  # Inverter after Q, beside the shared gate
  lassign [$shared getLocation] x y
  set q_inverter [add_cell sg13g2_inv_1 eco_value_inverter_${group} $x $y]
  set value_net [odb::dbNet_create $block eco_group_complete_${group}]
  [$q_inverter findITerm A] connect $q_net
  move_pin $shared_pin $value_net
  [$q_inverter findITerm Y] connect $value_net
  touch $q_net

  # Reduced copy of the shared gate
  lassign [$shared getLocation] x y
  set reduced [add_cell $reduced_master eco_enable_copy_${group} $x $y]
  set reduced_net [odb::dbNet_create $block eco_group_enable_term_${group}]
  foreach {to from} $pin_map {
    set input [pin_net $shared $from]
    [$reduced findITerm $to] connect $input
    touch $input
  }
  move_pin $branch_pin $reduced_net
  foreach iterm $diodes {
    $iterm disconnect
    $iterm connect $reduced_net
  }
  [$reduced findITerm Y] connect $reduced_net
}
global_connect

# Every net that the change touched keeps a driver and a load, so no cell
# is left driving nothing
foreach net [dict keys $touched] {
  if {[driver_of $net] eq "" || [llength [load_iterms $net]] == 0} {
    error "net [$net getName] has no driver or no load after the change"
  }
}

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

# Every cell of the start is locked, so the legalizer moves only the new
# cells, into the nearest free sites
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "Placed %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
estimate_parasitics -placement
read_spef_corners $::env(ECO_START_SPEF)
report_stage_slack "Placed, release extraction and new nets estimated"

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------

foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set start [clock seconds]
global_route -end_incremental
set ::route_options [list -output_drc [file join $::env(FLOW_REPORTS) 9_eco_func_drc.rpt] -verbose 1]
detailed_route {*}$::route_options
puts [format "Rerouted %d nets in %.1f minutes" [dict size $touched] [expr {([clock seconds] - $start) / 60.0}]]

# Antennas of the rerouted nets, one round at a time. Each round reroutes
# the die, so none starts once the check is clean.
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route {*}$::route_options
}
check_antennas -report_file [file join $::env(FLOW_REPORTS) 9_eco_func_antenna.rpt]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
    puts "Antenna diode [$inst getName] on [[[$inst findITerm A] getNet] getName]"
  }
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage 9_eco_func

# ---------------------------------------------------------------
# Change count
# ---------------------------------------------------------------

set after [instance_state]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name state} $before {
  if {[string match sg13g2_fill* [lindex $state 0]]} {
    continue
  }
  if {![dict exists $after $name]} {
    dict incr counts removed
  } elseif {[lindex [dict get $after $name] 0] ne [lindex $state 0]} {
    dict incr counts resized
  } elseif {[lindex [dict get $after $name] 1] ne [lindex $state 1]} {
    dict incr counts moved
  }
}
dict for {name state} $after {
  if {![string match sg13g2_fill* [lindex $state 0]] && ![dict exists $before $name]} {
    dict incr counts added
  }
}
puts "Functional ECO: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved, [dict size $touched] nets rerouted"

# Added cells, for the layout picture
set cells_file [open [file join $::env(FLOW_REPORTS) 9_eco_func_cells.txt] w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    puts $cells_file [format "%s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
      [microns $x] [microns $y] [microns [[$inst getMaster] getWidth]] [microns [[$inst getMaster] getHeight]]]
  }
}
close $cells_file

# ---------------------------------------------------------------
# Views
# ---------------------------------------------------------------

set eco_dir $::env(FLOW_FUNC_ECO)
file mkdir $eco_dir
write_db      [file join $eco_dir vcat_ddc.odb]
write_def     [file join $eco_dir vcat_ddc.def]
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} [file join $eco_dir vcat_ddc.v]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_FUNC_ECO_SPEF)
estimate_parasitics -placement
read_spef_corners $::env(FLOW_FUNC_ECO_SPEF)
report_stage_slack "After the functional ECO, extracted"
report_checks -path_delay max -corner slow -through [get_pins eco_*/Y] -format full_clock_expanded
report_checks -path_delay min -corner fast -through [get_pins eco_*/Y] -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
