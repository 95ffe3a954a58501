# ----------------------------------------------------------------------------
# report_clock_tree.tcl : insertion delay, port skew, cells and power
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_db $::env(CLOCK_REPORT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join $::flow_scripts wire_rc.tcl]
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  estimate_parasitics -placement
  read_spef_corners $::env(CLOCK_REPORT_SPEF)
  set parasitics "extracted, [file tail $::env(CLOCK_REPORT_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ---------------------------------------------------------------
# Branches
# ---------------------------------------------------------------

# A clock pin's branch is the root gate above it, or the clock port for
# the ungated root. Fine-grain gates and buffers are passed through.
proc root_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match "u_clock_ctrl.*" [$inst getName]]}]
}

proc branch_of {inst pin} {
  set current $inst
  while {1} {
    set net [[$current findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    if {[root_gate $driver]} {
      return [regsub {^u_clock_ctrl\.} [regsub {\.u_icg$} [string map {\\ {}} [$driver getName]] {}] {}]
    }
    set current $driver
    set pin [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
  }
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  return [list $count [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::max {*}$values]]
}

# Late arrival at the slow corner and early arrival at the fast corner
proc clock_arrivals {inst} {
  set pin [get_pins "[$inst getName]/CLK"]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

set report [open $::env(CLOCK_REPORT_FILE) w]
puts $report "Clock tree of [file tail $::env(CLOCK_REPORT_DB)], $parasitics"
puts $report "Arrivals in ns: late at the slow corner, early at the fast corner"

# ---------------------------------------------------------------
# Insertion delay by clock and branch
# ---------------------------------------------------------------

set by_clock  [dict create]
set by_branch [dict create]
set by_branch_fast [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL" || [clock_gate $inst]} {
    continue
  }
  lassign [clock_arrivals $inst] slow fast
  if {$slow eq "" || $slow eq "INF" || $fast eq "" || $fast eq "INF"} {
    continue
  }
  set branch [branch_of $inst CLK]
  set clock [expr {[string match "clk_bus*" $branch] ? "clk_bus" : "clk"}]
  dict lappend by_clock  "$clock slow" $slow
  dict lappend by_clock  "$clock fast" $fast
  dict lappend by_branch $branch $slow
  dict lappend by_branch_fast $branch $fast
}

puts $report "\nInsertion delay at the registers"
puts $report [format "%-8s %-6s %7s %8s %8s %8s" Clock Corner Pins Minimum Mean Maximum]
dict for {key values} $by_clock {
  lassign [statistics $values] count minimum mean maximum
  puts $report [format "%-8s %-6s %7d %8.3f %8.3f %8.3f" {*}$key $count $minimum $mean $maximum]
}

foreach {corner table} {slow by_branch fast by_branch_fast} {
  puts $report "\nInsertion delay by branch, $corner corner"
  puts $report [format "%-32s %7s %8s %8s %8s" Branch Pins Minimum Mean Maximum]
  foreach branch [lsort [dict keys [set $table]]] {
    lassign [statistics [dict get [set $table] $branch]] count minimum mean maximum
    puts $report [format "%-32s %7d %8.3f %8.3f %8.3f" $branch $count $minimum $mean $maximum]
  }
}

# ---------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------

# As the clocks check counts it: the mean is over every register of the
# clock, and the deviation is the port registers' largest distance from
# it (run 15 measured the port registers against their own mean, which
# was 0.40 ns later than the clock's at sign-off)
puts $report "\nPort registers (deviation: largest distance from the mean over every register of the clock)"
puts $report [format "%-8s %-6s %7s %8s %8s %8s %9s %9s %7s" Clock Corner Pins Minimum Maximum "Port mean" "Clock mean" Deviation "Over 0.5"]
foreach clock {clk clk_bus} {
  set registers [port_registers $clock]
  set slow {}
  set fast {}
  foreach register $registers {
    lassign [clock_arrivals $register] late early
    if {$late ne "" && $late ne "INF"} {
      lappend slow $late
      lappend fast $early
    }
  }
  foreach corner {slow fast} {
    lassign [statistics [set $corner]] count minimum port_mean maximum
    lassign [statistics [dict get $by_clock "$clock $corner"]] - - mean -
    set over 0
    foreach arrival [set $corner] {
      if {abs($arrival - $mean) > 0.5} {
        incr over
      }
    }
    puts $report [format "%-8s %-6s %7d %8.3f %8.3f %9.3f %9.3f %9.3f %7d" $clock $corner $count $minimum $maximum \
      $port_mean $mean [expr {max($maximum - $mean, $mean - $minimum)}] $over]
  }
}

# ---------------------------------------------------------------
# Macro clock lead
# ---------------------------------------------------------------

# The lead of each macro clock over the mean clock arrival at its
# interface registers, late at the slow corner and early at the fast
# corner, with the worst hold slack at the macro's inputs (section 11.2
# of the specification counts on a lead at the fast corner)
puts $report "\nMacro clock lead over the mean arrival at its interface registers (ns)"
puts $report [format "%-40s %5s %8s %8s %8s %8s %8s %8s" Macro Regs Clk_slow Lead_slw Hold_slw Clk_fast Lead_fst Hold_fst]
foreach inst [sram_instances] {
  set name [$inst getName]
  set inputs [get_pins "$name/A_DIN* $name/A_BM* $name/A_ADDR* $name/A_MEN $name/A_WEN $name/A_REN"]
  set clock_pins [lmap register [interface_registers $inst] {get_pins "[$register getName]/CLK"}]
  set fields {}
  foreach {edge corner} {max slow min fast} {
    set macro_arrival [get_property [get_pins $name/A_CLK] arrival_${edge}_rise]
    set total 0.0
    foreach pin $clock_pins {
      set total [expr {$total + [get_property $pin arrival_${edge}_rise]}]
    }
    set lead [expr {$total / max([llength $clock_pins], 1) - $macro_arrival}]
    set path [lindex [find_timing_paths -to $inputs -path_delay min -scenes $corner -group_path_count 1] 0]
    if {$path eq ""} {
      set hold none
    } else {
      set hold [format %.3f [expr {1e9 * [$path slack]}]]
    }
    lappend fields [format %.3f $macro_arrival] [format %.3f $lead] $hold
  }
  puts $report [format "%-40s %5d %8s %8s %8s %8s %8s %8s" [string map {\\ {}} $name] [llength $clock_pins] {*}$fields]
}

# ---------------------------------------------------------------
# Clock cells
# ---------------------------------------------------------------

# Cells that drive a clock net, by the kind that their name gives
set kinds [dict create]
set branch_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv|slgcp)} $master]} {
    continue
  }
  set output [expr {$master eq "sg13g2_slgcp_1" ? [$inst findITerm GCLK] : [$inst findITerm [expr {[string match "*inv*" $master] ? "Y" : "X"}]]}]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {![regexp {^([a-z]+)} [$inst getName] -> kind] || $master eq "sg13g2_slgcp_1"} {
    set kind [expr {$master eq "sg13g2_slgcp_1" ? "gate" : "other"}]
  }
  dict incr kinds "$kind $master"
  set input [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
  dict lappend branch_cells [branch_of $inst $input] [$inst getName]
}
puts $report "\nClock cells"
puts $report [format "%-14s %-18s %7s" Kind Cell Count]
foreach key [lsort [dict keys $kinds]] {
  puts $report [format "%-14s %-18s %7d" {*}$key [dict get $kinds $key]]
}

# ---------------------------------------------------------------
# Clock power by branch
# ---------------------------------------------------------------

# Every gate open and every clock toggling, at the slow corner: the
# clock cells of each branch, its registers' clock pins not included
set_power_activity -input -activity 0.1
puts $report "\nClock cell power by branch, slow corner, every gate open (mW)"
puts $report [format "%-32s %7s %10s %10s %10s" Branch Cells Internal Switching Total]
set totals {0.0 0.0 0.0}
foreach branch [lsort [dict keys $branch_cells]] {
  set names [dict get $branch_cells $branch]
  sta::redirect_string_begin
  report_power -instances [get_cells $names] -corner slow
  set text [sta::redirect_string_end]
  set internal 0.0
  set switching 0.0
  set total 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+\S+$} $line -> i s l t]} {
      set internal  [expr {$internal + $i}]
      set switching [expr {$switching + $s}]
      set total     [expr {$total + $t}]
    }
  }
  puts $report [format "%-32s %7d %10.3f %10.3f %10.3f" $branch [llength $names] \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $total}]]
  set totals [list [expr {[lindex $totals 0] + $internal}] [expr {[lindex $totals 1] + $switching}] [expr {[lindex $totals 2] + $total}]]
}
puts $report [format "%-32s %7s %10.3f %10.3f %10.3f" Total "" {*}[lmap value $totals {expr {1e3 * $value}}]]
close $report
puts "Clock tree report: $::env(CLOCK_REPORT_FILE)"
