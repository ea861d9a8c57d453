# ------------------------------------------------------------------
# clock_skew.tcl   Clock arrival spread inside each shift group
# ------------------------------------------------------------------
# openroad -exit scripts/targets/clock_skew.tcl with SKEW_ODB,
# SKEW_SDC, SKEW_CORNER (slow or fast) and SKEW_OUT set; SKEW_SPEF
# and SKEW_LIMIT are optional. One corner per session.

set odb    $::env(SKEW_ODB)
set sdc    $::env(SKEW_SDC)
set corner $::env(SKEW_CORNER)
set out    $::env(SKEW_OUT)
set limit  [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set groups {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
file mkdir [file dirname $out]

source [file join [file dirname [info script]] corners.tcl]

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
define_corners $corner
foreach lib $corner_views($corner) {
  read_liberty -corner $corner $lib
}
read_db $odb

# The database carries no parasitics; sign-off's SPEF of the routed
# core is read where it exists, else the placement is estimated.
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_parasitics $corner $::env(SKEW_SPEF)
  set parasitics "spef [file tail $::env(SKEW_SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc $sdc
if {$parasitics eq "estimated from placement"} {
  estimate_parasitics -placement
} elseif {[check_annotation $::env(SKEW_OUT).annotation 0.1]} {
  exit 2
}

# ------------------------------------------------------------------
# Arrivals per group
# ------------------------------------------------------------------
# Sinks are the edge-triggered registers and the SRAM clock pins; the
# clock gates inside the tree are not sinks. report_clock_skew is not
# used, because on this kit it misreads the spread of the arrivals.
set report [open $out w]
puts $report "Clock arrival spread per shift group, corner $corner, $parasitics"
puts $report "Database $odb"
puts $report "Constraints $sdc"
if {[info exists annotation_line]} {
  puts $report $annotation_line
}
puts $report ""

set failed 0
foreach group $groups {
  if {[llength [get_clocks -quiet $group]] == 0} {
    puts "skew $group $corner: no such clock in $sdc FAIL"
    incr failed
    continue
  }
  set sinks [all_registers -clock $group -clock_pins -edge_triggered]
  if {[llength $sinks] == 0} {
    puts "skew $group $corner: no sinks FAIL"
    incr failed
    continue
  }

  set late  {}
  set early {}
  set counted {}
  set srams 0
  set unknown {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    # all_registers ignores case analysis, so a register behind a held
    # multiplexer input is listed too; only pins the clock reaches count.
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$group ni $clocks} {
      continue
    }
    lappend counted $name
    if {[llength $clocks] > 1} {
      lappend unknown $name
      continue
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6} {
      lappend unknown $name
      continue
    }
    lappend late  [list $max $name]
    lappend early [list $min $name]
    if {[string match *A_CLK $name]} {
      incr srams
    }
  }
  if {[llength $counted] == 0} {
    puts "skew $group $corner: the clock reaches no sink FAIL"
    incr failed
    continue
  }
  if {[llength $unknown] > 0} {
    puts "skew $group $corner: [llength $unknown] sinks without a single arrival, first [lindex $unknown 0] FAIL"
    incr failed
    continue
  }

  set late  [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  set late_spread  [expr {[lindex $late end 0] - [lindex $late 0 0]}]
  set early_spread [expr {[lindex $early end 0] - [lindex $early 0 0]}]
  set skew [expr {max($late_spread, $early_spread)}]
  set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }

  puts [format "skew %-10s %-4s %6.3f ns  limit %5.3f  %s  (%d sinks, %d SRAM, late %.3f, early %.3f, %s)" \
    $group $corner $skew $limit $verdict [llength $counted] $srams $late_spread $early_spread $parasitics]

  puts $report "$group: [llength $counted] sinks, $srams SRAM clock pins"
  puts $report [format "  late  arrival %8.3f to %8.3f ns, spread %.3f" [lindex $late 0 0] [lindex $late end 0] $late_spread]
  puts $report "    first [lindex $late 0 1]"
  puts $report "    last  [lindex $late end 1]"
  puts $report [format "  early arrival %8.3f to %8.3f ns, spread %.3f" [lindex $early 0 0] [lindex $early end 0] $early_spread]
  puts $report "    first [lindex $early 0 1]"
  puts $report "    last  [lindex $early end 1]"
  puts $report "  $verdict against $limit ns\n"
}
close $report

if {$failed} {
  puts "skew $corner: $failed of [llength $groups] groups FAIL"
  exit 1
}
exit 0
