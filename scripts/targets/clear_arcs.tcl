# ------------------------------------------------------------------
# clear_arcs.tcl   Soft-reset assertion through clear arcs, core
# ------------------------------------------------------------------
# openroad -exit scripts/targets/clear_arcs.tcl with CLEAR_ODB,
# CLEAR_SDC, CLEAR_CORNER (slow or fast) and CLEAR_OUT set; CLEAR_SPEF,
# CLEAR_LIMIT and CLEAR_ARCS (1, or 0 to leave the arcs off) are
# optional. Without CLEAR_SPEF the wires are estimated from placement,
# or left ideal with CLEAR_WIRES=ideal (a synthesized database). One
# corner per session.
#
# The datapath and sample-path soft resets are asserted asynchronously
# through their synchronizers. The assertion reaches other registers
# through the clear arcs of the synchronizer and of the cleared flops,
# at no fixed time in the cycle, and sign-off times no path through a
# clear or preset arc. Here they are timed as single-cycle paths of the
# core clock, from the request flops through each synchronizer's output,
# with sta_preset_clear_arcs_enabled set.
#
# The quiet flag of each soft reset is set from one edge before the
# assertion to four edges after it (a property proved by
# scripts/soft_reset_proof.sh), and closes the gates through which the
# kept registers read the reset domain. Each path is therefore timed
# with the flag held at 1 by case analysis, and once with it free to
# show that the clear reaches kept registers at all.
#
# Left out, with a count each:
#   registers that the same reset clears
#   registers without a reset, which are read only behind a valid bit
#     or after they have been written (specification section 7.1)
#   clock gates whose registers are all of those two kinds
#   SRAM data and mask pins, where no enable pin of the same SRAM is
#     reached, since the SRAM ignores them without a write
#   scan data and enable pins of scan flops, and SCAN_OUT ports, which
#     the func mode's SCAN_EN at 0 leaves unused

set sdc    $::env(CLEAR_SDC)
set corner $::env(CLEAR_CORNER)
set out    $::env(CLEAR_OUT)
set arcs   [expr {[info exists ::env(CLEAR_ARCS)] ? $::env(CLEAR_ARCS) : 1}]
set limit  [expr {[info exists ::env(CLEAR_LIMIT)] ? $::env(CLEAR_LIMIT) : 0.0}]
set resets {u_dp_sync u_dp_soft u_samp_path_rd_sync u_samp_soft}
file mkdir [file dirname $out]

source [file join [file dirname [info script]] corners.tcl]

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
define_corners $corner
foreach lib $corner_views($corner) {
  read_liberty -corner $corner $lib
}

set design $::env(CLEAR_ODB)
read_db $design
if {[info exists ::env(CLEAR_SPEF)] && $::env(CLEAR_SPEF) ne ""} {
  read_parasitics $corner $::env(CLEAR_SPEF)
  set parasitics "spef [file tail $::env(CLEAR_SPEF)]"
} elseif {[info exists ::env(CLEAR_WIRES)] && $::env(CLEAR_WIRES) eq "ideal"} {
  set parasitics "none, ideal wires"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc $sdc
if {$parasitics eq "estimated from placement"} {
  estimate_parasitics -placement
} elseif {[string match "spef *" $parasitics] && [check_annotation $out.annotation 0.1]} {
  exit 2
}

# ------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------
proc lib_name {cell} {
  return [get_name [get_lib_cells -of_objects $cell]]
}

proc is_clock_gate {cell} {
  return [string match "*lgcp*" [lib_name $cell]]
}

proc is_sram {cell} {
  return [string match "RM_IHPSG13*" [lib_name $cell]]
}

# A register whose reset and set pins are all held by tie cells
proc is_resetless {cell} {
  set async [get_pins -quiet -of_objects $cell -filter "direction == input && (name == RESET_B || name == SET_B)"]
  foreach pin $async {
    set tied 0
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match "*tie*" [lib_name [get_cells -of_objects $driver]]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

# Registers clocked through a gate, behind buffers and further gates
proc gated_registers {gate} {
  set registers {}
  set frontier [get_pins -of_objects $gate -filter "direction == output"]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin $frontier {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          set name [get_full_name $cell]
          if {[dict exists $seen $name]} {
            continue
          }
          dict set seen $name 1
          set lib [get_lib_cells -of_objects $cell]
          if {[is_clock_gate $cell] || [get_property $lib is_buffer] || [get_property $lib is_inverter]} {
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
          } else {
            lappend registers $cell
          }
        }
      }
    }
    set frontier $next
  }
  return $registers
}

# ------------------------------------------------------------------
# Endpoints behind one synchronizer
# ------------------------------------------------------------------
# Returns {count worst worst_pin left_out_text} for one check. Every
# endpoint's slack is read from the report text, since properties of
# path ends crash this build of the timer.
proc kept_endpoints {kind requests q cleared} {
  sta::redirect_string_begin
  report_checks -path_delay $kind -from $requests -through $q -format end -group_path_count 100000 -endpoint_path_count 1
  set ends [sta::redirect_string_end]

  set left [dict create cleared 0 resetless 0 gate 0 sram_data 0 scan 0]
  set kept {}
  set sram_enables [dict create]
  set sram_data {}
  set gate_verdict [dict create]
  foreach line [split $ends "\n"] {
    if {![regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
      continue
    }
    set ports [get_ports -quiet $pin]
    if {[llength $ports] > 0} {
      if {[string match "SCAN_OUT*" $pin]} {
        dict incr left scan
      } else {
        lappend kept [list $pin $slack]
      }
      continue
    }
    set owner [file dirname $pin]
    if {[dict exists $cleared $owner]} {
      dict incr left cleared
      continue
    }
    if {[file tail $pin] in {SCD SCE}} {
      dict incr left scan
      continue
    }
    set cell [get_cells $owner]
    if {[is_sram $cell]} {
      set pin_name [file tail $pin]
      if {[regexp {^A_(DIN|BM)} $pin_name]} {
        lappend sram_data [list $pin $slack $owner]
        continue
      }
      dict set sram_enables $owner 1
      lappend kept [list $pin $slack]
      continue
    }
    if {[is_clock_gate $cell]} {
      if {![dict exists $gate_verdict $owner]} {
        set harmless 1
        foreach register [gated_registers $cell] {
          if {![dict exists $cleared [get_full_name $register]] && ![is_resetless $register]} {
            set harmless 0
          }
        }
        dict set gate_verdict $owner $harmless
      }
      if {[dict get $gate_verdict $owner]} {
        dict incr left gate
      } else {
        lappend kept [list $pin $slack]
      }
      continue
    }
    if {[is_resetless $cell]} {
      dict incr left resetless
      continue
    }
    lappend kept [list $pin $slack]
  }
  foreach item $sram_data {
    lassign $item pin slack owner
    if {[dict exists $sram_enables $owner]} {
      lappend kept [list $pin $slack]
    } else {
      dict incr left sram_data
    }
  }

  set worst ""
  set worst_pin ""
  foreach item $kept {
    lassign $item pin slack
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  set left_text [format "left out: %d cleared, %d without reset, %d clock gates, %d SRAM data, %d scan" \
                   [dict get $left cleared] [dict get $left resetless] [dict get $left gate] \
                   [dict get $left sram_data] [dict get $left scan]]
  return [list [llength $kept] $worst $worst_pin $left_text $kept]
}

# ------------------------------------------------------------------
# Synchronizer outputs
# ------------------------------------------------------------------
# The output flop of each synchronizer has its D pin on the first
# stage, so every path through its Q pin from a request flop runs
# through the clear arc.
set report [open $out w]
puts $report "Soft-reset assertion through clear arcs, func mode, corner $corner, parasitics $parasitics"
puts $report "Design $design"
puts $report "Constraints $sdc"
puts $report "sta_preset_clear_arcs_enabled $arcs"
if {[info exists annotation_line]} {
  puts $report $annotation_line
}
puts $report ""

set failed 0
foreach {sync soft} $resets {
  set cells [get_cells -quiet "*${sync}*u_stage2*"]
  if {[llength $cells] != 1} {
    puts "clear $sync $corner: [llength $cells] output flops found, expected 1 FAIL"
    incr failed
    continue
  }
  set q [get_pins -quiet -of_objects $cells -filter "direction == output"]
  set reset [get_pins -quiet -of_objects $cells -filter "direction == input && name == RESET_B"]
  if {[llength $q] != 1 || [llength $reset] != 1} {
    puts "clear $sync $corner: output or reset pin of [get_full_name $cells] not found FAIL"
    incr failed
    continue
  }

  # The flag is held inverted, in u_calm
  set quiet_cells [get_cells -quiet "*${soft}*u_calm"]
  set quiet [get_pins -quiet -of_objects $quiet_cells -filter "direction == output"]
  if {[llength $quiet_cells] != 1 || [llength $quiet] != 1} {
    puts "clear $sync $corner: [llength $quiet_cells] quiet flops under $soft found, expected 1 FAIL"
    incr failed
    continue
  }

  # Request flops that can assert the reset. RST_N, the other source,
  # clears the kept registers as well.
  set ::sta_preset_clear_arcs_enabled 0
  set requests {}
  foreach start [get_fanin -to $reset -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[llength [get_ports -quiet $name]] == 0} {
      lappend requests [get_cells -of_objects $start]
    }
  }
  if {[llength $requests] == 0} {
    puts "clear $sync $corner: no request flop in the fan-in of [get_full_name $reset] FAIL"
    incr failed
    continue
  }
  set request_names {}
  foreach cell $requests {
    lappend request_names [get_full_name $cell]
  }

  # Registers that the synchronizer clears: their clear holds them
  # through the cycle, whatever their data pins see. Traced with the
  # clear arcs off, so the fan-out stops at the reset pins.
  set cleared [dict create]
  foreach pin [get_fanout -from $q -endpoints_only -flat] {
    if {[get_name $pin] in {RESET_B SET_B}} {
      dict set cleared [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  if {[dict size $cleared] == 0} {
    puts "clear $sync $corner: no register cleared by [get_full_name $q] FAIL"
    incr failed
    continue
  }
  set ::sta_preset_clear_arcs_enabled $arcs

  # The flag free: the clear must reach kept registers, or the check
  # times nothing
  lassign [kept_endpoints max $requests $q $cleared] free_count free_worst free_pin free_left
  if {$free_count == 0} {
    puts "clear $sync $corner: no kept register reached with the quiet flag free FAIL"
    incr failed
    continue
  }
  puts $report [format "%s with the quiet flag free: %d endpoints of kept registers, worst setup slack %.3f ns at %s; %s" \
                  $sync $free_count $free_worst $free_pin $free_left]

  # The flag held
  set_case_analysis 0 $quiet
  foreach kind {max min} {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    lassign [kept_endpoints $kind $requests $q $cleared] count worst worst_pin left kept
    if {$count == 0} {
      puts [format "clear %s %s %s: no path to a kept register with the quiet flag [get_full_name $quiet] at 1 (%d with it free; %s) PASS" \
              $sync $check $corner $free_count $left]
      puts $report "$sync $check with the quiet flag at 1: no endpoint of a kept register; $left"
      puts $report "requests: [join $request_names { }]"
      continue
    }
    sta::redirect_string_begin
    report_checks -path_delay $kind -from $requests -through $q -to [get_pins $worst_pin] \
      -format full_clock_expanded -fields {fanout cap slew}
    set text [sta::redirect_string_end]
    if {![regexp {Startpoint: (\S+)} $text -> start]} {
      puts "clear $sync $check $corner: worst path to $worst_pin not reported FAIL"
      incr failed
      continue
    }
    set verdict [expr {$worst >= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "clear %s %s %s: worst slack %.3f ns over %d endpoints of kept registers with the quiet flag at 1 (%s), from %s to %s, at least %.3f %s" \
            $sync $check $corner $worst $count $left $start $worst_pin $limit $verdict]
    puts $report [format "%s %s with the quiet flag at 1: worst slack %.3f ns over %d endpoints of kept registers; %s" \
                    $sync $check $worst $count $left]
    puts $report "requests: [join $request_names { }]"
    foreach item [lsort -real -index 1 $kept] {
      puts $report [format "  %8.3f  %s" [lindex $item 1] [lindex $item 0]]
    }
    puts $report $text
  }
  unset_case_analysis $quiet
}
close $report
exit [expr {$failed > 0}]
