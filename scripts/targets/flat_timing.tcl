# ------------------------------------------------------------------
# flat_timing.tcl   Setup and hold across the chip and core
# ------------------------------------------------------------------
# sta -exit scripts/targets/flat_timing.tcl with the inputs of
# flat_load.tcl, FLAT_MODE (a label) and FLAT_OUT set; FLAT_PATHS is
# optional. One corner per session.

source [file join [file dirname [info script]] flat_load.tcl]

set mode  [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : [file rootname [file tail $::env(FLAT_SDC)]]}]
set paths [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 20}]
set out   $::env(FLAT_OUT)
file mkdir [file dirname $out]

# ------------------------------------------------------------------
# Annotation and constraint checks
# ------------------------------------------------------------------
check_setup -verbose > $out.check_setup

set failed 0

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------
set report [open $out w]
puts $report "Flat timing, mode $mode, corner $corner"
puts $report "Chip netlist  $::env(FLAT_CHIP_NETLIST)"
puts $report "Core netlist  $::env(FLAT_CORE_NETLIST)"
puts $report "Chip SPEF     $::env(FLAT_CHIP_SPEF)"
puts $report "Core SPEF     $::env(FLAT_CORE_SPEF)"
puts $report "Constraints   $::env(FLAT_SDC) [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : {}}]"
puts $report "Core cells    $core_instances"
puts $report "$annotation_line\n"

foreach {check path_delay} {setup max hold min} {
  set wns [sta::worst_slack -$path_delay]
  set tns [sta::total_negative_slack -$path_delay]
  if {![string is double -strict $wns] || abs($wns) > 1e6} {
    puts "flat $check $mode $corner: no constrained path FAIL"
    puts $report "$check: no constrained path"
    incr failed
    continue
  }
  set verdict [expr {$wns >= 0.0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set worst [lindex [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_full_name [$worst pin]]
  set violators [llength [find_timing_paths -path_delay $path_delay -group_path_count 100000 \
                            -endpoint_path_count 1 -slack_max -0.0000001]]
  puts [format "flat %-5s %-5s %-4s WNS %8.3f ns  TNS %10.3f ns  %s  (%d failing endpoints, worst %s)" \
    $check $mode $corner $wns $tns $verdict $violators $endpoint]
  puts $report [format "%s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints, worst at %s, %s" \
    $check $wns $tns $violators $endpoint $verdict]
}
close $report

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out
report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out

if {$failed} {
  exit 1
}
exit 0
