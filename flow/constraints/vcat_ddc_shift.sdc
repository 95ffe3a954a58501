# ----------------------------------------------------------------------------
# vcat_ddc_shift.sdc : scan shift mode constraints of vcat_ddc
# ----------------------------------------------------------------------------

# The procedures for port budgets (at_mean_arrival) are installed beside the
# signoff command. SIGNOFF_SDC_PROCS overrides the lookup.
if {[info exists ::env(SIGNOFF_SDC_PROCS)]} {
  set sdc_procs $::env(SIGNOFF_SDC_PROCS)
} else {
  set signoff_command [lindex [auto_execok signoff] 0]
  while {[file type $signoff_command] eq "link"} {
    set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
  }
  set sdc_procs [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
}

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

# The tester drives both clock ports with one 25 MHz shift clock, so the
# two clocks are timed against each other where a chain changes domain
create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name clk_bus -period 40.0 [get_ports clk_bus]

set_clock_uncertainty -setup 0.40 [get_clocks {clk clk_bus}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk clk_bus}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------

# Shift: every scan flop takes its scan input, every clock gate is open
# and the reset synchronizers pass the reset pins straight through
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets are held inactive for the whole shift
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports rst_bus_n]

# ---------------------------------------------------------------
# Variation, drivers and loads
# ---------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------
# Ports, counted from the mean clock arrival at the registers
# ---------------------------------------------------------------

source $sdc_procs
set core_clock [at_mean_arrival clk]
set bus_clock  [at_mean_arrival clk_bus]

# South: scan chain ends. Chain 0 starts on the clk_bus flops of the west
# band, so its scan input is counted from the bus clock, as in func.
# Counted from clk, its hold check would start with the difference of the
# two insertion delays as credit that the tester does not give.
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$bus_clock  -max 4.4 [get_ports {scan_in[0]}]
set_input_delay  {*}$bus_clock  -min 0.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$core_clock -max 4.4 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4.4 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# ---------------------------------------------------------------
# Functional ports
# ---------------------------------------------------------------

# The tester neither drives nor samples the functional ports against the
# shift clock, so their paths are only bounded to one shift cycle, with no
# hold relation
set functional_inputs  [get_ports {bus_* out_ready ahb_* mbist_start} -filter "direction == input"]
set functional_outputs [get_ports {out_* ahb_* irq lcas_* mbist_*} -filter "direction == output"]
set_max_delay 40.0 -ignore_clock_latency -from $functional_inputs
set_false_path -hold                     -from $functional_inputs
set_max_delay 40.0 -ignore_clock_latency -to   $functional_outputs
set_false_path -hold                     -to   $functional_outputs

# ---------------------------------------------------------------
# Functional crossings
# ---------------------------------------------------------------

# In shift every flop takes its scan input, so the functional paths between
# clk_bus and clk (FIFO storage and pointers, synchronizers) carry no data.
# The two test clocks come from one tester pin but through trees that are
# not balanced with each other, and hold repair on those paths would only
# slow the functional reads. The one shift path between the clocks, the
# lockup latch of chain 0 into the first clk flop, stays timed.
set bus_launch {}
foreach register [all_registers -clock clk_bus -cells] {
  if {![string match scan_lockup_* [get_full_name $register]]} {
    lappend bus_launch $register
  }
}
set_false_path -hold -from $bus_launch                         -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk -cells]   -to [get_clocks clk_bus]
