# ------------------------------------------------------------------
# limit_drivers.tcl   Drivers near a load or slew limit, one size up
# ------------------------------------------------------------------
# Sourced by eco.tcl after its sizing. The timer's worst pin of the
# max_capacitance and of the max_slew check is read again and again;
# while its slack is under ECO_LIMIT_MARGIN (a fraction of its limit,
# 0.02 unless set), the pin's driver is swapped for the next larger cell
# of its family (sg13g2_NAME_N to the smallest larger N that the
# library has). 'report_check_types -violators' leaves out a pin that
# is over by less than its rounding (wire7754/X at 300.3 fF against
# 300 fF in run core-p's final core), so the worst pin is read instead,
# with four digits. A pin whose driver cannot be sized is logged and
# passed over, and the next worst pin of its check is taken; the pins
# passed over are counted at the end. Returns the number of drivers
# sized up. A report line that cannot be read stops the run.

proc eco_limit_worst {check skipped} {
  # The body runs in the helper's own scope: the check goes in as text
  set count [expr {[llength $skipped] + 1}]
  set command "report_check_types -$check -digits 4"
  if {$count > 1} {
    append command " -max_count $count"
  }
  set result [sta::with_output_to_variable out $command]
  if {[string match "*no such variable*" $result] || [string match "*rror*" $result]} {
    utl::error FLW 974 "limit_drivers: report_check_types -$check: $result"
  }
  set pins 0
  foreach line [split $out "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line \
           -> name limit value slack]} {
      incr pins
      if {$name ni $skipped} {
        return [list $name $limit $value $slack]
      }
    }
  }
  if {$pins > 0} {
    return {}
  }
  if {[string trim $out] ne ""} {
    utl::error FLW 972 "limit_drivers: no pin line in the $check report:\n$out"
  }
  return {}
}

# Pins over a load or slew limit, from the timer's violator list
proc eco_limit_violators {} {
  set result [sta::with_output_to_variable out \
                "report_check_types -max_capacitance -max_slew -violators -digits 4"]
  if {[string match "*rror*" $result]} {
    utl::error FLW 974 "limit_drivers: report_check_types -violators: $result"
  }
  set pins {}
  foreach line [split $out "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc eco_limit_driver_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  if {[get_property $pin direction] ne "output"} {
    set net [get_nets -quiet -of_objects $pin]
    set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  return $pin
}

proc eco_limit_drivers {} {
  set margin [expr {[info exists ::env(ECO_LIMIT_MARGIN)] ? $::env(ECO_LIMIT_MARGIN) : 0.02}]
  set db [ord::get_db]
  set sized 0
  set skipped [dict create max_capacitance {} max_slew {}]
  for {set round 0} {$round < 200} {incr round} {
    set worst {}
    foreach check {max_capacitance max_slew} {
      set entry [eco_limit_worst $check [dict get $skipped $check]]
      if {$entry eq ""} {
        continue
      }
      lassign $entry name limit value slack
      if {$limit > 0 && $slack < $margin * $limit} {
        set worst [list $check {*}$entry]
        break
      }
    }
    if {$worst eq ""} {
      set left [concat {*}[dict values $skipped]]
      if {[llength $left] > 0} {
        puts "eco: [llength $left] pins near or over a limit left as they are: $left"
      }
      return $sized
    }
    lassign $worst check name limit value slack
    set pin [eco_limit_driver_of $name]
    if {$pin eq ""} {
      puts "eco: $check pin $name ($value against $limit) has no driver cell to size, passed over"
      dict lappend skipped $check $name
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    # A delay cell has one size: power recovery makes one of a buffer
    # with setup slack to spare (wire7754 above), and a buffer takes
    # its place again
    if {![$inst isDoNotTouch] && [string match sg13g2_dlygate* $master]} {
      $inst swapMaster [$db findMaster sg13g2_buf_2]
      puts "eco: $check pin $name at $value against $limit: [$inst getName] from $master to sg13g2_buf_2"
      incr sized
      continue
    }
    if {[$inst isDoNotTouch] || ![regexp {^(sg13g2_\w+?)_([0-9]+)$} $master -> base size]} {
      puts "eco: $check pin $name ($value against $limit): driver $master left as it is, passed over"
      dict lappend skipped $check $name
      continue
    }
    set bigger "NULL"
    foreach next {2 3 4 6 8 12 16} {
      if {$next > $size} {
        set bigger [$db findMaster ${base}_$next]
        if {$bigger ne "NULL"} {
          break
        }
      }
    }
    if {$bigger eq "NULL"} {
      puts "eco: $check pin $name ($value against $limit): no size above $master, passed over"
      dict lappend skipped $check $name
      continue
    }
    $inst swapMaster $bigger
    puts "eco: $check pin $name at $value against $limit: [$inst getName] from $master to [$bigger getName]"
    incr sized
  }
  utl::error FLW 973 "limit_drivers: still near a limit after $round drivers"
}
