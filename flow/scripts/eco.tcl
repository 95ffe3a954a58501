# ----------------------------------------------------------------------------
# eco.tcl : incremental timing repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_db [file join $::env(FLOW_FINAL) vcat_ddc.odb]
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
    $buffer setLocation {*}[$driver getLocation]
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
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    if {[dict exists $before $name]} {
      incr changed
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$label: $added cells added, $changed resized or moved, [dict size $touched] nets to reroute"

  global_route -end_incremental
  detailed_route {*}$::route_options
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

# Repair only adds and resizes cells. Removed buffers, clones and swapped
# pins would change nets that no new or resized cell touches.
set repair_limits {-skip_buffer_removal -skip_gate_cloning -skip_pin_swap}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set spef_files {}
  if {$round == 1} {
    lappend spef_files $::env(ECO_SPEF)
  } else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set round_spef [file join $::env(FLOW_RESULTS) 7_eco_round$round.spef]
    write_spef $round_spef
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
    repair_extracted_electrical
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
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set check_spef [file join $::env(FLOW_RESULTS) 7_eco_check$check.spef]
  write_spef $check_spef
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
check_antennas -report_file [file join $::env(FLOW_REPORTS) 7_eco_antenna.rpt]

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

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
