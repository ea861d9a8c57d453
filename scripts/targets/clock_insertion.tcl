# ------------------------------------------------------------------
# clock_insertion.tcl   Clock arrivals from every clock pad
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

set limit [expr {[info exists ::env(FLAT_LIMIT)] ? $::env(FLAT_LIMIT) : 3.5}]
set mode  $::env(FLAT_MODE)
set out   $::env(FLAT_OUT)
file mkdir [file dirname $out]

# Clocks of each mode and the pad or core pin each one enters by. On
# the chip the group clocks are generated at the core's TEST_CLK pin,
# so test_clk itself reaches no register there.
set entries(func)  {core_clk CLK samp_clk SAMP_CLK spi_clk SPI_SCK}
set entries(shift) {shift_clk0 TEST_CLK shift_clk1 TEST_CLK shift_clk2 TEST_CLK shift_clk3 TEST_CLK}
if {$level eq "core"} {
  set entries(shift) [linsert $entries(shift) 0 test_clk TEST_CLK]
}
if {![info exists entries($mode)]} {
  puts "insertion $mode $corner: unknown mode FAIL"
  exit 2
}
foreach {clock pad} $entries($mode) {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    puts "insertion $mode $corner: no clock $clock in $::env(FLAT_SDC) FAIL"
    exit 2
  }
}

# ------------------------------------------------------------------
# Arrivals at the register clock pins
# ------------------------------------------------------------------
# Sign-off leaves the database's block masters out of its mean, and
# the timer alone has no database, so the SRAMs are named here.
proc ::clock_arrival::macros {} {
  return $::srams
}

# Sign-off's own procs: the midpoint of early and late at each
# register, in seconds, and the registers' mean per clock
set means [::clock_arrival::latencies [::clock_arrival::macros]]
set sinks [::clock_arrival::latencies {}]

set arrivals [dict create]
set unknown {}
dict for {clock pins} $sinks {
  if {![dict exists $entries($mode) $clock]} {
    continue
  }
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set late {}
    set early {}
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      if {[lindex $key 0] eq $clock} {
        lappend late $time
      }
    }
    dict for {key time} [::clock_arrival::edges $vertex $edge min] {
      if {[lindex $key 0] eq $clock} {
        lappend early $time
      }
    }
    if {[llength $late] == 0 || [llength $early] == 0} {
      lappend unknown "$clock $name"
      continue
    }
    set macro [expr {![dict exists $means $clock $pin]}]
    set middle [expr {$macro ? "" : [dict get $means $clock $pin $corner]}]
    dict set arrivals $clock $name [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] $middle]
  }
}
if {[llength $unknown] > 0} {
  puts "insertion $mode $corner: [llength $unknown] register clock pins without both arrivals, first [lindex $unknown 0] FAIL"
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
  puts "insertion $mode $corner: group gates found [lsort [dict keys $gates]], not 0 to 3 FAIL"
  exit 1
}

set group_of [dict create]
dict for {group cell} $gates {
  set source [get_pins -of_objects $cell -filter "name == CLK"]
  set output [get_pins -of_objects $cell -filter "name == GCLK"]
  set present [lmap clock [get_property $source clocks] {get_name $clock}]
  foreach master [list shift_clk$group core_clk test_clk] {
    if {$master in $present} {
      break
    }
  }
  create_generated_clock -name group_probe$group -add -divide_by 1 \
    -source $source -master_clock [get_clocks $master] $output
  foreach pin [all_registers -clock group_probe$group -clock_pins -edge_triggered] {
    if {"group_probe$group" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      dict set group_of [get_full_name $pin] $group
    }
  }
}

# The probes are ideal, so they go before any path is reported
delete_generated_clock [get_clocks group_probe*]

# ------------------------------------------------------------------
# Latest, earliest and mean per clock and group
# ------------------------------------------------------------------
# The latest arrival is the insertion judged against the limit. The
# mean leaves the SRAMs out, as sign-off's port budgets do.
proc summary {rows} {
  set late {}
  set early {}
  set middle {}
  foreach row $rows {
    lassign $row name max min mid
    lappend late  [list $max $name]
    lappend early [list $min $name]
    if {$mid ne ""} {
      lappend middle $mid
    }
  }
  set late  [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  set mean  [expr {[llength $middle] ? [tcl::mathop::+ {*}$middle] / [llength $middle] : "nan"}]
  return [list [lindex $late end] [lindex $early 0] $mean [llength $middle] [expr {[llength $rows] - [llength $middle]}]]
}

# ------------------------------------------------------------------
# Pad reference
# ------------------------------------------------------------------
# The target counts from the pad, as the insertion budget does (pad,
# chip route, trunk, root multiplexer, gates and tree). The clock's ideal
# edge sits at the chip port, ahead of the board's driver, which the
# constraints model as a driving cell into the pad; its delay (about
# 0.2 to 0.3 ns at the slow corner) lies outside the chip and is taken
# off the latest and earliest arrivals. The mean stays on the port's
# edge, since the chip's port budgets count from it. On the core alone
# every figure counts from the core's clock pin.
set pad_reference [dict create]
foreach {clock pad} $entries($mode) {
  set late 0.0
  set early 0.0
  if {$level eq "chip"} {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $pad] -filter "direction == input"]
    if {[llength $pins] != 1} {
      puts "insertion $mode $corner: [llength $pins] pad pins on $pad, not one FAIL"
      exit 1
    }
    set late  [get_property $pins arrival_max_rise]
    set early [get_property $pins arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      puts "insertion $mode $corner: no clock arrival at [get_full_name $pins] FAIL"
      exit 1
    }
  }
  dict set pad_reference $pad [list [expr {1e-9 * $late}] [expr {1e-9 * $early}]]
}

set report [open $out w]
puts $report "Clock arrivals from the clock pads, $level level, mode $mode, corner $corner"
puts $report "Chip netlist  $::env(FLAT_CHIP_NETLIST)"
puts $report "Core netlist  $::env(FLAT_CORE_NETLIST)"
puts $report "Chip SPEF     $::env(FLAT_CHIP_SPEF)"
puts $report "Core SPEF     $::env(FLAT_CORE_SPEF)"
puts $report "Constraints   $::env(FLAT_SDC)"
puts $report "$annotation_line\n"

set failed 0
set slowest {}
foreach {clock pad} $entries($mode) {
  if {![dict exists $arrivals $clock]} {
    puts "insertion $level $pad $clock $mode $corner: the clock reaches no register FAIL"
    incr failed
    continue
  }
  set rows [dict create]
  dict for {name values} [dict get $arrivals $clock] {
    set group [expr {[dict exists $group_of $name] ? "group[dict get $group_of $name]" : "root"}]
    dict lappend rows all [list $name {*}$values]
    dict lappend rows $group [list $name {*}$values]
  }
  # A group clock is shown on its own group; on the chip it reaches
  # the other groups too, through gates that the timer takes as open.
  set groups [lsort [dict keys $rows]]
  if {[regexp {^shift_clk(\d)$} $clock -> own]} {
    set groups [list all group$own]
  } elseif {[llength $groups] == 2} {
    set groups all
  }
  lassign [dict get $pad_reference $pad] pad_late pad_early
  foreach group $groups {
    lassign [summary [dict get $rows $group]] latest earliest mean registers macros
    set ns [expr {1e9 * ([lindex $latest 0] - $pad_late)}]
    set early_ns [expr {1e9 * ([lindex $earliest 0] - $pad_early)}]
    set verdict [expr {$ns <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    set mean_ns nan
    if {$mean ne "nan"} {
      set mean_ns [format %.3f [expr {1e9 * $mean}]]
    }
    puts [format "insertion %-4s %-8s %-10s %-6s %-5s %-4s latest %6.3f  earliest %6.3f  mean %6s ns  port edge +%.3f  registers %5d  sram %2d  limit %.3f  %s" \
      $level $pad $clock $group $mode $corner $ns $early_ns $mean_ns [expr {1e9 * $pad_late}] $registers $macros $limit $verdict]
    puts $report [format "%s %s %s: %d registers, %d SRAM clock pins" $clock $group $pad $registers $macros]
    puts $report [format "  latest   %.3f ns at %s (%.3f ns from the port's edge)" $ns [lindex $latest 1] [expr {1e9 * [lindex $latest 0]}]]
    puts $report [format "  earliest %.3f ns at %s" $early_ns [lindex $earliest 1]]
    puts $report "  mean     $mean_ns ns from the port's edge, midway between early and late, SRAMs left out"
    puts $report "  $verdict against $limit ns\n"
    if {$verdict eq "FAIL" && $group ne "all"} {
      lappend slowest [lindex $latest 1]
    }
  }
}
close $report

# Clock path to the latest register of each failing group, stage by
# stage: a setup path launched there carries the late clock arrival.
foreach name [lsort -unique $slowest] {
  report_checks -path_delay max -from [get_pins $name] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 -group_path_count 1 >> $out
}

if {$failed} {
  exit 1
}
exit 0
