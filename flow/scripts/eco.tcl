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
  # repair_antennas returns no count: the detailed router's own check
  # ends the loop (run core-m ECO ran all four rounds with none found)
  for {set round 1} {$round <= 4} {incr round} {
    if {[check_antennas] == 0} {
      break
    }
    repair_antennas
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
# Hold: 0.03 ns on sign-off's own parasitics left nothing at sign-off
# (run core-l ECO); on the global route's estimate (with buffering) the
# margin is 0.06 ns
set eco_buffering_on [expr {[info exists ::env(ECO_BUFFERING)] && $::env(ECO_BUFFERING)}]
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : ($eco_buffering_on ? 0.06 : 0.03)}]
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
remove_fillers

# Each cell's master and pin connections before repair. A pin swap
# keeps the master but moves two nets, whose old wires then end on each
# other's pins. Round two of run core-o, with ten pin swaps, stopped in
# detailed routing with DRT-0206 (two nets left broken).
proc eco_connections {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set masters [dict create]
set connections [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set connections [$inst getName] [eco_connections $inst]
  dict set locations [$inst getName] [$inst getLocation]
}

set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.1}]

# A global route of every net first: repair's buffer trees are built
# from it (RSZ-0074 on run core-k without one), and the incremental
# route of the touched nets at the end starts from it. With
# ECO_BUFFERING = 1 the repair works on the global route's own
# estimates: with sign-off's parasitics loaded, every new buffer tree
# failed (RSZ-0075, first ECO of run core-m), and an edited net's
# parasitics stay with its old driver pin. The estimate read -1.13 ns
# where sign-off read -1.02 ns (run core-m base). Without buffering the
# repair keeps sign-off's parasitics. As in the stock global route
# stage, the resizer's repairs run outside the incremental global route,
# which wraps only the legalisation.
# The buffers after weak drivers of long nets and on the scan outputs
# come from flow/scripts/eco_edit.tcl, in a session of its own.
set eco_buffering [expr {[info exists ::env(ECO_BUFFERING)] && $::env(ECO_BUFFERING)}]
global_route -allow_congestion
if {$eco_buffering} {
  estimate_parasitics -global_routing
  puts "eco: on the global route's estimate"
  report_worst_slack -max
  report_tns
}

# With ECO_REPAIR_DESIGN = 1, slew and load limits are repaired first
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  # The scan-out buffers are held for the timing repair, but a held load
  # stops repair_design outright (RSZ-3006) when it buffers the net of a
  # chain's last flop, as on run core-s, so they are free while it runs
  set held_ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_out_buffer_* [$inst getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held_ports $inst
    }
  }
  repair_design -verbose
  foreach inst $held_ports {
    $inst setDoNotTouch 1
  }
  if {!$eco_buffering} {
    eco_parasitics
  }
}

source [file join [file dirname [info script]] scan_input_hold.tcl]
report_worst_slack -min

# Sizing and pin swaps: buffer removal crashed in stitchTrees, and
# buffering stopped with RSZ-0074 (no global route to build its tree
# from), both on run core-k
# The margin (ECO_SETUP_MARGIN, above) covers what the rerouted nets
# lose against the timer's estimate (run core-l ECO: +0.006 ns in the
# timer, -0.051 ns at sign-off after routing)
# With ECO_RECOVER_POWER, cells with slack to spare are sized down
# first, and the setup repair below restores the margin. On run
# core-n's round-two core with sign-off's parasitics, a trial sized
# 1,015 cells down for 5,151 um2 (0.4% of the cells) and left 0.06 ns
# of setup slack in the timer; that core missed the utilisation target
# by 0.05 points.
source [file join [file dirname [info script]] limit_drivers.tcl]
if {[info exists ::env(ECO_RECOVER_POWER)] && $::env(ECO_RECOVER_POWER) > 0} {
  set over_before [eco_limit_violators]
  set recovery_masters [dict create]
  foreach inst [$block getInsts] {
    dict set recovery_masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -recover_power $::env(ECO_RECOVER_POWER) -setup_margin $eco_setup_margin -verbose
  report_worst_slack -max

  # Recovery does not keep to load and slew limits: on run core-q it
  # left 19 drivers over their load limit, up to 480 fF. A driver that
  # it resized and that now drives a pin over a limit gets its earlier
  # cell back; so does a resized driver of that cell's inputs, whose
  # slew it passes on, where the pin was within its limit before.
  set restored 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set drivers {}
    foreach name [eco_limit_violators] {
      set pin [eco_limit_driver_of $name]
      if {$pin eq ""} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set insts [list [sta::sta_to_db_inst $cell]]
      if {$name ni $over_before} {
        foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
          set source [eco_limit_driver_of [get_full_name $input]]
          if {$source ne ""} {
            lappend insts [sta::sta_to_db_inst [get_cells -of_objects $source]]
          }
        }
      }
      foreach inst $insts {
        set inst_name [$inst getName]
        if {[dict exists $recovery_masters $inst_name] && $inst ni $drivers
            && [dict get $recovery_masters $inst_name] ne [[$inst getMaster] getName]} {
          lappend drivers $inst
        }
      }
    }
    if {$drivers eq {}} {
      break
    }
    foreach inst $drivers {
      set master [dict get $recovery_masters [$inst getName]]
      puts "eco: [$inst getName] back from [[$inst getMaster] getName] to $master after power recovery"
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  set over_after [eco_limit_violators]
  set over_new [lmap name $over_after {expr {$name in $over_before ? [continue] : $name}}]
  puts "eco: $restored drivers sized back after power recovery;\
    [llength $over_after] pins over a limit, [llength $over_before] before recovery,\
    [llength $over_new] new: $over_new"
  report_worst_slack -max
}
# Pin swaps only on the global route's estimate. On sign-off's SPEF a
# swapped pin is no longer the load that the net's parasitic network
# names, so the timer judges the swap without the wire to that pin:
# rounds two to four of run core-o swapped 10, 7 and 9 cells, and each
# read 0.1 to 0.15 ns better in the timer than at sign-off after the
# reroute. ECO_PIN_SWAP = 1 allows them there too.
set eco_pin_swap [expr {[info exists ::env(ECO_PIN_SWAP)] ? $::env(ECO_PIN_SWAP) : $eco_buffering}]
set eco_swap_flag [expr {$eco_pin_swap ? {} : {-skip_pin_swap}}]
if {$eco_buffering} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_gate_cloning \
    {*}$eco_swap_flag -repair_tns 100 -verbose
} else {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning {*}$eco_swap_flag -repair_tns 100 -verbose
}
# Power recovery and sizing can leave a driver at or over its load or
# slew limit: run core-p's final core had wire7754, a buffer that power
# recovery in round two had made a delay cell, at 300.3 fF against
# 300 fF at sign-off, which no later round saw ('report_check_types
# -violators' leaves out what rounds to zero). Drivers within 2% of a
# limit go one size up, ahead of the hold repair.
puts "eco: [eco_limit_drivers] drivers near a limit sized up"

# A hold repair that stops part way leaves its buffers in and the rest
# of the endpoints open, so it stops the stage. Endpoints that the
# repair leaves without an error are counted: under 0 ns the stage
# stops, under the margin alone (RSZ-0064) it goes on.
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -verbose} message]} {
  utl::error FLW 975 "eco: hold repair failed: $message"
}
set hold_slack [sta::worst_slack -min]
set hold_failing [sta::endpoint_violation_count min]
if {$hold_failing > 0} {
  utl::error FLW 976 "eco: $hold_failing hold endpoints under 0 ns after repair, worst [format %.4f $hold_slack] ns"
}
if {$hold_slack < $eco_hold_margin} {
  puts "eco: hold repair left [format %.4f $hold_slack] ns, under the margin of $eco_hold_margin ns"
}

# Unchanged cells held in place while the new ones are legalised
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [dict get $connections $name] eq [eco_connections $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco: [llength $held] cells held, [expr {[llength [$block getInsts]] - [llength $held]}] free"
global_route -start_incremental
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets on new, resized, rewired or moved cells lose their old wires.
# The SRAMs are LOCKED, so never held above: counted as edited, their
# 1,648 signal pins sent about 1,360 unchanged nets to the router in every
# round of run core-o (1,378 nets against 19 edited cells in round four).
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [dict get $connections $name] eq [eco_connections $inst]
      && [dict get $locations $name] eq [$inst getLocation]} {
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
source [file join [file dirname [info script]] unrouted_nets.tcl]
puts "eco: [touch_unrouted_nets $block] nets without wires marked for routing"
global_route -end_incremental -allow_congestion


# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
# Antenna repair and routing again until no net breaks a rule (one net
# was left after a single round, run core-l)
eco_antennas
check_unrouted_nets $block

filler_placement $::env(FILL_CELLS)
global_connect

# Supply pins on no net are tied by name: the grid's connection rules
# are not in this session (run core-l ECO: 16 supply pins of new cells
# were left open), and a dont_touch cell refuses the connection
set tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [$block findNet [expr {$kind eq "POWER" ? "VDD" : "VSS"}]]
    $inst setDoNotTouch $held
    incr tied
  }
}
puts "eco: $tied supply pins tied to VDD and VSS"

# A net that bears a port's name must carry that port: the written
# netlist would join the two (run core-l's first ECO, SCAN_OUT[8])
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    utl::error FLW 963 "eco: net [$net getName] bears the name of a port that it does not carry"
  }
}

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
