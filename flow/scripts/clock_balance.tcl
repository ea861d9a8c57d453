# ------------------------------------------------------------------
# clock_balance.tcl   Group trees balanced by taking out late delay
# ------------------------------------------------------------------
# Sourced after the tree is built and the constraints read again
# (cts_post.tcl), on placement estimates with the slow corner's wire
# capacitance (layer_rc.tcl).
#
# The tree builder balances gated branches against free ones with
# chains of delay buffers (its delaybuf_* cells, about 0.1 ns each at
# the slow corner). It overshoots: on run core-m the small register
# branches behind leaf clock gates, with five delay buffers, came out
# up to 0.45 ns later than the large accumulator and dump branches
# without any, and that spread set the groups' skew (0.44 to 0.51 ns
# at the slow corner, extracted) and the worst setup path (a launch
# branch with six delay buffers against an early capture branch).
#
# Each round times the tree at the slow corner, takes as each group's
# target the median arrival of its sinks that no delay buffer feeds,
# and takes out every delay buffer whose sinks arrive on average more
# than half its own delay after the target, the highest first on each
# path. Late branches become earlier; insertion falls and none grows.
# Rounds repeat until no delay buffer qualifies.

namespace eval clock_balance {
  variable block [ord::get_db_block]
  variable rounds 12
}

proc clock_balance::output_of {inst} {
  if {[$inst isBlock]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  foreach {pattern pin} {*lgcp* GCLK *_inv_* Y *_buf_* X *_mux2_* X} {
    if {[string match $pattern $master]} {
      return [$inst findITerm $pin]
    }
  }
  return ""
}

# The tree builder names its delay buffers delaybuf_*, inside the
# module of the branch that it balances (u_bank_port/delaybuf_101_core_clk
# on the bank SRAMs' branch of run core-n): the last part of the name
# counts.
proc clock_balance::is_delay {inst} {
  return [string match delaybuf_* [lindex [split [$inst getName] /] end]]
}

# Sinks below a net, each with the list of delay buffers above it
# (nearest the gate first): {pin {delaybuf ...}} ...
# With muxes 1 the walk goes on through the sample and SPI clock
# multiplexers, whose sinks shift with the group that feeds them.
proc clock_balance::walk {net above {muxes 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    set output [clock_balance::output_of $inst]
    if {$output ne ""} {
      # The sample and SPI multiplexers lead to their own clocks in
      # functional mode: their sinks are left out of the groups'
      # functional alignment, and counted for the balance inside a
      # group, which the shift mode sees
      if {$mterm ni {A CLK} && !($muxes && $mterm in {A0 A1})} {
        continue
      }
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      set chain $above
      if {[clock_balance::is_delay $inst]} {
        lappend chain $inst
      }
      lappend found {*}[clock_balance::walk $next $chain $muxes]
    } elseif {$mterm in {CLK A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} {
      lappend found [list $iterm $above]
    }
  }
  return $found
}

proc clock_balance::group_gates {} {
  variable block
  # The root multiplexer, behind the clock entry buffer
  set todo [list [[$block findBTerm CLK] getNet]]
  while {![info exists root] && [llength $todo] > 0} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match *_mux2_* [[$inst getMaster] getName]]} {
        set root $inst
      } elseif {[string match *_buf_* [[$inst getMaster] getName]]} {
        lappend todo [[clock_balance::output_of $inst] getNet]
      }
    }
  }
  # The tree builder may have buffered the root net: walk down buffers
  set gates {}
  set todo [list [[clock_balance::output_of $root] getNet]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match *lgcp* $master]} {
        regexp {(\d+)/[^/]+$} [$inst getName] -> group
        dict set gates $group $inst
      } elseif {[string match *_buf_* $master] || [string match *_inv_* $master]} {
        lappend todo [[clock_balance::output_of $inst] getNet]
      }
    }
  }
  return $gates
}

# Latest rising arrival over the session's corners, by exact name (a
# pattern would read the brackets in the names)
proc clock_balance::arrival {inst pin} {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

proc clock_balance::sum {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return $total
}

proc clock_balance::median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Take out one delay buffer: its loads move to its input net
proc clock_balance::remove {inst} {
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Delay in front of a group gate: one buffer of the tree's own kind in
# series with its clock input, at the gate
proc clock_balance::delay_gate {gate master index} {
  variable block
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  set name "clock_align_${index}"
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  $branch setSigType CLOCK
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  set box [$gate getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# The medians of the groups' arrivals (sinks that no delay buffer feeds
# and those below it alike)
proc clock_balance::group_medians {} {
  set medians {}
  dict for {group gate} [clock_balance::group_gates] {
    set values {}
    foreach sink [clock_balance::walk [[clock_balance::output_of $gate] getNet] {}] {
      lassign $sink iterm chain
      set arrival [clock_balance::arrival [$iterm getInst] [[$iterm getMTerm] getName]]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend values $arrival
      }
    }
    dict set medians $group [clock_balance::median $values]
  }
  return $medians
}

# Groups aligned: a group whose median arrival lies more than half a
# buffer's delay before the latest group's gets buffers in front of its
# gate. The latest group sets the insertion, so none grows beyond it.
proc clock_balance::align {} {
  variable block
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set gates [clock_balance::group_gates]
  set index 0
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set medians [clock_balance::group_medians]
    # The first round's latest group stays the target, so that a group
    # moved past it does not pull the others after it
    if {$round == 1} {
      set latest [tcl::mathfunc::max {*}[dict values $medians]]
    }
    set added 0
    dict for {group median} $medians {
      set gate [dict get $gates $group]
      # One buffer's delay, measured on the first one placed; 0.157 ns
      # on the core-n trial at the slow corner
      set step [expr {[info exists ::clock_balance::step] ? $::clock_balance::step : 0.15}]
      utl::info FLW 962 [format "clock_balance: align round %d group %s median %.3f ns, latest %.3f ns" \
        $round $group $median $latest]
      if {$latest - $median > 0.5 * $step} {
        clock_balance::delay_gate $gate $master $index
        incr index
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    if {![info exists ::clock_balance::step]} {
      estimate_parasitics -placement
      set buffer [$block findInst clock_align_0]
      set ::clock_balance::step [expr {[clock_balance::arrival $buffer X] - [clock_balance::arrival $buffer A]}]
      utl::info FLW 963 [format "clock_balance: one aligning buffer adds %.3f ns" $::clock_balance::step]
    }
  }
  utl::info FLW 964 "clock_balance: $index buffers in front of group gates"
}

# Select pins of the clock multiplexers: the root's, and the sample
# and SPI domains' (inputs A0, the domain's own clock, and A1, the
# group's)
proc clock_balance::mux_selects {} {
  set pins {}
  foreach mux {u_root_mux u_samp_mux u_spi_mux} {
    lappend pins [sta::find_pin "u_clock_root/$mux/u_cell/S"]
  }
  return $pins
}

# Each group gate drives one strong buffer beside it. The
# sg13g2_slgcp_1 gate drove its branch's wire directly, with 0.45 ns
# and a 0.44 ns slew into the next buffer at the slow corner (run
# core-r, group 3).
proc clock_balance::drive_gates {} {
  variable block
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  dict for {group gate} [clock_balance::group_gates] {
    set output [clock_balance::output_of $gate]
    set net [$output getNet]
    set name "clock_gate_drive_$group"
    set buffer [odb::dbInst_create $block $master $name]
    set stub [odb::dbNet_create $block "${name}_net"]
    $stub setSigType CLOCK
    $output disconnect
    $output connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    set box [$gate getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 965 "clock_balance: [dict size [clock_balance::group_gates]] group gates drive a buffer beside them"
}

proc clock_balance::run {} {
  variable rounds
  clock_balance::drive_gates
  # Inside a group the balance counts every sink that shifts with it:
  # the root multiplexer passes core_clk from CLK, and the sample and
  # SPI multiplexers pass the group's clock to their sinks, as in
  # shift, on core_clk's arrivals (the flow's constraints have no
  # clock on TEST_CLK)
  lassign [clock_balance::mux_selects] root_select samp_select spi_select
  set_case_analysis 0 $root_select
  set_case_analysis 1 $samp_select
  set_case_analysis 1 $spi_select
  set removed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set taken {}
    dict for {group gate} [clock_balance::group_gates] {
      set sinks [clock_balance::walk [[clock_balance::output_of $gate] getNet] {} 1]
      # Arrivals at the slow corner; sinks below each delay buffer
      set free {}
      set below {}
      set all {}
      foreach sink $sinks {
        lassign $sink iterm chain
        set arrival [clock_balance::arrival [$iterm getInst] [[$iterm getMTerm] getName]]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          continue
        }
        lappend all $arrival
        if {[llength $chain] == 0} {
          lappend free $arrival
        }
        foreach delay $chain {
          dict lappend below [$delay getName] $arrival
        }
      }
      if {[llength $free] == 0} {
        continue
      }
      set target [clock_balance::median $free]
      set late {}
      set lo [tcl::mathfunc::min {*}$all]
      set hi [tcl::mathfunc::max {*}$all]
      # Delay buffers that qualify, then the highest on each path
      foreach sink $sinks {
        lassign $sink iterm chain
        foreach delay $chain {
          set name [$delay getName]
          if {[dict exists $late $name]} {
            break
          }
          set values [dict get $below $name]
          set mean [expr {[clock_balance::sum $values] / [llength $values]}]
          set stage [expr {[clock_balance::arrival $delay X] - [clock_balance::arrival $delay A]}]
          if {$mean - $target > 0.5 * $stage} {
            dict set late $name $delay
            break
          }
        }
      }
      utl::info FLW 960 [format "clock_balance: round %d group %s, arrivals %.3f to %.3f ns, target %.3f ns, %d delay buffers out" \
        $round $group $lo $hi $target [dict size $late]]
      dict for {name delay} $late {
        lappend taken $delay
      }
    }
    if {[llength $taken] == 0} {
      break
    }
    foreach delay $taken {
      clock_balance::remove $delay
    }
    incr removed [llength $taken]
  }
  utl::info FLW 961 "clock_balance: $removed delay buffers taken out in [expr {min($round, $rounds)}] rounds"
  unset_case_analysis $root_select
  unset_case_analysis $samp_select
  unset_case_analysis $spi_select
  # Functional mode while aligning the groups: the sample and SPI sinks
  # take their own clocks
  set_case_analysis 0 [get_ports TEST_MODE]
  set_case_analysis 0 [get_ports SCAN_EN]
  clock_balance::align
  unset_case_analysis [get_ports TEST_MODE]
  unset_case_analysis [get_ports SCAN_EN]
  estimate_parasitics -placement
}

# The procedures alone serve the ECO (clock_skew_eco.tcl)
if {![info exists ::clock_balance_procs_only]} {
  clock_balance::run
}
