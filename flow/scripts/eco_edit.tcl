# ------------------------------------------------------------------
# eco_edit.tcl   Database edits ahead of the timing ECO
# ------------------------------------------------------------------
# Run through ORFS 'run' with FLOW_VARIANT=eco_edit and ECO_BASE naming
# the routed variant; eco.tcl then starts from this variant's
# 5_route.odb. Buffers after weak drivers of long nets and on the scan
# outputs are built in the database here, in a session of their own:
# made in the repair session, they left the resizer's estimates near
# zero wire load (ahead of the global route) or stopped it with EST-0104,
# inconsistent parasitics (after it), in trials on run core-m base. The
# new cells are legalised with every other cell held, and the nets they
# touch are routed again here.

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

puts "eco_edit: before"
report_worst_slack -max
report_worst_slack -min
report_tns

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
remove_fillers
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Weak drivers on long nets, picked on sign-off's parasitics: output
# pins on paths within the setup margin whose slew exceeds
# ECO_LONG_NET_SLEW (0.8 ns). On run core-m base, single-size cells
# (o21ai_1, nand3_1) drove 0.1 to 0.2 pF at up to 3.2 ns of slew, and
# sizing alone left -0.149 ns in the timer (first ECO of run core-m).
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.1}]
set eco_long_slew [expr {[info exists ::env(ECO_LONG_NET_SLEW)] ? $::env(ECO_LONG_NET_SLEW) : 0.8}]
set long_drivers [dict create]
if {$eco_long_slew > 0} {
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 3 \
              -slack_max $eco_setup_margin]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin slew_max] <= $eco_long_slew} {
        continue
      }
      set name [get_full_name $pin]
      if {![dict exists $long_drivers $name]} {
        dict set long_drivers $name [list $pin [get_property $pin slew_max]]
      }
    }
  }
}
puts "eco: [dict size $long_drivers] driver pins over $eco_long_slew ns of slew on paths within $eco_setup_margin ns"

# Pins over the slow corner's slew or load limit anywhere (sign-off's
# electrical check: run core-m ECO left 6 slew pins on one symbol
# decision net and one buffer at 329 fF against 300): their drivers
# join the list
set eco_limit_fix [expr {[info exists ::env(ECO_LIMIT_FIX)] ? $::env(ECO_LIMIT_FIX) : 1}]
if {$eco_limit_fix} {
  set text [sta::with_output_to_variable out {
    report_check_types -max_slew -max_capacitance -violators -digits 3
  }]
  set n_limit 0
  foreach line [split $out "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $pin] != 1} {
        continue
      }
    }
    set name [get_full_name $pin]
    if {![dict exists $long_drivers $name]} {
      dict set long_drivers $name [list $pin [get_property $pin slew_max]]
      incr n_limit
    }
  }
  puts "eco: $n_limit more drivers from the slew and load limits"
}

# Clock nets whose sinks see more slew than ECO_CLOCK_SLEW at the slow
# corner (0.18 ns; sign-off allows 150 ps at the typical corner): the
# tree builder hung a flop on a branch net of 1,076 um (run core-m:
# u_bank_port/u_bank1/men_s1 at 179 ps, typical corner). Their clock
# buffer goes one size up. On run core-t's final core, with sign-off's
# parasitics, u_product_unit/bank_active read 0.209 ns at the slow
# corner and 153 ps at the typical one (ratio 0.73), so the earlier
# bound of 0.21 ns let it through; 150 ps at the typical corner is
# about 0.204 ns at the slow one, and 0.18 ns leaves 12%. The next
# worst clock pin of that core read 0.140 ns at the slow corner.
set eco_clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.18}]
set clock_drivers [dict create]
if {$eco_clock_slew > 0} {
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $eco_clock_slew} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set clock_drivers [get_full_name $driver] [list $driver [get_property $pin slew_max]]
    }
  }
}
set n_clock 0
# Pins are kept as objects: a name with a bus index does not survive
# get_pins as a pattern (clkbuf_4_12_0_clk_group[1]_regs was not found)
dict for {name entry} $clock_drivers {
  lassign $entry pin slew
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || ![regexp {^(sg13g2_buf)_([0-9]+)$} [[$inst getMaster] getName] -> base size]
      || $size >= 16} {
    puts "eco: clock driver $name left as it is (slew [format %.3f $slew] ns at a sink)"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${base}_[expr {$size * 2}]]
  dict unset masters [$inst getName]
  puts "eco: clock driver $name resized to ${base}_[expr {$size * 2}] (slew [format %.3f $slew] ns at a sink)"
  incr n_clock
}
puts "eco: $n_clock clock buffers resized"

# A buffer beside each weak driver picked above takes the long net.
# Edits made ahead of the first global route left every estimate near
# zero wire load (trials on run core-m base); made after it, inside an
# incremental round and estimated again, they read right.
set n_long 0
if {$eco_long_slew > 0} {
  dict for {name entry} $long_drivers {
    lassign $entry pin slew
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    # Buffers and inverters come in larger sizes: one size up, and the
    # cell is legalised and its nets routed again like a new one
    if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [[$inst getMaster] getName] -> base size]} {
      set bigger [[ord::get_db] findMaster ${base}_[expr {$size * 2}]]
      if {$size < 16 && $bigger ne "NULL"} {
        $inst swapMaster $bigger
        dict unset masters [$inst getName]
        puts "eco: $name resized to [$bigger getName] (slew [format %.3f $slew] ns)"
      }
      continue
    }
    # Built in the database, like the port buffers below: the resizer's
    # insert_buffer stopped with a floating point exception in the
    # detailed placer's legalCellPos (first try of this ECO)
    set iterm [$inst findITerm [lindex [split $name /] end]]
    set old_net [$iterm getNet]
    # Names carry the variant: a second ECO round meets the first's
    set tag "$::env(FLOW_VARIANT)_$n_long"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_long_$tag]
    set drv_net [odb::dbNet_create $block eco_long_net_$tag]
    if {$buffer eq "NULL" || $drv_net eq "NULL"} {
      utl::error FLW 966 "eco_edit: eco_long_$tag exists already"
    }
    $iterm disconnect
    $iterm connect $drv_net
    [$buffer findITerm A] connect $drv_net
    [$buffer findITerm X] connect $old_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: long net buffer after $name (slew [format %.3f $slew] ns)"
    incr n_long
  }
}
puts "eco: $n_long long net buffers"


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


# Shift-group skew on sign-off's parasitics, with ECO_CLOCK_SKEW = 1:
# late delay buffers out, early leaf gates delayed
if {[info exists ::env(ECO_CLOCK_SKEW)] && $::env(ECO_CLOCK_SKEW)} {
  source [file join [file dirname [info script]] clock_skew_eco.tcl]
}

# New cells legalised, every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set rerouted 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} {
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
puts "eco_edit: [expr {[llength [$block getInsts]] - [llength $held]}] new cells, $rerouted nets lose their wires"

# Nets whose own Metal2 breaks the kit's M2.b rule lose their wires too:
# the router's check passes such a notch and sign-off's DRC does not
# (run core-o). ECO_METAL2_NOTCHES = 0 leaves the scan out.
set notch_nets {}
if {![info exists ::env(ECO_METAL2_NOTCHES)] || $::env(ECO_METAL2_NOTCHES)} {
  source [file join [file dirname [info script]] metal2_notches.tcl]
  set notch_nets [metal2_notch_nets $block $::env(OBJECTS_DIR)/eco_metal2_boxes.txt \
                    $::env(REPORTS_DIR)/eco_metal2_notches.txt]
  foreach name $notch_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_edit: [llength $notch_nets] nets with a Metal2 notch under M2.b routed again"
}
# The new nets are routed here: a global route of a database with
# unrouted nets gave the repair session broken estimates (every wire
# near zero load, RSZ-0074 on untouched nets; run core-m)
source [file join [file dirname [info script]] unrouted_nets.tcl]
puts "eco: [touch_unrouted_nets $block] nets without wires marked for routing"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_edit_route_drc.rpt -verbose 1
for {set round 1} {$round <= 4} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_edit_route_drc.rpt -verbose 1
}
if {[check_antennas] > 0} {
  utl::error FLW 965 "eco_edit: antenna faults remain after $round rounds"
}

if {$notch_nets ne {}} {
  set nets [lmap name $notch_nets {$block findNet $name}]
  set left [metal2_notch_nets $block $::env(OBJECTS_DIR)/eco_metal2_boxes_after.txt \
              $::env(REPORTS_DIR)/eco_metal2_notches_after.txt $nets]
  if {$left ne {}} {
    utl::warn FLW 982 "eco_edit: [llength $left] nets keep a Metal2 notch after routing: $left"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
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
puts "eco_edit: $tied supply pins tied to VDD and VSS"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
