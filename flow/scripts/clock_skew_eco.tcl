# ------------------------------------------------------------------
# clock_skew_eco.tcl   Shift-group skew trimmed on sign-off's parasitics
# ------------------------------------------------------------------
# Sourced by eco_edit.tcl inside its incremental global route, with
# sign-off's SPEF read. The tree balance after CTS (clock_balance.tcl)
# judges arrivals on placement estimates. On run core-n the spread
# inside the shift groups grew from 0.28 to 0.34 ns at CTS to 0.34 to
# 0.57 ns on sign-off's parasitics, group 1's bank SRAM branch last.
#
# Inside each group the target is the median arrival of every sink that
# shifts with it. Tree buffers whose sinks come late and whose output
# slew shows a long wire go one size up first. On run core-v the tree
# builder left two sg13g2_buf_8 of group 1's register tree on the row
# beside the bank SRAMs (clkbuf_4_14_0 and clkbuf_5_28__f), each driving
# about 0.26 pF to registers of the bank port 230 um away. Their sinks
# came 0.38 ns after the median and set the group's skew at 0.626 ns,
# where the placement estimates at CTS had read 0.26 ns.
#
# Delay buffers whose sinks come late by more than half a stage are
# then taken out, nearest the gate first, counting what is already
# taken out above them. Leaf clock gates whose sinks come early by more
# than three quarters of a stage get one to three buffers in front of
# their clock pin. ECO_CLOCK_SKEW_DRY = 1 reports the edits and the
# predicted spread without making them.

set ::clock_balance_procs_only 1
source [file join [file dirname [info script]] clock_balance.tcl]

# A buffer is late where its sinks come on average ECO_CLOCK_LATE after
# the group's median, and heavily loaded where its output slew at the
# slow corner exceeds ECO_CLOCK_DRIVE_SLEW. A tree buffer with its usual
# load shows 0.03 to 0.09 ns there; the two on run core-v showed 0.21.
namespace eval clock_skew_eco {
  variable edited_nets {}
  variable resized {}
  variable late       [expr {[info exists ::env(ECO_CLOCK_LATE)] ? $::env(ECO_CLOCK_LATE) : 0.15}]
  variable drive_slew [expr {[info exists ::env(ECO_CLOCK_DRIVE_SLEW)] ? $::env(ECO_CLOCK_DRIVE_SLEW) : 0.12}]
}

# Clock gate that drives a sink's branch: up through buffers and
# inverters to the nearest gate
proc clock_skew_eco::gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      return $inst
    }
    if {![string match *_buf_* $master] && ![string match *_inv_* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_skew_eco::stage {inst} {
  return [expr {[clock_balance::arrival $inst X] - [clock_balance::arrival $inst A]}]
}

# Delay in front of a clock gate's clock pin, placed at the gate
proc clock_skew_eco::delay_gate {block gate master name} {
  variable edited_nets
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  if {$buffer eq "NULL" || $branch eq "NULL"} {
    utl::error FLW 970 "clock_skew_eco: $name exists already"
  }
  $branch setSigType CLOCK
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend edited_nets $net
}

# Delay buffer out: its loads move to its input net, whose wires go
proc clock_skew_eco::remove {inst} {
  variable edited_nets
  set in_net [[$inst findITerm A] getNet]
  lappend edited_nets $in_net
  clock_balance::remove $inst
}

# Tree buffers between a sink and its group gate, through leaf gates and
# the sample and SPI multiplexers (input A1 carries the group)
proc clock_skew_eco::buffers_above {iterm group_gate} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$inst eq $group_gate} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match *_buf_* $master]} {
      lappend found $inst
      set input A
    } elseif {[string match *_inv_* $master]} {
      set input A
    } elseif {[string match *lgcp* $master]} {
      set input CLK
    } elseif {[string match *_mux2_* $master]} {
      set input A1
    } else {
      break
    }
    set net [[$inst findITerm $input] getNet]
  }
  return $found
}

proc clock_skew_eco::spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Late, heavily loaded tree buffers one size up, in rounds until none
# is left, so that a buffer below one resized is judged on its new
# arrivals
proc clock_skew_eco::size_up {} {
  variable edited_nets
  variable resized
  variable late
  variable drive_slew
  set spreads {}
  for {set round 1} {$round <= 5} {incr round} {
    set chosen {}
    dict for {group group_gate} [clock_balance::group_gates] {
      set arrivals {}
      set below {}
      set buffers {}
      foreach sink [clock_balance::walk [[clock_balance::output_of $group_gate] getNet] {} 1] {
        set iterm [lindex $sink 0]
        set arrival [clock_balance::arrival [$iterm getInst] [[$iterm getMTerm] getName]]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          continue
        }
        lappend arrivals $arrival
        foreach inst [clock_skew_eco::buffers_above $iterm $group_gate] {
          dict lappend below [$inst getName] $arrival
          dict set buffers [$inst getName] $inst
        }
      }
      if {$arrivals eq {}} {
        continue
      }
      if {$round == 1} {
        dict set spreads $group [list [clock_skew_eco::spread $arrivals]]
      } else {
        dict set spreads $group [list [lindex [dict get $spreads $group] 0] [clock_skew_eco::spread $arrivals]]
      }
      set target [clock_balance::median $arrivals]
      dict for {name values} $below {
        set inst [dict get $buffers $name]
        # Delay buffers are left to the removal below
        if {[clock_balance::is_delay $inst] || [$inst isDoNotTouch]} {
          continue
        }
        if {![regexp {^(sg13g2_buf)_([0-9]+)$} [[$inst getMaster] getName] -> base size] || $size >= 16} {
          continue
        }
        set mean [expr {[clock_balance::sum $values] / [llength $values]}]
        set drive [get_property [sta::find_pin "$name/X"] slew_max]
        if {$mean - $target > $late && $drive > $drive_slew} {
          lappend chosen [list $inst ${base}_[expr {$size * 2}] $group $mean $target $drive]
        }
      }
    }
    if {$chosen eq {} || $round == 5} {
      break
    }
    foreach entry $chosen {
      lassign $entry inst bigger group mean target drive
      utl::info FLW 983 [format "clock_skew_eco: group %s, %s from %s to %s (sinks %.3f ns after the median, slew %.3f ns)" \
        $group [$inst getName] [[$inst getMaster] getName] $bigger [expr {$mean - $target}] $drive]
      if {![dict exists $resized [$inst getName]]} {
        dict set resized [$inst getName] [[$inst getMaster] getName]
      }
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      lappend edited_nets [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
    }
  }
  dict for {group values} $spreads {
    if {[llength $values] == 2} {
      utl::info FLW 984 [format "clock_skew_eco: group %s spread %.3f ns, %.3f ns after sizing" $group {*}$values]
    }
  }
}

proc clock_skew_eco::run {block tag dry} {
  variable edited_nets
  variable resized
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]

  # Shift-mode branches on core_clk's arrivals (see clock_balance.tcl)
  lassign [clock_balance::mux_selects] root_select samp_select spi_select
  set_case_analysis 0 $root_select
  set_case_analysis 1 $samp_select
  set_case_analysis 1 $spi_select

  clock_skew_eco::size_up

  set removals {}
  set delays {}
  set index 0
  dict for {group group_gate} [clock_balance::group_gates] {
    set sinks [clock_balance::walk [[clock_balance::output_of $group_gate] getNet] {} 1]

    # Arrivals, and the sinks below each delay buffer
    set arrivals {}
    set named {}
    set below {}
    set above {}
    set stages {}
    foreach sink $sinks {
      lassign $sink iterm chain
      set arrival [clock_balance::arrival [$iterm getInst] [[$iterm getMTerm] getName]]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        utl::error FLW 971 "clock_skew_eco: no arrival at [[$iterm getInst] getName]"
      }
      lappend arrivals $arrival
      lappend named [list $arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set parents {}
      foreach delay $chain {
        set name [$delay getName]
        dict lappend below $name $arrival
        if {![dict exists $above $name]} {
          dict set above $name $parents
          dict set stages $name [clock_skew_eco::stage $delay]
        }
        lappend parents $name
      }
    }
    set target [clock_balance::median $arrivals]
    set step [expr {[dict size $stages] > 0 ? [clock_balance::median [dict values $stages]] : 0.12}]

    # Late delay buffers, nearest the gate first
    set taken {}
    set order {}
    dict for {name parents} $above {
      lappend order [list [llength $parents] $name]
    }
    foreach entry [lsort -integer -index 0 $order] {
      set name [lindex $entry 1]
      set values [dict get $below $name]
      set mean [expr {[clock_balance::sum $values] / [llength $values]}]
      set shift 0.0
      foreach parent [dict get $above $name] {
        if {[dict exists $taken $parent]} {
          set shift [expr {$shift + [dict get $taken $parent]}]
        }
      }
      set stage [dict get $stages $name]
      if {$mean - $shift - $target > 0.5 * $stage} {
        dict set taken $name $stage
      }
    }

    # Early leaf gates, on the arrivals after the removals
    set predicted {}
    set gate_sinks {}
    foreach sink $sinks {
      lassign $sink iterm chain
      set arrival [clock_balance::arrival [$iterm getInst] [[$iterm getMTerm] getName]]
      foreach delay $chain {
        if {[dict exists $taken [$delay getName]]} {
          set arrival [expr {$arrival - [dict get $taken [$delay getName]]}]
        }
      }
      set gate [clock_skew_eco::gate_above $iterm]
      if {$gate ne "" && $gate ne $group_gate} {
        dict lappend gate_sinks [$gate getName] $arrival
      } else {
        lappend predicted $arrival
      }
    }
    set added 0
    dict for {name values} $gate_sinks {
      set mean [expr {[clock_balance::sum $values] / [llength $values]}]
      set count [expr {min(3, int(($target - $mean) / $step + 0.25))}]
      if {$target - $mean <= 0.75 * $step} {
        set count 0
      }
      foreach value $values {
        lappend predicted [expr {$value + $count * $step}]
      }
      if {$count > 0} {
        dict set delays $name $count
        incr added $count
      }
    }
    set lo [tcl::mathfunc::min {*}$arrivals]
    set hi [tcl::mathfunc::max {*}$arrivals]
    set new_lo [tcl::mathfunc::min {*}$predicted]
    set new_hi [tcl::mathfunc::max {*}$predicted]
    utl::info FLW 972 [format "clock_skew_eco: group %s, %d sinks, %.3f to %.3f ns (spread %.3f), target %.3f, stage %.3f; %d delay buffers out, %d buffers at early gates; predicted spread %.3f" \
      $group [llength $arrivals] $lo $hi [expr {$hi - $lo}] $target $step [dict size $taken] $added [expr {$new_hi - $new_lo}]]
    set named [lsort -real -index 0 $named]
    utl::info FLW 974 "clock_skew_eco: group $group earliest [lindex $named 0 1], latest [lindex $named end 1]"
    lappend removals {*}[dict keys $taken]
  }

  unset_case_analysis $root_select
  unset_case_analysis $samp_select
  unset_case_analysis $spi_select
  if {$dry} {
    dict for {name was} $resized {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $was]
    }
    return
  }

  # eco_edit.tcl legalises and routes again every cell that is missing
  # from its list of masters
  if {[info exists ::masters]} {
    dict for {name was} $resized {
      dict unset ::masters $name
    }
  }

  # Edits
  foreach name $removals {
    clock_skew_eco::remove [$block findInst $name]
  }
  dict for {name count} $delays {
    set gate [$block findInst $name]
    for {set i 0} {$i < $count} {incr i} {
      clock_skew_eco::delay_gate $block $gate $master "clock_skew_${tag}_$index"
      incr index
    }
  }
  set wired 0
  foreach net [lsort -unique $edited_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wired
    }
  }
  utl::info FLW 973 "clock_skew_eco: [dict size $resized] buffers sized up, [llength $removals] delay buffers out, $index buffers in, $wired clock nets to route again"
}

set clock_skew_dry [expr {[info exists ::env(ECO_CLOCK_SKEW_DRY)] && $::env(ECO_CLOCK_SKEW_DRY)}]
clock_skew_eco::run [ord::get_db_block] $::env(FLOW_VARIANT) $clock_skew_dry
