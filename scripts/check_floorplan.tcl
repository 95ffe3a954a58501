# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

# Run in openroad with CHECK_FLOORPLAN_DB (the floorplan), CHECK_DB (the
# placed database) and CHECK_SETTINGS (the flow's config.mk). Prints PASS
# or FAIL per item and exits 1 on any failure, a missing file included.

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------

set target_utilization 53.0
set utilization_band   1.0
set target_ratio       1.5
set ratio_band         0.01
set target_halo        10.0
set target_margin      25.0
set signal_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set target_chains      8
set chain_balance      0.10
set port_sides {
  left   {clk_bus rst_bus_n bus_*}
  right  {out_*}
  top    {clk rst_n ahb_* irq}
  bottom {lcas_* mbist_* scan_* test_mode}
}
set row_orientations {MX R0 MX R0}

set failures 0
proc verdict {item passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

foreach name {CHECK_FLOORPLAN_DB CHECK_DB CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    verdict inputs 0 "$name is not set or not readable"
    exit 1
  }
}

# ---------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------

set settings {}
set channel [open $::env(CHECK_SETTINGS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

proc setting {name} {
  if {[dict exists $::settings $name]} {
    return [dict get $::settings $name]
  }
  return "(unset)"
}

verdict "setting utilization" [expr {[setting CORE_UTILIZATION] eq "53"}] "CORE_UTILIZATION = [setting CORE_UTILIZATION]"
verdict "setting ratio" [expr {[setting CORE_ASPECT_RATIO] eq "1.5"}] "CORE_ASPECT_RATIO = [setting CORE_ASPECT_RATIO]"
verdict "setting halo" [expr {[setting MACRO_HALO] eq "10"}] "MACRO_HALO = [setting MACRO_HALO]"
verdict "setting layers" \
  [expr {[setting MIN_ROUTING_LAYER] eq [lindex $signal_layers 0] && [setting MAX_ROUTING_LAYER] eq [lindex $signal_layers end]}] \
  "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
verdict "setting chains" [expr {[setting SCAN_CHAINS] eq $target_chains}] "SCAN_CHAINS = [setting SCAN_CHAINS]"

# ---------------------------------------------------------------
# Outline and utilization at floorplan
# ---------------------------------------------------------------

proc utilization {block} {
  set scale [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $scale / $scale}]
  return [list [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
}

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(CHECK_FLOORPLAN_DB)
lassign [utilization [[$floorplan getChip] getBlock]] floorplan_utilization cell_area macro_area
verdict utilization [expr {abs($floorplan_utilization - $target_utilization) <= $utilization_band}] \
  [format "%.2f%% at floorplan (cells %.0f um2, macros %.0f um2)" $floorplan_utilization $cell_area $macro_area]

# ---------------------------------------------------------------
# Placed database
# ---------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::scale}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
puts [format "     %-22s %.2f%% after placement, core %.2f x %.2f um" "" [lindex [utilization $block] 0] $core_width $core_height]

set ratio [expr {$core_width / $core_height}]
verdict "outline ratio" [expr {abs($ratio - $target_ratio) <= $ratio_band}] [format "%.4f" $ratio]

set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
verdict "core margin" [expr {[tcl::mathfunc::min {*}$margins] >= $target_margin}] "west, south, east, north: $margins um"

# ---------------------------------------------------------------
# Banks: count, rows, orientation and keep-outs
# ---------------------------------------------------------------

verdict "bank count" [expr {[llength $macros] == 12}] "[llength $macros] macros"

set rows_y [lsort -integer -unique [lmap inst $macros {[$inst getBBox] yMin}]]
set columns_x [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]
verdict "bank grid" [expr {[llength $rows_y] == 4 && [llength $columns_x] == 3}] \
  "[llength $columns_x] columns, [llength $rows_y] rows"

set wrong {}
foreach inst $macros {
  set row [lsearch -exact $rows_y [[$inst getBBox] yMin]]
  if {$row < 0 || $row > 3 || [$inst getOrient] ne [lindex $row_orientations $row]} {
    lappend wrong "[$inst getName] [$inst getOrient] in row [expr {$row + 1}]"
  }
}
verdict "bank orientation" [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "rows 1 to 4: $row_orientations"}]

set halo [expr {round($target_halo * $scale)}]
set intrusions {}
foreach inst $macros {
  set box [$inst getBBox]
  set keep_x0 [expr {[$box xMin] - $halo}]
  set keep_y0 [expr {[$box yMin] - $halo}]
  set keep_x1 [expr {[$box xMax] + $halo}]
  set keep_y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $keep_x1 && [$r xMax] > $keep_x0 && [$r yMin] < $keep_y1 && [$r yMax] > $keep_y0} {
      lappend intrusions "row [$row getName] at [$inst getName]"
    }
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set o [$other getBBox]
    set reach [expr {[[$other getMaster] isBlock] ? $halo : 0}]
    if {[$o xMin] - $reach < $keep_x1 && [$o xMax] + $reach > $keep_x0 \
        && [$o yMin] - $reach < $keep_y1 && [$o yMax] + $reach > $keep_y0} {
      lappend intrusions "[$other getName] at [$inst getName]"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend intrusions "[$inst getName] outside the core"
  }
}
verdict "bank keep-out" [expr {![llength $intrusions]}] \
  [expr {[llength $intrusions] ? "[llength $intrusions]: [lrange $intrusions 0 4]" : "${target_halo} um clear on every side"}]

# ---------------------------------------------------------------
# Ports
# ---------------------------------------------------------------

proc expected_side {name} {
  foreach {side patterns} $::port_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return none
}

set misplaced {}
set high_pins {}
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr port_count
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} {
    set side left
  } elseif {[$box xMax] >= [$die xMax]} {
    set side right
  } elseif {[$box yMax] >= [$die yMax]} {
    set side top
  } elseif {[$box yMin] <= [$die yMin]} {
    set side bottom
  } else {
    set side inside
  }
  if {$side ne [expected_side $name]} {
    lappend misplaced "$name on $side, expected [expected_side $name]"
  }
  if {[[$box getTechLayer] getName] ni $signal_layers} {
    lappend high_pins "$name on [[$box getTechLayer] getName]"
  }
}
verdict "port sides" [expr {$port_count > 0 && ![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced]: [lrange $misplaced 0 4]" : "$port_count ports on their sides"}]

# ---------------------------------------------------------------
# Signal layers
# ---------------------------------------------------------------

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer [$wire getLayers] {
    if {[$layer getName] ni $signal_layers} {
      incr high_wires
    }
  }
}
verdict "signal layers" [expr {![llength $high_pins] && $high_wires == 0}] \
  "[llength $high_pins] pins and $high_wires nets above [lindex $signal_layers end]"

# ---------------------------------------------------------------
# Supply grid: space beside wide TopMetal2
# ---------------------------------------------------------------

# The kit's rule TM2.bR: beside a TopMetal2 line wider than TM2_bR_w, over
# a parallel run of more than TM2_bR_cr, the space is at least TM2_bR.
# The values come from the kit's rule table. The sign-off command's deck
# run does not report this rule. The grid's TopMetal2 shapes (ring
# edges, stripes and supply taps) are rectangles, so every pair that
# neither overlaps nor touches is measured where the two face each other.

proc kit_rule {name} {
  set path [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech klayout tech drc rule_decks sg13g2_tech_default.json]
  set channel [open $path]
  set rules [dict get [::json::json2dict [read $channel]] drc_rules]
  close $channel
  return [dict get $rules $name]
}

if {[catch {
  package require json
  set wide_width [kit_rule TM2_bR_w]
  set wide_space [kit_rule TM2_bR]
  set wide_run   [kit_rule TM2_bR_cr]
} message]} {
  verdict "wide TopMetal2 space" 0 "kit's rule values not read: $message"
} else {
  set top_layer [[ord::get_db_tech] findLayer TopMetal2]
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
          lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $top_layer} {
          lappend shapes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  proc is_wide {shape} {
    lassign $shape net x0 y0 x1 y1
    return [expr {[um [expr {min($x1 - $x0, $y1 - $y0)}]] > $::wide_width}]
  }
  set wide 0
  set faults {}
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    set a [lindex $shapes $i]
    if {![is_wide $a]} {
      continue
    }
    incr wide
    lassign $a net_a ax0 ay0 ax1 ay1
    for {set j 0} {$j < [llength $shapes]} {incr j} {
      set b [lindex $shapes $j]
      # A pair of wide shapes is measured once
      if {$j == $i || ($j < $i && [is_wide $b])} {
        continue
      }
      lassign $b net_b bx0 by0 bx1 by1
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$gap_x > 0 && $gap_y < 0} {
        set gap $gap_x
        set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
      } elseif {$gap_y > 0 && $gap_x < 0} {
        set gap $gap_y
        set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      } else {
        continue
      }
      if {[um $gap] < $wide_space && [um $run] > $wide_run} {
        set x [um [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2}]]
        set y [um [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2}]]
        lappend faults [format "%s to %s %.2f um apart at (%.2f, %.2f)" $net_a $net_b [um $gap] $x $y]
      }
    }
  }
  verdict "wide TopMetal2 space" [expr {$wide > 0 && ![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] under $wide_space um: [lrange $faults 0 4]" \
       : "$wide shapes wider than $wide_width um of [llength $shapes], none closer than $wide_space um over more than $wide_run um"}]
}

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {[$master getName] eq "sg13g2_dllrq_1" && [string match scan_lockup_* [$inst getName]]} {
    continue
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  } else {
    lappend flops $inst
  }
}
verdict "scan flops" [expr {[llength $flops] > 0 && ![llength $plain]}] \
  "[llength $flops] scan flops, [llength $plain] without scan: [lrange $plain 0 4]"

# A chain runs from scan_in[i] through SCD and Q of each flop to scan_out[i].
# Repair buffers, hold delay cells and the lockup latch may stand between
# two flops.
proc next_in_chain {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD"} {
        return [$iterm getInst]
      }
      if {($pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]) || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set lengths {}
set broken {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    lappend lengths 0
    continue
  }
  set length 0
  set inst [next_in_chain [$bterm getNet]]
  while {$inst ne "" && $length <= [llength $flops]} {
    incr length
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      break
    }
    set inst [next_in_chain [$q getNet]]
  }
  if {$length == 0} {
    lappend broken "scan_in\[$chain\] empty"
  }
  lappend lengths $length
}

# The checked database always follows stitching, so an empty chain means
# that stitching was dropped and fails like a missing one
if {[llength $broken]} {
  verdict "scan chains" 0 "[join $broken ", "], lengths $lengths"
} else {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set covered  [tcl::mathop::+ {*}$lengths]
  verdict "scan chains" \
    [expr {$shortest > 0 && ($longest - $shortest) <= $chain_balance * $longest && $covered == [llength $flops]}] \
    "lengths $lengths, $covered of [llength $flops] flops"
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
