# ------------------------------------------------------------------
# eco.tcl   Timing ECO on the routed core
# ------------------------------------------------------------------
# Run through ORFS 'run' with FLOW_VARIANT=eco and ECO_BASE naming the
# routed variant. Writes 5_route.odb of this variant, from which the
# stock finishing steps give its 6_final views. Cells that were placed
# before stay where they are: only new and resized cells move, and only
# the nets they touch are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_BASE)/5_route.odb ../$::env(ECO_BASE)/5_route.sdc
set block [ord::get_db_block]


# Constraints of this commit
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Parasitics of the routed wires: sign-off's own extraction per corner
# where ECO_SPEF_DIR names its folder, else the flow's
proc eco_parasitics {} {
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
}
eco_parasitics

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

proc eco_antennas {} {
  for {set round 1} {$round <= 4} {incr round} {
    if {![repair_antennas]} {
      break
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  }
  if {[check_antennas] > 0} {
    utl::error FLW 962 "eco: antenna faults remain after $round rounds"
  }
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
set_dont_use $::env(DONT_USE_CELLS)
# Hold is judged on sign-off's own parasitics here, so the margin that
# covers the flow's estimates is not needed
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03}]
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
remove_fillers

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# With ECO_BUFFERING = 1, repair may also insert buffers. It needs a
# global route of every net to build its trees from (RSZ-0074 on run
# core-k without one), so the routed nets are routed globally first.
set eco_buffering [expr {[info exists ::env(ECO_BUFFERING)] && $::env(ECO_BUFFERING)}]
if {$eco_buffering} {
  global_route -allow_congestion
}
global_route -start_incremental

# With ECO_REPAIR_DESIGN = 1, slew and load limits are repaired first,
# on the global route's estimate
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  repair_design -verbose
  eco_parasitics
}

# A scan output that meets the last flop's functional loads gets a port
# buffer of its own, beside the port (run core-k: 7 of 12 had none)
foreach bterm [$block getBTerms] {
  if {![string match "SCAN_OUT*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {[llength [$net getITerms]] < 2} {
    continue
  }
  # The port keeps its net, whose name may be the port's own; the
  # driver and the loads move to a new net ahead of the buffer (a port
  # cut off from a net of its name fails equivalence, run core-l)
  set name "scan_out_buffer_[regsub -all {[^0-9]} [$bterm getName] {}]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set inner_net [odb::dbNet_create $block "${name}_in"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm X] connect $net
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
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
  $buffer setDoNotTouch 1
  puts "eco: port buffer $name on [$bterm getName]"
}

source [file join [file dirname [info script]] scan_input_hold.tcl]
report_worst_slack -min

# Sizing and pin swaps: buffer removal crashed in stitchTrees, and
# buffering stopped with RSZ-0074 (no global route to build its tree
# from), both on run core-k
if {$eco_buffering} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning \
    -repair_tns 100 -verbose
} else {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning \
    -repair_tns 100 -verbose
}
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}

# Unchanged cells held in place while the new ones are legalised
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco: [llength $held] cells held, [expr {[llength [$block getInsts]] - [llength $held]}] free"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets on new or resized cells lose their old wires
set held_names [dict create]
foreach inst $held {
  dict set held_names [$inst getName] 1
}
set rerouted 0
foreach inst [$block getInsts] {
  if {[dict exists $held_names [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -allow_congestion


# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
# Antenna repair and routing again until no net breaks a rule (one net
# was left after a single round, run core-l)
eco_antennas

filler_placement $::env(FILL_CELLS)
global_connect

# Written ahead of the extraction below, which drops the router's
# minimum-area patches from the wires (run core-k's ECO: 18,725 minimum
# area faults in sign-off's routing check)
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: after, flow extraction"
report_worst_slack -max
report_worst_slack -min
report_tns
