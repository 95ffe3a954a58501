# ----------------------------------------------------------------------------
# utilization.tcl : core utilization at floorplan and in the final layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] design.tcl]

# The same band as the floorplan check of the flow
set target_pct 53.0
set band_pct   1.0

# Cells without fill, macros and core, in um2
proc areas {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL"} {
    abort "$path holds no design"
  }
  set block [$chip getBlock]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]
  if {$count == 0 || $core_area <= 0.0} {
    abort "$path has no placed cells or no core"
  }
  return [list $cells $macros $core_area]
}

puts [format "%-10s %14s %14s %14s %12s" Database "Cells (um2)" "Macros (um2)" "Core (um2)" Utilization]
foreach {label name} {floorplan POWER_FLOORPLAN_ODB final POWER_ODB} {
  lassign [areas [readable_file $name]] cells macros core
  set utilization($label) [expr {100.0 * ($cells + $macros) / $core}]
  puts [format "%-10s %14.0f %14.0f %14.0f %11.2f%%" $label $cells $macros $core $utilization($label)]
}

# The specification's figure is the floorplan's; the final one is reported only
set measured $utilization(floorplan)
puts [format "Utilization at floorplan: %.2f%%, target %.0f%% within %.1f points" $measured $target_pct $band_pct]
if {abs($measured - $target_pct) > $band_pct} {
  puts "FAIL utilization"
  exit 1
}
puts "PASS utilization"
