# ------------------------------------------------------------------
# macro_output_buffers.tcl   Buffers after SRAM outputs near their load limit
# ------------------------------------------------------------------
# Sourced by eco_ties.tcl, the last ECO round. An SRAM output cannot be
# sized, so limit_drivers.tcl passes it over, and eco_edit.tcl's list
# of pins over a limit comes from 'report_check_types -violators',
# which in this OpenROAD lists no max_capacitance pin: on run core-y,
# g_history[1]'s A_DOUT[1] stayed at 65.0 fF against its 64 fF from
# round two to the end, and failed sign-off's electrical check at
# 64.86 fF. Here the timer's worst max_capacitance pins are read with
# four digits, as in limit_drivers.tcl, and each output pin of a
# hardened block whose slack is under MARGIN of its limit gets a buffer
# of MASTER beside it: the pin drives the buffer alone and the buffer
# takes the old net and its loads. The buffers are placed at the pin
# and legalised with every other cell held; both nets lose their wires
# and are routed again with the round's other nets.
#
# macro_output_pins MARGIN: the pins, as {name limit cap slack} lists,
#   read from the timer with the round's parasitics loaded. A report
#   line that cannot be read, or a list that ends inside the margin,
#   stops the run.
# macro_output_buffers BLOCK PINS MASTER PREFIX: builds the buffers and
#   returns their instances.

proc macro_output_pins {margin} {
  set count 400
  set result [sta::with_output_to_variable out \
                "report_check_types -max_capacitance -digits 4 -max_count $count"]
  if {[string match "*rror*" $result]} {
    utl::error FLW 976 "macro_output_buffers: report_check_types: $result"
  }
  set pins {}
  set read 0
  set last_inside 0
  foreach line [split $out "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max capacitance" $line] || [string match "Pin *" $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)$} $line \
            -> name limit cap slack]} {
      utl::error FLW 977 "macro_output_buffers: cannot read the line '$line'"
    }
    incr read
    set last_inside [expr {$limit > 0 && $slack < $margin * $limit}]
    if {!$last_inside} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    lappend pins [list $name $limit $cap $slack]
  }
  if {$read == $count && $last_inside} {
    utl::error FLW 978 "macro_output_buffers: all $count pins read lie inside the margin"
  }
  return $pins
}

proc macro_output_buffers {block pins master prefix} {
  set db [ord::get_db]
  set buffer_master [$db findMaster $master]
  if {$buffer_master eq "NULL"} {
    utl::error FLW 979 "macro_output_buffers: no cell $master"
  }
  set core [$block getCoreArea]
  set made {}
  set n 0
  foreach entry $pins {
    lassign $entry name limit cap slack
    set pin [get_pins -quiet $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [lindex [split $name /] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 980 "macro_output_buffers: $name has no pin or net in the database"
    }
    set old_net [$iterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}_$n]
    set in_net [odb::dbNet_create $block ${prefix}_net_$n]
    if {$buffer eq "NULL" || $in_net eq "NULL"} {
      utl::error FLW 981 "macro_output_buffers: ${prefix}_$n exists already"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $in_net
    $inst setDoNotTouch $held
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $old_net
    if {[$old_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$old_net getWire]
    }
    # Supply pins by name, as for eco_edit.tcl's port buffers
    foreach supply [$buffer getITerms] {
      switch [[$supply getMTerm] getSigType] {
        POWER  { $supply connect [$block findNet VDD] }
        GROUND { $supply connect [$block findNet VSS] }
      }
    }
    # At the pin's box, kept inside the core; the legaliser finds the
    # nearest free site outside the block and its halo
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "macro_output_buffers: %s at %.4f pF against %.4f pF: %s (%s)" \
            $name $cap $limit [$buffer getName] $master]
    lappend made $buffer
    incr n
  }
  return $made
}
