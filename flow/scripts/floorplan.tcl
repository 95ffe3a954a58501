# ----------------------------------------------------------------------------
# floorplan.tcl : outline, bank placement and port sides
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pins.tcl]

load_stage 2_1_scan
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Outline from the scan netlist
# ---------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Width to height of 1.5 at the target utilization, in whole sites and
# rows, unless the outline is fixed
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width  $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_area   [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set core_width  [expr {round($core_height * $::env(CORE_ASPECT_RATIO) / $site_width) * $site_width}]
}

# The core's corner sits on the site grid, CORE_MARGIN or a little more in
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]] \
  -site [$site getName]

# ---------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------

# Metal1 to Metal5 on the cells' own grid, which the platform's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---------------------------------------------------------------
# Banks
# ---------------------------------------------------------------

# Three columns of four. The free width and height are shared out as in
# the plan's outline: west band 420, gutters 120 and east band 306.56 um
# across, south band 160, channels 160, centre band 224 and north band
# 160.16 um up.
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

set banks [sram_instances]
if {[llength $banks] != 12} {
  error "expected 12 banks of $::env(SRAM_MACRO), found [llength $banks]"
}
set master [[lindex $banks 0] getMaster]
set macro_width  [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

set free_x [expr {($core_width - 3 * $macro_width) / 966.56}]
set free_y [expr {($core_height - 4 * $macro_height) / 864.16}]
set west_band    [expr {420.0 * $free_x}]
set gutter       [expr {120.0 * $free_x}]
set south_band   [expr {160.0 * $free_y}]
set channel      [expr {160.0 * $free_y}]
set centre_band  [expr {224.0 * $free_y}]

set row_y [list $south_band]
lappend row_y [expr {[lindex $row_y 0] + $macro_height + $channel}]
lappend row_y [expr {[lindex $row_y 1] + $macro_height + $centre_band}]
lappend row_y [expr {[lindex $row_y 2] + $macro_height + $channel}]

# Rows 1 and 3 are mirrored so that every bank's pins face its channel
set row_orient {MX R0 MX R0}

set used {}
foreach inst $banks {
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> bank] || $bank > 11 || $bank in $used} {
    error "cannot take a bank number from $name"
  }
  lappend used $bank
  set column [expr {$bank / 4}]
  set row    [expr {$bank % 4}]
  set x [expr {$core_x + floor(($west_band + $column * ($macro_width + $gutter)) / $site_width) * $site_width}]
  set y [expr {$core_y + floor([lindex $row_y $row] / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $row_orient $row]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Bank %2d: %-40s %s at %.2f %.2f" $bank $name [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# Keep-out of MACRO_HALO on every side: no rows there
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ---------------------------------------------------------------
# Gutter blockages
# ---------------------------------------------------------------

# The gutters beside each row of banks carry every north to south route
# between the bands, because the banks block Metal1 to Metal4. Global
# placement is kept out of them by soft blockages, which legalization and
# repair may still use.
set halo [dbu $::env(MACRO_HALO)]
set gutter_blockages 0
foreach left $banks {
  foreach right $banks {
    set left_box  [$left getBBox]
    set right_box [$right getBBox]
    if {[$left_box yMin] != [$right_box yMin] || [$right_box xMin] <= [$left_box xMax]} {
      continue
    }
    if {[$right_box xMin] - [$left_box xMax] > [dbu [expr {2 * $gutter}]]} {
      continue
    }
    set blockage [odb::dbBlockage_create $block \
      [expr {[$left_box xMax] + $halo}] [expr {[$left_box yMin] - $halo}] \
      [expr {[$right_box xMin] - $halo}] [expr {[$left_box yMax] + $halo}]]
    $blockage setSoft
    incr gutter_blockages
  }
}
puts "Gutter blockages: $gutter_blockages"

# ---------------------------------------------------------------
# Ports
# ---------------------------------------------------------------

place_pins_by_side

save_stage 2_2_floorplan
