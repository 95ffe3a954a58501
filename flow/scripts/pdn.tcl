# ----------------------------------------------------------------------------
# pdn.tcl : power grid, bank straps and supply taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 2_2_floorplan
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------

# Ring in the core margin: TopMetal2 along north and south, where the
# chip ring's taps land, and TopMetal1 along east and west. The kit's
# rule TM2.bR asks for 5.0 um beside a TopMetal2 line wider than 5.0 um
# over a run of more than 50.0 um, so the 8 um TopMetal2 edges stand
# 5.0 um apart; TopMetal1 has no such rule and keeps 2.0 um. The
# TopMetal2 edges start at the core's north and south edges (offsets in
# the order west, south, east, north), so that the outer edge keeps
# 5.46 um from the block's edge, as wide chip metal beside the block
# needs by the same rule.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 8.0 -spacings {5.0 2.0} \
  -core_offsets {3.0 0.0 3.0 0.0}

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------
# Bank straps
# ---------------------------------------------------------------

# The banks' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5
# straps cross them at a 20 um pitch, so that several VDD straps also
# cross the 38.8 um tall VDD! section at the pin edge, and rise to the
# TopMetal1 stripes.
define_pdn_grid -name bank -macro -cells $::env(SRAM_MACRO) -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------
# Supply taps
# ---------------------------------------------------------------

# Three taps a rail on each of the ring's north and south edges, at a
# sixth, a half and five sixths of the width, as block pins on TopMetal2
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set tap_half [dbu 4.0]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set edges {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_layer && [$box getDX] > 0.9 * [$die dx]} {
        lappend edges [list [$box yMin] [$box yMax]]
      }
    }
  }
  set edges [lsort -integer -index 0 $edges]
  if {[llength $edges] < 2} {
    error "no TopMetal2 ring edges found on $net_name"
  }
  set ring_edges [list [lindex $edges 0] [lindex $edges end]]

  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach edge $ring_edges {
    lassign $edge y_min y_max
    foreach fraction {0.1667 0.5 0.8333} {
      set x [expr {round([$die xMin] + $fraction * [$die dx])}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_layer [expr {$x - $tap_half}] $y_min [expr {$x + $tap_half}] $y_max
      $bpin setPlacementStatus FIRM
    }
  }
  puts "Supply taps: [llength [$bterm getBPins]] on $net_name"
}

# ---------------------------------------------------------------
# Supply check
# ---------------------------------------------------------------

# Cells have no place yet, so only the grid, the banks and the taps count
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

save_stage 2_3_pdn
