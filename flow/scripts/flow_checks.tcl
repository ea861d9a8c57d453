# ------------------------------------------------------------------
# flow_checks.tcl   Constraint, macro and supply checks
# ------------------------------------------------------------------
# Sourced at the end of global placement. Every failure is collected
# and the step then stops with an error, so CI fails on it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers, inputs and outputs
# without a delay, loops and unreachable generated clocks, all on the
# flow's own constraints.
# Inputs and outputs without a delay (RST_N, the test pins) are left
# to sign-off, and so are registers with two clocks, which the free
# test controls give the sample and SPI domains here.
foreach error [sta::check_timing_cmd 0 0 0 1 1 1 1] {
  lappend failures "timing: [lindex $error 0]"
  foreach object [lrange $error 1 20] {
    puts "  $object"
  }
}

# Each object query in the committed constraints must find something.
# The files are read again with the queries wrapped; the step ends
# here, so what they set leaves no trace in the database.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::flow_check_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::flow_check_QUERY {*}$args]
    if {"-quiet" in $args} {
      return $found
    }
    # Each pattern on its own must find something, not only the list
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {![llength $patterns] && ![llength $found]} {
      lappend ::flow_check_unmatched "QUERY $args"
    }
    foreach pattern $patterns {
      if {![llength [::flow_check_QUERY -quiet {*}$options $pattern]]} {
        lappend ::flow_check_unmatched "QUERY $pattern"
      }
    }
    return $found
  }]
}
set ::flow_check_unmatched {}
foreach sdc $::env(FLOW_CHECK_SDC) {
  set before [llength $::flow_check_unmatched]
  if {[catch {source $sdc} message]} {
    lappend failures "sdc: $sdc does not read: $message"
  }
  foreach unmatched [lrange $::flow_check_unmatched $before end] {
    lappend failures "sdc: [file tail $sdc] matches nothing with '$unmatched'"
  }
}
foreach query $queries {
  rename ::$query {}
  rename ::flow_check_$query ::$query
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# Fixed, inside the die, on the manufacturing grid, and apart.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name leaves the die"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend failures "macro: $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {![llength $boxes]} {
  lappend failures "macro: the design holds no macro"
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
# Every supply pin of every instance is on a supply net, and each
# supply net is one connected grid.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      if {$open_pins < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "supply: $open_pins supply pins on no supply net"
}

# Cells are not on their rows before detailed placement, so the grid
# is checked with its macros alone: cells are set aside meanwhile.
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend cells $inst [$inst getPlacementStatus] [$inst getLocation]
    $inst setPlacementStatus UNPLACED
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend failures "supply: [$net getName] fails check_power_grid: $message"
  }
}
foreach {inst status location} $cells {
  $inst setPlacementStatus $status
  $inst setLocation {*}$location
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
foreach failure $failures {
  puts "FLOW CHECK FAIL $failure"
}
if {[llength $failures]} {
  orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
  utl::error FLW 930 "[llength $failures] flow checks failed"
}
utl::info FLW 931 "flow checks passed"
