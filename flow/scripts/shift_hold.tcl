# ----------------------------------------------------------------------------
# shift_hold.tcl : hold repair of the scan shift paths
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# The shift paths from each flop to the next in its chain are timed only
# in the shift mode. OpenSTA cannot swap the port budgets of one mode for
# another's in a session, so this stage reads the shift constraints alone.
load_stage 4_1_cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage_slack "Shift mode"

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_stage_slack "After shift hold repair"

detailed_placement
check_placement -verbose

save_stage 4_cts
