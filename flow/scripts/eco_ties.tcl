# ------------------------------------------------------------------
# eco_ties.tcl   Tie-cell sharing on the routed core
# ------------------------------------------------------------------
# Run through ORFS 'run' with FLOW_VARIANT naming this round and
# ECO_BASE the routed variant before it. Writes 5_route.odb of this
# variant, from which the stock finishing steps give its 6_final views.
#
# The flow's tie repair (repair_tie_fanout at the floorplan) gives each
# constant input a tie cell of its own. On run core-q's final core that
# was 1,386 sg13g2_tiehi cells (10,059 um2): 795 on the reset pins of
# flops without a reset and the rest on SRAM inputs held high (byte
# masks, A_DLY and B_DLY). Here each tie cell takes over the loads of
# its neighbours within ECO_TIE_RADIUS um (Manhattan, cell origins),
# up to ECO_TIE_FANOUT loads, and the emptied tie cells and their nets
# are removed. No cell moves and no other net changes: only the tie
# nets are routed again. Tie nets carry no timing arc.
#
# The same session gives a diode to any block input load or SRAM input
# that the ECO rounds left without one near it (input_diodes.tcl), and
# first a buffer to each SRAM output within ECO_MACRO_CAP_MARGIN (a
# fraction of its limit, 0.05 unless set) of its load limit, on
# sign-off's parasitics of the round before where ECO_SPEF_DIR names
# their folder (macro_output_buffers.tcl).
#
# ECO_TIE_FANOUT defaults to 6, under the Liberty's default_max_fanout
# of 8; ECO_TIE_RADIUS to 40 um.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_BASE)/5_route.odb ../$::env(ECO_BASE)/5_route.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tie_fanout [expr {[info exists ::env(ECO_TIE_FANOUT)] ? $::env(ECO_TIE_FANOUT) : 6}]
set tie_radius [expr {[info exists ::env(ECO_TIE_RADIUS)] ? $::env(ECO_TIE_RADIUS) : 40.0}]
set tie_master [lindex $::env(TIEHI_CELL_AND_PORT) 0]
set tie_port   [lindex $::env(TIEHI_CELL_AND_PORT) 1]
if {$tie_fanout < 1 || $tie_fanout > 8} {
  utl::error FLW 970 "eco_ties: ECO_TIE_FANOUT $tie_fanout lies outside 1 to 8"
}

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
remove_fillers

# SRAM outputs near their load limit, read before any edit
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
source [file join [file dirname [info script]] macro_output_buffers.tcl]
set macro_margin [expr {[info exists ::env(ECO_MACRO_CAP_MARGIN)] ? $::env(ECO_MACRO_CAP_MARGIN) : 0.05}]
set macro_pins [macro_output_pins $macro_margin]
puts "eco_ties: [llength $macro_pins] SRAM output pins within [expr {$macro_margin * 100}]% of their load limit"

# The incremental route needs a global route of the whole block first;
# the edits below then reach it by the database's callbacks
global_route -allow_congestion
global_route -start_incremental

# ------------------------------------------------------------------
# Buffers after the SRAM outputs found above, legalised with every
# other cell held
# ------------------------------------------------------------------
set made [macro_output_buffers $block $macro_pins sg13g2_buf_4 eco_macro_buffer]
if {[llength $made] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $made} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $made {
    lassign [$inst getLocation] x y
    puts [format "eco_ties: %s at (%.1f, %.1f) um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# ------------------------------------------------------------------
# Tie cells and their loads
# ------------------------------------------------------------------
# A tie cell whose net reaches a port, has no load, or has a second
# driver is left as it stands.
set ties {}
set before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_master} {
    continue
  }
  incr before
  set iterm [$inst findITerm $tie_port]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  set drivers 0
  foreach load [$net getITerms] {
    if {[$load getInst] eq $inst} {
      continue
    }
    if {[$load isOutputSignal]} {
      incr drivers
    }
    lappend loads $load
  }
  if {$drivers > 0 || [llength $loads] == 0 || [llength $loads] >= $tie_fanout} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend ties [list $inst $net $loads [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {$before == 0} {
  utl::error FLW 971 "eco_ties: no $tie_master cell in the design"
}

# ------------------------------------------------------------------
# Groups: in order of position, each unassigned tie cell takes its
# nearest unassigned neighbours within the radius while the loads fit
# ------------------------------------------------------------------
set ties [lsort -real -index 3 [lsort -real -index 4 $ties]]
set count [llength $ties]
set taken [lrepeat $count 0]
set groups {}
for {set i 0} {$i < $count} {incr i} {
  if {[lindex $taken $i]} {
    continue
  }
  lset taken $i 1
  lassign [lindex $ties $i] - - loads xi yi
  set near {}
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    if {[lindex $taken $j]} {
      continue
    }
    lassign [lindex $ties $j] - - - xj yj
    set d [expr {abs($xj - $xi) + abs($yj - $yi)}]
    if {$d <= $tie_radius} {
      lappend near [list $j $d]
    }
  }
  set group [list $i]
  set fanout [llength $loads]
  foreach pair [lsort -real -index 1 $near] {
    set j [lindex $pair 0]
    set more [llength [lindex $ties $j 2]]
    if {$fanout + $more > $tie_fanout} {
      continue
    }
    lappend group $j
    lset taken $j 1
    incr fanout $more
  }
  lappend groups $group
}

# ------------------------------------------------------------------
# Merge: the member nearest the group's centre keeps its cell
# ------------------------------------------------------------------
set removed 0
set moved 0
set rerouted 0
set removed_area 0.0
foreach group $groups {
  if {[llength $group] < 2} {
    continue
  }
  set cx 0.0
  set cy 0.0
  foreach k $group {
    set cx [expr {$cx + [lindex $ties $k 3]}]
    set cy [expr {$cy + [lindex $ties $k 4]}]
  }
  set cx [expr {$cx / [llength $group]}]
  set cy [expr {$cy / [llength $group]}]
  set keep [lindex $group 0]
  set best 1e12
  foreach k $group {
    set d [expr {abs([lindex $ties $k 3] - $cx) + abs([lindex $ties $k 4] - $cy)}]
    if {$d < $best} {
      set best $d
      set keep $k
    }
  }
  set keep_net [lindex $ties $keep 1]
  foreach k $group {
    if {$k == $keep} {
      continue
    }
    lassign [lindex $ties $k] inst net loads
    foreach load $loads {
      set owner [$load getInst]
      set held [$owner isDoNotTouch]
      $owner setDoNotTouch 0
      $load disconnect
      $load connect $keep_net
      $owner setDoNotTouch $held
      incr moved
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set master [$inst getMaster]
    set removed_area [expr {$removed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  if {[$keep_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$keep_net getWire]
  }
  incr rerouted
}
set after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tie_master} {
    incr after
  }
}
puts [format "eco_ties: %d %s cells before, %d after; %d removed (%.1f um2), %d loads moved, %d nets to route again" \
  $before $tie_master $after $removed $removed_area $moved $rerouted]
if {$after != $before - $removed} {
  utl::error FLW 972 "eco_ties: cell count does not add up"
}

# No tie net has more loads than the Liberty's fanout limit
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_master} {
    continue
  }
  set net [[$inst findITerm $tie_port] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] - 1 > 8} {
    utl::error FLW 973 "eco_ties: [$net getName] has [expr {[llength [$net getITerms]] - 1}] loads"
  }
}

# ------------------------------------------------------------------
# Input diodes again: the ECO rounds' buffers can leave a block input's
# load or an SRAM input on a net whose diode stayed with the driver.
# Such a point gets a diode of its own (input_diodes.tcl); within
# 60 um, the legaliser's reach beside a row of SRAM pins, one counts.
# Only the new diodes move; their nets are routed again.
# ------------------------------------------------------------------
source [file join [file dirname [info script]] input_diodes.tcl]
set before_insts [$block getInsts]
lassign [place_input_diodes $block 60 eco_diode] pins sinks macros
set added [expr {$pins + $sinks + $macros}]
if {$added > 0} {
  set held {}
  foreach inst $before_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {[string match eco_diode_* [$inst getName]] && [input_diode_is_diode $inst]} {
      set net [[$inst findITerm A] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
lassign [input_diode_reach $block] points farthest missing
puts [format "eco_ties: %d diodes added (%d block pins, %d loads, %d SRAM inputs); %d input points, nearest diode at most %.1f um away, %d without one" \
  $added $pins $sinks $macros $points $farthest $missing]
if {$missing > 0} {
  utl::error FLW 975 "eco_ties: $missing input points without a diode"
}

# ------------------------------------------------------------------
# Route the tie nets again
# ------------------------------------------------------------------
source [file join [file dirname [info script]] unrouted_nets.tcl]
puts "eco_ties: [touch_unrouted_nets $block] nets without wires marked for routing"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_ties_route_drc.rpt -verbose 1

for {set round 1} {$round <= 4} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_ties_route_drc.rpt -verbose 1
}
if {[check_antennas] > 0} {
  utl::error FLW 974 "eco_ties: antenna faults remain after $round rounds"
}
check_unrouted_nets $block

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
