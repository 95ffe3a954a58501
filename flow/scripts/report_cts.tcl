# ----------------------------------------------------------------------------
# report_cts.tcl : clock tree, macro clock lead and timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 4_cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# The lead of each macro clock over the mean clock arrival at its interface
# registers, late (slow corner) and early (fast corner), with the worst hold
# slack at the macro's inputs
proc report_macro_leads {} {
  foreach inst [sram_instances] {
    set name [$inst getName]
    set inputs [get_pins "$name/A_DIN* $name/A_BM* $name/A_ADDR* $name/A_MEN $name/A_WEN $name/A_REN"]
    set clock_pins [lmap register [interface_registers $inst] {get_pins "[$register getName]/CLK"}]
    set line [format "Macro clock %-36s" $name]
    foreach {edge scene} {max slow min fast} {
      set macro_arrival [get_property [get_pins $name/A_CLK] arrival_${edge}_rise]
      set total 0.0
      foreach pin $clock_pins {
        set total [expr {$total + [get_property $pin arrival_${edge}_rise]}]
      }
      set lead [expr {$total / max([llength $clock_pins], 1) - $macro_arrival}]
      set path [lindex [find_timing_paths -to $inputs -path_delay min -scenes $scene -group_path_count 1] 0]
      set hold [expr {$path eq "" ? "none" : [format %.3f [expr {1e9 * [$path slack]}]]}]
      append line [format " %s: macro %.3f, lead %.3f, hold %s ns;" $scene $macro_arrival $lead $hold]
    }
    puts "$line [llength $clock_pins] registers"
  }
}

set report [file join $::env(FLOW_REPORTS) 4_cts.rpt]
tee -file $report -quiet {report_stage_slack "Clock tree"}
tee -append -file $report -quiet {report_macro_leads}
tee -append -file $report -quiet {report_clock_skew -scenes slow}
tee -append -file $report -quiet {report_clock_skew -hold -scenes fast}
tee -append -file $report -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators -format end}
