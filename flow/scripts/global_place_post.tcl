# ------------------------------------------------------------------
# global_place_post.tcl   Scan chains stitched by place
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Group of each scan flop
# ------------------------------------------------------------------
# A flop belongs to the group whose gate output drives its clock pin,
# through buffers, leaf clock gates and the sample and SPI clock
# multiplexers. The walk goes back from the clock pin along clock
# inputs only, never through an enable or a select.
proc group_of_net {net visited} {
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
    return {}
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {u_group_gate(\d)/u_cell$} [$driver getName] -> group]} {
      return $group
    }
    foreach pin {A A0 A1 CLK} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set group [group_of_net [$input getNet] $visited]
        if {$group ne ""} {
          return $group
        }
      }
    }
  }
  return {}
}

set flops_file $::env(RESULTS_DIR)/scan_flops.tsv
set out [open $flops_file w]
set count 0
foreach inst [$block getInsts] {
  set scan_enable [$inst findITerm SCE]
  set data        [$inst findITerm SCD]
  if {$scan_enable eq "NULL" || $data eq "NULL"} {
    continue
  }
  set group [group_of_net [[$inst findITerm CLK] getNet] {}]
  if {$group eq ""} {
    utl::error FLW 920 "scan flop [$inst getName] is clocked by no group gate"
  }
  set box [$inst getBBox]
  puts $out [format "%s\t%d\t%.3f\t%.3f" [$inst getName] $group \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr count
}
close $out
utl::info FLW 921 "$count scan flops grouped"

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------
set pins_file $::env(RESULTS_DIR)/scan_pins.tsv
set out [open $pins_file w]
foreach bterm [$block getBTerms] {
  if {![regexp {^SCAN_(IN|OUT)\[(\d+)\]$} [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  puts $out [format "%s\t%.3f\t%.3f" [$bterm getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $out

set map_file $::env(RESULTS_DIR)/scan_chains.tsv
exec $::env(PYTHON_EXE) $::env(SCAN_ORDER_PY) \
  --flops $flops_file --pins $pins_file \
  --chains $::env(SCAN_CHAINS) --groups $::env(SCAN_GROUPS) \
  --map $map_file >@ stdout 2>@ stderr

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------
proc output_net {inst} {
  set block [ord::get_db_block]
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

proc input_net {port} {
  set block [ord::get_db_block]
  if {[$port getNet] eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  return [$port getNet]
}

# Removes the cells left driving nothing, back to the tie cell
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

# A scan output port is tied low in the RTL; the chain's last flop
# takes it over through a port buffer of its own, and the tie goes.
# The flow's port buffers came before the chains, and without one the
# port met the flop's functional loads directly (run core-k: sign-off's
# port_buffers failed on 7 of 12 scan outputs).
proc drive_port {port net} {
  set block [ord::get_db_block]
  set old [$port getNet]
  $port disconnect
  set name "scan_out_buffer_[regsub -all {[^0-9]} [$port getName] {}]"
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffer [odb::dbInst_create $block $master $name]
  set port_net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $port connect $port_net
  # At the flop, legalised by the detailed placement that follows
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # Supply pins by name: the grid's connection rules are not in this
  # session (flow check: 24 supply pins on no supply net)
  foreach supply [$buffer getITerms] {
    switch [[$supply getMTerm] getSigType] {
      POWER  { $supply connect [$block findNet VDD] }
      GROUND { $supply connect [$block findNet VSS] }
    }
  }
  # Kept through timing repair, whose buffer removal would drop it
  $buffer setDoNotTouch 1
  remove_dead_drivers $old
}

set map [open $map_file r]
set previous {}
while {[gets $map line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line \t] chain group position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 922 "chain $chain names a missing flop $name"
  }
  set data [$inst findITerm SCD]
  $data disconnect
  if {$position == 0} {
    $data connect [input_net [$block findBTerm "SCAN_IN\[$chain\]"]]
  } else {
    $data connect [output_net $previous]
  }
  set last($chain) $inst
  set previous $inst
}
close $map

foreach chain [lsort -integer [array names last]] {
  drive_port [$block findBTerm "SCAN_OUT\[$chain\]"] [output_net $last($chain)]
}
utl::info FLW 923 "[array size last] scan chains stitched, map in $map_file"

# Port buffers came after the grid
global_connect

# ------------------------------------------------------------------
# Flow checks
# ------------------------------------------------------------------
source $::env(FLOW_CHECKS_TCL)
