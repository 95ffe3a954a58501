# ----------------------------------------------------------------------------
# load.tcl : session set-up shared by the flow stages
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

# Recovery of rst_n into the register file is timed at sign-off, so the
# repairs see it too
set ::sta_recovery_removal_checks_enabled 1
set ::flow_scripts [file dirname [file normalize [info script]]]

# ---------------------------------------------------------------
# Corners
# ---------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# ---------------------------------------------------------------
# Stage databases
# ---------------------------------------------------------------

proc stage_path {name} {
  return [file join $::env(FLOW_RESULTS) $name.odb]
}

proc load_stage {name} {
  read_db [stage_path $name]

  # The platform keeps these out of mapping and repair
  set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

  read_sdc $::env(SDC_FILE)
  source [file join $::flow_scripts wire_rc.tcl]
}

# Sign-off times the slow corner with the extraction's capacitance scaled
# by 1.12 and the fast corner with 0.88, through the SPEF's unit line. A
# flow stage that reads the extraction unscaled timed setup with 12% less
# wire load than sign-off (run 08), so each corner gets a scaled copy.
# A margin above 1 scales both corners further, for a check that keeps
# room for what a later routing change takes.
proc read_spef_corners {spef {margin 1.0}} {
  foreach {corner base} {slow 1.12 fast 0.88} {
    set scale [expr {$margin == 1.0 ? $base : [format %.4f [expr {$base * $margin}]]}]
    set scaled [file rootname $spef]_$corner.spef
    set source [open $spef]
    set target [open $scaled w]
    fconfigure $source -translation binary -buffersize 1048576
    fconfigure $target -translation binary -buffersize 1048576
    set header 1
    while {$header && [gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        set line "*C_UNIT $scale PF"
        set header 0
      }
      puts $target $line
    }
    if {$header} {
      error "no C_UNIT line in $spef"
    }
    fcopy $source $target
    close $source
    close $target
    read_spef -corner $corner $scaled
  }
}

proc save_stage {name} {
  write_db [stage_path $name]
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MACRO)} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Registers that drive a macro's inputs straight or through buffers
proc interface_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
        || ![regexp {^A_(DIN|BM|ADDR|MEN|WEN|REN)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set source [driver_of [$iterm getNet]]
    while {$source ne "" && [regexp {^sg13g2_(buf|dlygate)} [[$source getMaster] getName]]} {
      set source [driver_of [[$source findITerm A] getNet]]
    }
    if {$source ne "" && [[$source getMaster] isSequential] && $source ni $registers} {
      lappend registers $source
    }
  }
  return $registers
}

# Registers on the port paths of one clock, counted as the clocks check
# counts them: every check that a non-clock input reaches (rst_n's
# recovery into the register file among them) and every register that
# drives an output. rst_bus_n is timed by a maximum delay and left out.
# Clock gates are not registers there: run 15's sign-off counted 876
# port registers of clk where this procedure had counted 880, the four
# fine-grain gates whose enables an input reaches.
proc port_registers {clock} {
  set registers [dict create]
  set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports rst_bus_n]]
  set ends [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set end_clock [get_property $end endpoint_clock]
    set pin [get_property $end endpoint_clock_pin]
    if {$end_clock ne "" && [get_name $end_clock] eq $clock && $pin ne ""} {
      dict set registers [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[get_property $pin direction] eq "input" && $clock in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
      dict set registers [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  set found {}
  foreach register [dict keys $registers] {
    if {![clock_gate $register]} {
      lappend found $register
    }
  }
  return $found
}

proc clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc report_stage_slack {label} {
  puts [format "%s: setup slow WNS %.3f ns TNS %.3f ns, hold slow %.3f ns, hold fast %.3f ns (TNS %.3f ns)" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::total_negative_slack -min -corner fast]]
}
