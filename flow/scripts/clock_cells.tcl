# ----------------------------------------------------------------------------
# clock_cells.tcl : fixed places of the root and macro clock gates
# ----------------------------------------------------------------------------

# Cells placed here by hand are snapped to a row and held while the cells
# that they displace are placed or legalized round them
proc hold_at {inst x y} {
  set row  [lindex [[ord::get_db_block] getRows] 0]
  set site [$row getSite]
  set x0   [lindex [$row getOrigin] 0]
  set y0   [lindex [$row getOrigin] 1]
  set x [expr {$x0 + round(double($x - $x0) / [$site getWidth]) * [$site getWidth]}]
  set y [expr {$y0 + round(double($y - $y0) / [$site getHeight]) * [$site getHeight]}]
  foreach candidate [[ord::get_db_block] getRows] {
    if {[lindex [$candidate getOrigin] 1] == $y} {
      $inst setOrient [$candidate getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend ::held_cells $inst
}

proc release_held {} {
  foreach inst $::held_cells {
    $inst setPlacementStatus PLACED
  }
  set ::held_cells {}
}
set ::held_cells {}

# ---------------------------------------------------------------
# Root gates in the centre band
# ---------------------------------------------------------------

# The centre band lies between the second and third rows of banks. The
# timeslot, bank and shared gates stand in a block at its middle, each with
# its enable flop on its east side, traced back through repair buffers.
proc place_root_gates {} {
  set block [ord::get_db_block]
  set bank_rows [lsort -integer -unique [lmap inst [sram_instances] {[$inst getBBox] yMin}]]
  set band_bottom 0
  foreach inst [sram_instances] {
    if {[[$inst getBBox] yMin] == [lindex $bank_rows 1]} {
      set band_bottom [[$inst getBBox] yMax]
    }
  }
  set band_top [lindex $bank_rows 2]
  set core [$block getCoreArea]
  set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set root_y [expr {($band_bottom + $band_top) / 2}]

  set root_gates {}
  foreach inst [$block getInsts] {
    if {[string match "u_clock_ctrl.*" [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"
        && ![string match "*u_macro_gate*" [$inst getName]]} {
      lappend root_gates $inst
    }
  }
  set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]

  set columns     6
  set slot_width  [dbu 36.0]
  set slot_height [expr {2 * [[[lindex $root_gates 0] getMaster] getHeight]}]
  set rows        [expr {([llength $root_gates] + $columns - 1) / $columns}]
  set origin_x    [expr {$root_x - $columns * $slot_width / 2}]
  set origin_y    [expr {$root_y - $rows * $slot_height / 2}]

  set placed_flops {}
  set slot 0
  foreach gate $root_gates {
    set x [expr {$origin_x + ($slot % $columns) * $slot_width}]
    set y [expr {$origin_y + ($slot / $columns) * $slot_height}]
    hold_at $gate $x $y

    set source [driver_of [[$gate findITerm GATE] getNet]]
    while {$source ne "" && [regexp {^sg13g2_buf} [[$source getMaster] getName]]} {
      set source [driver_of [[$source findITerm A] getNet]]
    }
    if {$source eq "" || ![[$source getMaster] isSequential]} {
      error "no enable flop found for [$gate getName]"
    }
    if {$source ni $placed_flops} {
      hold_at $source [expr {$x + [[$gate getMaster] getWidth]}] $y
      lappend placed_flops $source
    }
    incr slot
  }
  puts [format "Root gates: %d gates and %d enable flops at %.1f %.1f um" \
    [llength $root_gates] [llength $placed_flops] [microns $root_x] [microns $root_y]]
}

# ---------------------------------------------------------------
# Macro gates
# ---------------------------------------------------------------

# Each bank's macro gate stands just outside the keep-out, opposite the
# macro's clock pin. Returns the banks with their gates and clock nets.
proc place_macro_gates {} {
  set halo [dbu $::env(MACRO_HALO)]
  set placed {}
  foreach macro [sram_instances] {
    set net  [[$macro findITerm A_CLK] getNet]
    set gate [driver_of $net]
    if {$gate eq "" || ![string match "*u_macro_gate*" [$gate getName]]} {
      error "[$macro getName] is not clocked by a macro gate"
    }

    set pin   [[$macro findITerm A_CLK] getBBox]
    set box   [$macro getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gate_height [[$gate getMaster] getHeight]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set gate_y [expr {[$box yMin] - $halo - 2 * $gate_height}]
    } else {
      set gate_y [expr {[$box yMax] + $halo + $gate_height}]
    }
    hold_at $gate $pin_x $gate_y
    lappend placed $macro $gate $net
  }
  return $placed
}
