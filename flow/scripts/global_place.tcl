# ----------------------------------------------------------------------------
# global_place.tcl : global placement and port refinement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]

load_stage 2_3_pdn

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

# ---------------------------------------------------------------
# Clock cells
# ---------------------------------------------------------------

# The root gates with their enable flops and the macro gates are placed
# and held first, so that the placer builds the enable logic round them.
# Moved only at the tree stage, they left that logic behind, and its last
# gate drove a net across the die (run 06).
place_root_gates
place_macro_gates

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

# A first pass with the ports left out gives the cells a place, so that
# the ports are then ordered along their sides by where their loads sit
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_pins_by_side

global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

# ---------------------------------------------------------------
# Scan stitching
# ---------------------------------------------------------------

if {[info exists ::env(POST_GLOBAL_PLACE_TCL)] && $::env(POST_GLOBAL_PLACE_TCL) ne ""} {
  source $::env(POST_GLOBAL_PLACE_TCL)
}

save_stage 3_1_global_place
