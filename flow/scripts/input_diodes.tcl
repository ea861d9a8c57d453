# ------------------------------------------------------------------
# input_diodes.tcl   Diodes beside the block's inputs and the SRAMs'
# ------------------------------------------------------------------
# Sourced by global_route_pre.tcl (before the first global route) and
# by eco_ties.tcl (the final core, after the ECO rounds' buffers).
#
# The router's antenna check sees neither the gates nor the metal
# inside a macro, and the chip sees this block only through its
# abstract. The kit's rule counts a driver or a diode on a layer only
# where the metal up to that layer joins it to the gate. So a diode
# (sg13g2_antennanp) goes
# - beside each signal input pin of the block,
# - beside each cell input that such a pin's net drives, and
# - beside each signal input pin of each macro (the SRAMs), whose own
#   wire inside takes up to 41% of the kit's Metal4 limit.
#
# An SRAM input held by a tie cell gets none: the tie cell's output
# diffusion on the same short net serves as its diode. A point that
# already has a diode on its net within REACH um
# (Manhattan, from the pin's centre to the diode's origin) gets none, so
# the proc can run again on a database that has them.
#
# place_input_diodes BLOCK REACH PREFIX
#   adds the diodes at the pins' centres, unplaced by the legaliser,
#   and returns {block_pins block_sinks macro_pins}, the diodes added
#   for each kind of point.

proc input_diode_master {} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 930 "sg13g2_antennanp not found"
  }
  return $master
}

proc input_diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc input_diode_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc input_diode_near {net x y reach dbu} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![input_diode_is_diode $inst]} {
      continue
    }
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach * $dbu} {
      return 1
    }
  }
  return 0
}

proc input_diode_add {block master net x y name} {
  set base $name
  set n 1
  while {[$block findInst $name] ne "NULL"} {
    set name "${base}_$n"
    incr n
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc input_diode_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_input_diodes {block reach prefix} {
  set master [input_diode_master]
  set dbu [$block getDbUnitsPerMicron]
  set pins 0
  set sinks 0
  set macros 0

  # Block inputs and the cell inputs on their nets
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set pin_name [regsub -all {[\[\]]} [$bterm getName] _]
    lassign [input_diode_centre [$bterm getBBox]] x y
    if {![input_diode_near $net $x $y $reach $dbu]} {
      input_diode_add $block $master $net $x $y "${prefix}_$pin_name"
      incr pins
    }
    set k 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[input_diode_is_diode $inst] || ![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      incr k
      lassign [input_diode_centre [$iterm getBBox]] x y
      if {![input_diode_near $net $x $y $reach $dbu]} {
        input_diode_add $block $master $net $x $y "${prefix}_${pin_name}_load$k"
        incr sinks
      }
    }
  }

  # Macro inputs
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [input_diode_tied $net]} {
        continue
      }
      lassign [input_diode_centre [$iterm getBBox]] x y
      if {![input_diode_near $net $x $y $reach $dbu]} {
        set pin_name [regsub -all {[^A-Za-z0-9_]} [$mterm getName] _]
        input_diode_add $block $master $net $x $y "${prefix}_${inst_name}_$pin_name"
        incr macros
      }
    }
  }
  return [list $pins $sinks $macros]
}

# Every point that place_input_diodes serves, with the distance from its
# pin's centre to the nearest diode on its net (um, Manhattan; -1 for
# none), after legalisation: {count farthest missing}
proc input_diode_reach {block} {
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    lappend points [list $net [$bterm getBBox]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[input_diode_is_diode $inst] || ![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      lappend points [list $net [$iterm getBBox]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [input_diode_tied $net]} {
        continue
      }
      lappend points [list $net [$iterm getBBox]]
    }
  }
  set farthest 0.0
  set missing 0
  foreach point $points {
    lassign $point net box
    lassign [input_diode_centre $box] x y
    set best -1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![input_diode_is_diode $inst]} {
        continue
      }
      lassign [$inst getLocation] dx dy
      set d [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
      if {$best < 0 || $d < $best} {
        set best $d
      }
    }
    if {$best < 0} {
      incr missing
    } elseif {$best > $farthest} {
      set farthest $best
    }
  }
  return [list [llength $points] $farthest $missing]
}
