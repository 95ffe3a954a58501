# ----------------------------------------------------------------------------
# handoff_view.tcl : abstract and timing model of one mode and corner
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, a timing model takes the slow
# corner's clock-to-output into the fast view too
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $::env(FLOW_THREADS)

# The func views keep the names that they had before the shift views
set mode func
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
}
switch -- $mode {
  func {
    set mode_sdc $::env(SDC_FILE)
    set view vcat_ddc_$corner
  }
  shift {
    set mode_sdc $::env(SHIFT_SDC_FILE)
    set view vcat_ddc_shift_$corner
  }
  default {
    error "unknown hand-off mode $mode"
  }
}

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db [file join $::env(FLOW_SIGNED) vcat_ddc.odb]
read_spef [file join $handoff_dir vcat_ddc_$corner.spef]
set ::clock_tree_built 1
read_sdc $mode_sdc

# ---------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------

# The input drivers of the block's own constraints are taken out, since
# the integrating level drives the ports with its own cells
set_drive 0 [all_inputs]
write_timing_model -library_name $view [file join $handoff_dir $view.lib]

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $handoff_dir vcat_ddc.lef]
}
