# ----------------------------------------------------------------------------
# cts_repair.tcl : timing repair after the clock tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]

set ::clock_tree_built 1
load_stage 4_0_macro
set block [ord::get_db_block]

# The clock cells held in the tree stage stay held until repair is done
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    lappend ::held_cells $inst
  }
}

# ---------------------------------------------------------------
# Timing after the tree
# ---------------------------------------------------------------

# The port budgets count from the register nearest the mean clock
# arrival, which the SDC picks as it is read, so it is read again over
# the estimate. Read over no parasitics, it took a register 0.3 ns after
# the mean and left an AHB input path 0.3 ns short (run 21's trials).
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_stage_slack "After the tree"

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------

# Legalizing the repair buffers costs slack again (0.55 ns in run 06), so
# a second round follows the first legalization
foreach round {1 2} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES)
  report_stage_slack "Round $round, after setup repair"

  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  report_stage_slack "Round $round, after hold repair"

  detailed_placement
  estimate_parasitics -placement
  report_stage_slack "Round $round, legalized"
}

release_held
check_placement -verbose

save_stage 4_1_cts
