# ------------------------------------------------------------------
# global_route_pre.tcl   Input diodes and routing adjustments
# ------------------------------------------------------------------
# The chip reaches this block through an abstract that carries no
# antenna values, so a long chip wire to one of its inputs can break
# the antenna rule at the gates inside while the chip's own check
# passes. A diode (sg13g2_antennanp) goes beside each signal input
# pin, on the net that the pin drives.
#
# The placer read the milder adjustments of fastroute.tcl; global
# routing takes these, which keep Metal2 free for pin access.

source [file join [file dirname [info script]] clock_fanout.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
  utl::error FLW 930 "sg13g2_antennanp not found"
}

set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name "input_diode_[regsub -all {[\[\]]} [$bterm getName] _]"
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
puts "global_route_pre: $count input diodes"
global_connect
detailed_placement
check_placement -verbose

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
