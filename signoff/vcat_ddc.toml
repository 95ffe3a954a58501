# ----------------------------------------------------------------------------
# vcat_ddc.toml : sign-off configuration of vcat_ddc
# ----------------------------------------------------------------------------

include = "signoff/vcat_ddc.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------
# Views from the flow
# ---------------------------------------------------------------

[files]
synth = "build/flow/results/ihp-sg13g2/vcat_ddc/base/1_2_yosys.v"
odb   = "build/flow/eco/vcat_ddc.odb"
gds   = "build/flow/eco/vcat_ddc.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/vcat_ddc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/vcat_ddc_shift.sdc"]

# ---------------------------------------------------------------
# Test pins in the functional mode
# ---------------------------------------------------------------

# The scan ports stay on the south edge in every mode, where the
# specification budgets the test pins at 4.4 ns like the other south pins
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 4.4]

# ---------------------------------------------------------------
# Power workload
# ---------------------------------------------------------------

# The chip ring feeds each rail at six points on the TopMetal2 ring edges,
# three on the north and three on the south, at a sixth, a half and five
# sixths of the die width (the supply taps of the grid stage)
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
sources.VDD = [["TopMetal2",  577.475, 2319.02], ["TopMetal2", 1732.08, 2319.02], ["TopMetal2", 2886.685, 2319.02],
               ["TopMetal2",  577.475,    9.46], ["TopMetal2", 1732.08,    9.46], ["TopMetal2", 2886.685,    9.46]]
sources.VSS = [["TopMetal2",  577.475, 2309.02], ["TopMetal2", 1732.08, 2309.02], ["TopMetal2", 2886.685, 2309.02],
               ["TopMetal2",  577.475,   19.46], ["TopMetal2", 1732.08,   19.46], ["TopMetal2", 2886.685,   19.46]]
