# ----------------------------------------------------------------------------
# detail_place.tcl : port buffers, electrical repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 3_1_global_place

# ---------------------------------------------------------------
# Ports and electrical repair
# ---------------------------------------------------------------

# The test pins are held by case analysis, which buffering and repair
# skip, so they are freed while their nets are buffered
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------

# Synthesis maps for area, so the long scheduler and alignment paths start
# out on single-strength gates driving long wires. They are sized and
# buffered here, with ideal clocks, before the tree is built.
report_stage_slack "Before setup repair"
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES) \
  -sequence "unbuffer,sizeup,swap,buffer"
report_stage_slack "After setup repair"

# ---------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_2_detail_place
