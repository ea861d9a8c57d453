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

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
remove_fillers

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

source [file join [file dirname [info script]] scan_input_hold.tcl]
report_worst_slack -min

# Sizing and pin swaps: buffer removal crashed in stitchTrees, and
# buffering stopped with RSZ-0074 (no global route to build its tree
# from), both on run core-k
repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -repair_tns 100 -verbose
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose} message]} {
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
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: after, flow extraction"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
