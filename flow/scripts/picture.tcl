# ----------------------------------------------------------------------------
# picture.tcl : DEF of one flow stage for the layout picture
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

if {$::env(PICTURE_STAGE) eq "final"} {
  read_db [file join $::env(FLOW_FINAL) vcat_ddc.odb]
} elseif {$::env(PICTURE_STAGE) eq "eco_func"} {
  read_db [file join $::env(FLOW_FUNC_ECO) vcat_ddc.odb]
} else {
  read_db [stage_path $::env(PICTURE_STAGE)]
}

# The supply grid would hide the cells, so it stays out of this copy
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
# Fill would cover the cells in the picture of a filled database
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_def $::env(PICTURE_DEF)
