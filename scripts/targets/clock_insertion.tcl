# ------------------------------------------------------------------
# clock_insertion.tcl   Insertion from the CLK pad per core group
# ------------------------------------------------------------------
# sta -exit scripts/targets/clock_insertion.tcl with the inputs of
# flat_load.tcl (the chip's functional SDC) and FLAT_OUT set;
# FLAT_LIMIT is optional. One corner per session.

source [file join [file dirname [info script]] flat_load.tcl]

set limit [expr {[info exists ::env(FLAT_LIMIT)] ? $::env(FLAT_LIMIT) : 3.5}]
set out   $::env(FLAT_OUT)
file mkdir [file dirname $out]

if {[llength [get_clocks -quiet core_clk]] == 0} {
  puts "insertion $corner: no clock core_clk in $::env(FLAT_SDC) FAIL"
  exit 2
}

# ------------------------------------------------------------------
# Arrivals at the core registers
# ------------------------------------------------------------------
# core_clk rises at 0 at the CLK port, so a clock pin's arrival is its
# insertion through the pad, the chip route and the core tree.
set late  [dict create]
set early [dict create]
set unknown {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  # all_registers ignores case analysis, which holds the sample and SPI
  # multiplexers on their own clocks; those registers are left out.
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "core_clk"} {
    continue
  }
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6} {
    lappend unknown $name
    continue
  }
  dict set late  $name $max
  dict set early $name $min
}
if {[llength $unknown] > 0} {
  puts "insertion $corner: [llength $unknown] register clock pins without an arrival, first [lindex $unknown 0] FAIL"
  exit 1
}

# ------------------------------------------------------------------
# Group membership
# ------------------------------------------------------------------
# A probe clock is generated at each group gate's output only now,
# with the arrivals taken, because a second clock on the pins would mix
# into them. The registers that a probe reaches form its group.
set gates {}
foreach cell [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[regexp {u_clock_root/u_group_gate(\d)/u_cell$} $name -> group]} {
    dict set gates $group $cell
  }
}
if {[lsort [dict keys $gates]] ne {0 1 2 3}} {
  puts "insertion $corner: group gates found [lsort [dict keys $gates]], not 0 to 3 FAIL"
  exit 1
}

dict for {group cell} $gates {
  set source [get_pins -of_objects $cell -filter "name == CLK"]
  set output [get_pins -of_objects $cell -filter "name == GCLK"]
  create_generated_clock -name group_probe$group -add -divide_by 1 \
    -source $source -master_clock [get_clocks core_clk] $output
}

# ------------------------------------------------------------------
# Insertion per group
# ------------------------------------------------------------------
set report [open $out w]
puts $report "Clock insertion from the CLK pad, corner $corner"
puts $report "Chip netlist  $::env(FLAT_CHIP_NETLIST)"
puts $report "Core netlist  $::env(FLAT_CORE_NETLIST)"
puts $report "Chip SPEF     $::env(FLAT_CHIP_SPEF)"
puts $report "Core SPEF     $::env(FLAT_CORE_SPEF)"
puts $report "Constraints   $::env(FLAT_SDC)\n"

set failed 0
set outside $late
foreach group {0 1 2 3} {
  set members {}
  foreach pin [all_registers -clock group_probe$group -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[dict exists $late $name] && "group_probe$group" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      dict unset outside $name
      lappend members [list [dict get $late $name] [dict get $early $name] $name]
    }
  }
  if {[llength $members] == 0} {
    puts "insertion group$group $corner: no registers FAIL"
    incr failed
    continue
  }

  set by_late  [lsort -real -index 0 $members]
  set by_early [lsort -real -index 1 $members]
  set longest  [lindex $by_late end 0]
  set shortest [lindex $by_early 0 1]
  set verdict  [expr {$longest <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "insertion group%d %-4s %6.3f ns  limit %5.3f  %s  (%d registers, earliest %.3f)" \
    $group $corner $longest $limit $verdict [llength $members] $shortest]
  puts $report "group $group: [llength $members] registers"
  puts $report [format "  latest  %.3f ns at %s" $longest [lindex $by_late end 2]]
  puts $report [format "  earliest %.3f ns at %s" $shortest [lindex $by_early 0 2]]
  puts $report "  $verdict against $limit ns\n"
}

# The shift phase counter runs on the root clock, ahead of the group
# gates, so a few core_clk registers belong to no group; they are
# listed and not counted.
puts $report "core_clk registers on no group clock: [dict size $outside]"
foreach name [dict keys $outside] {
  puts $report "  $name"
}
close $report
puts "insertion $corner: [dict size $outside] core_clk registers on no group clock, first [lindex [dict keys $outside] 0]"

if {$failed} {
  exit 1
}
exit 0
