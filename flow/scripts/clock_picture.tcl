# ----------------------------------------------------------------------------
# clock_picture.tcl : clock tree edges and macros for the tree picture
# ----------------------------------------------------------------------------

read_db $::env(CLOCK_PICTURE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(CLOCK_PICTURE_EDGES) w]

# Die and macros
set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "macro %.1f %.1f %.1f %.1f" [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
      [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
  }
}

# One line from each clock net's driver to each load, with the kind of
# the driver: root gate, other gate, delay buffer or tree buffer
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {![llength $bterms]} {
      continue
    }
    set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set kind root
  } else {
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set kind [expr {[string match "u_clock_ctrl.*" $name] ? "rootgate" : "gate"}]
    } elseif {[string match "delaybuf*" $name]} {
      set kind delay
    } else {
      set kind tree
    }
  }
  foreach load $loads {
    set box [$load getBBox]
    puts $out [format "edge %s %.1f %.1f %.1f %.1f" $kind $x $y \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  }
}
close $out
