# ------------------------------------------------------------------
# clear_arcs.tcl   Soft-reset assertion through clear arcs, core
# ------------------------------------------------------------------
# openroad -exit scripts/targets/clear_arcs.tcl with CLEAR_ODB,
# CLEAR_SDC, CLEAR_CORNER (slow or fast) and CLEAR_OUT set; CLEAR_SPEF
# and CLEAR_ARCS (1, or 0 to leave the arcs off) are optional. One
# corner per session.
#
# The datapath and sample-path soft resets are requested by core-clock
# flops and asserted asynchronously through their synchronizers. The
# assertion reaches registers that the resets keep through the clear
# arcs of the synchronizer and of the cleared flops, within the cycle
# after the request. The timer leaves those paths out unless
# sta_preset_clear_arcs_enabled is set, so they are timed here as
# single-cycle paths of the core clock, through each synchronizer's
# output. Sign-off times no path through a clear or preset arc.

set odb    $::env(CLEAR_ODB)
set sdc    $::env(CLEAR_SDC)
set corner $::env(CLEAR_CORNER)
set out    $::env(CLEAR_OUT)
set arcs   [expr {[info exists ::env(CLEAR_ARCS)] ? $::env(CLEAR_ARCS) : 1}]
set limit  [expr {[info exists ::env(CLEAR_LIMIT)] ? $::env(CLEAR_LIMIT) : 0.0}]
set synchronizers {u_dp_sync u_samp_path_rd_sync}
file mkdir [file dirname $out]

source [file join [file dirname [info script]] corners.tcl]

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
define_corners $corner
foreach lib $corner_views($corner) {
  read_liberty -corner $corner $lib
}
read_db $odb

if {[info exists ::env(CLEAR_SPEF)] && $::env(CLEAR_SPEF) ne ""} {
  read_parasitics $corner $::env(CLEAR_SPEF)
  set parasitics "spef [file tail $::env(CLEAR_SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc $sdc
if {$parasitics eq "estimated from placement"} {
  estimate_parasitics -placement
} elseif {[check_annotation $out.annotation 0.1]} {
  exit 2
}


# ------------------------------------------------------------------
# Synchronizer outputs
# ------------------------------------------------------------------
# The output flop of each synchronizer has its D pin on the first
# stage, so every path through its Q pin from a request flop runs
# through the clear arc.
set report [open $out w]
puts $report "Soft-reset assertion through clear arcs, func mode, corner $corner, $parasitics"
puts $report "Database $odb"
puts $report "Constraints $sdc"
puts $report "sta_preset_clear_arcs_enabled $arcs"
if {[info exists annotation_line]} {
  puts $report $annotation_line
}
puts $report ""

set failed 0
foreach sync $synchronizers {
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

  # Request flops that can assert the reset. RST_N, the other source,
  # clears the kept registers as well.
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
  set ::sta_preset_clear_arcs_enabled 0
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

  # Every endpoint's slack is read from the report text, since
  # properties of path ends crash this build of the timer
  foreach kind {max min} {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    sta::redirect_string_begin
    report_checks -path_delay $kind -from $requests -through $q -format end -group_path_count 100000 -endpoint_path_count 1
    set ends [sta::redirect_string_end]
    set count 0
    set skipped 0
    set worst ""
    set worst_pin ""
    foreach line [split $ends "\n"] {
      if {![regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
        continue
      }
      if {[dict exists $cleared [file dirname $pin]]} {
        incr skipped
        continue
      }
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
    if {$count == 0} {
      puts "clear $sync $check $corner: no timed path through [get_full_name $q] to a register it keeps FAIL"
      incr failed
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
    puts [format "clear %s %s %s: worst slack %.3f ns over %d endpoints of kept registers (%d of cleared ones left out), from %s to %s, at least %.3f %s" \
            $sync $check $corner $worst $count $skipped $start $worst_pin $limit $verdict]
    puts $report [format "%s %s: worst slack %.3f ns over %d endpoints of kept registers, %d of cleared ones left out" \
                    $sync $check $worst $count $skipped]
    puts $report "requests: [join $request_names { }]"
    puts $report $text
    puts $report $ends
  }
}
close $report
exit [expr {$failed > 0}]
