# ------------------------------------------------------------------
# global_route_pre.tcl   Input diodes and routing adjustments
# ------------------------------------------------------------------
# The chip reaches this block through an abstract that carries no
# antenna values, and the router's antenna check does not see inside
# the SRAMs. Diodes (sg13g2_antennanp) go beside each signal input pin
# of the block, beside each cell input on those pins' nets and beside
# each signal input of each SRAM (input_diodes.tcl).
#
# The placer read the milder adjustments of fastroute.tcl; global
# routing takes these, which keep Metal2 free for pin access.

source [file join [file dirname [info script]] clock_fanout.tcl]

source [file join [file dirname [info script]] input_diodes.tcl]

set block [ord::get_db_block]
lassign [place_input_diodes $block 25 input_diode] pins sinks macros
puts "global_route_pre: $pins input diodes at block pins, $sinks at their loads, $macros at SRAM inputs"
if {$pins == 0 || $macros == 0} {
  utl::error FLW 931 "global_route_pre: no diode at a block pin or at an SRAM input"
}
global_connect
detailed_placement
check_placement -verbose
lassign [input_diode_reach $block] points farthest missing
puts [format "global_route_pre: %d input points, nearest diode at most %.1f um away, %d without one" \
  $points $farthest $missing]
if {$missing > 0} {
  utl::error FLW 932 "global_route_pre: $missing input points without a diode"
}

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
