# ----------------------------------------------------------------------------
# scan_chains.tcl : scan chains traced through a gate-level netlist
# ----------------------------------------------------------------------------

# Run in openroad with NETLIST (the netlist), CHAIN_REPORT (the report to
# write), SCAN_CHAINS and the LEF files in CHAIN_LEFS, technology first.
# Exits 1 when a chain is broken or a scan flop is on no chain.

foreach name {NETLIST CHAIN_REPORT SCAN_CHAINS CHAIN_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SCAN CHAINS FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(NETLIST)]} {
  puts "SCAN CHAINS FAIL: netlist $::env(NETLIST) is not readable"
  exit 1
}

foreach lef $::env(CHAIN_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design vcat_ddc
set block [ord::get_db_block]

# ---------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops $inst 0
  }
}

# ---------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------

# Repair buffers, hold delay cells and the lockup latch may stand between
# two flops. Returns the scan inputs and scan_out ports that a net reaches
# through them, and the lockup latches on the way.
proc scan_loads {net} {
  set nets [list $net]
  set seen {}
  set loads {}
  set latches {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set pin    [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {($pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]) ||
                ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
        if {$master eq "sg13g2_dllrq_1"} {
          lappend latches [$inst getName]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $loads $latches]
}

set errors {}
set rows {}
set total 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend errors "scan_in\[$chain\] is missing or open"
    continue
  }

  set net     [$scan_in getNet]
  set length  0
  set latches 0
  set first   ""
  set last    ""
  set end     ""
  while {1} {
    lassign [scan_loads $net] loads found_latches
    incr latches [llength $found_latches]
    if {[llength $loads] != 1} {
      set where [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
      lappend errors "chain $chain: [llength $loads] scan loads after $where"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict get $scan_flops $object]} {
      lappend errors "chain $chain: [$object getName] is on a chain twice"
      break
    }
    dict set scan_flops $object 1
    if {$first eq ""} {
      set first $object
    }
    set last $object
    incr length
    set net [[$object findITerm Q] getNet]
  }

  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend errors "chain $chain ends on $end"
  }
  if {$length > 0} {
    lappend rows [list $chain $length $latches [$first getName] [$last getName]]
    incr total $length
  }
}

set off_chain {}
dict for {inst on_chain} $scan_flops {
  if {!$on_chain} {
    lappend off_chain [$inst getName]
  }
}
if {[llength $off_chain]} {
  lappend errors "[llength $off_chain] scan flops on no chain: [lrange $off_chain 0 4]"
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

file mkdir [file dirname $::env(CHAIN_REPORT)]
set report [open $::env(CHAIN_REPORT) w]
puts $report "# Scan chains of $::env(NETLIST)"
puts $report "# chain length latches first_flop last_flop"
foreach row $rows {
  puts $report [join $row " "]
}
close $report

foreach row $rows {
  lassign $row chain length latches first last
  puts [format "Chain %d: %5d flops, %d lockup latch, %s to %s" $chain $length $latches $first $last]
}
foreach error $errors {
  puts "Error: $error"
}

set flop_count [dict size $scan_flops]
if {[llength $errors]} {
  puts "SCAN CHAINS FAIL: [llength $errors] errors, $total of $flop_count scan flops traced"
  exit 1
}
puts "SCAN CHAINS PASS: [llength $rows] chains, $total of $flop_count scan flops traced"
