# ------------------------------------------------------------------
# tester_intervals.tcl   RST_N and SCAN_EN to TEST_CLK, test mode
# ------------------------------------------------------------------
# sta -exit scripts/targets/tester_intervals.tcl with the inputs of
# flat_load.tcl (FLAT_SDC = flat_tester.sdc) and FLAT_OUT set. One
# corner per session. Prints, for RST_N's rise (recovery at every
# register) and for a SCAN_EN change (setup at every scan flop, clock
# gate and the root multiplexer), the least time to the next CLK and
# TEST_CLK edge at the pads, and RST_N's latest arrival at any endpoint
# that it reaches.

source [file join [file dirname [info script]] flat_load.tcl]

set out $::env(FLAT_OUT)
set report [open $out w]
puts $report "Tester intervals in test mode, corner $corner"
puts $report "Chip netlist  $::env(FLAT_CHIP_NETLIST)"
puts $report "Core netlist  $::env(FLAT_CORE_NETLIST)"
puts $report "Chip SPEF     $::env(FLAT_CHIP_SPEF)"
puts $report "Core SPEF     $::env(FLAT_CORE_SPEF)"
puts $report "$annotation_line\n"

set failed 0
foreach port {RST_N SCAN_EN} {
  foreach clock {core_clk test_clk} {
    set period [get_property [get_clocks $clock] period]
    sta::redirect_string_begin
    report_checks -path_delay max -from [get_ports $port] -to [get_clocks $clock] \
      -format full_clock_expanded -fields {fanout cap slew}
    set text [sta::redirect_string_end]
    if {![regexp {Endpoint: (\S+)} $text -> endpoint]
        || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      puts "tester $port $clock $corner: no timed path FAIL"
      incr failed
      continue
    }
    set interval [expr {$period - $slack}]
    puts [format "tester %-7s %-8s %-4s: %.3f ns from the change to the next edge at the pad, worst at %s" \
            $port $clock $corner $interval $endpoint]
    puts $report [format "%s to %s: %.3f ns (period %.1f ns, slack %.3f ns)" $port $clock $interval $period $slack]
    puts $report $text
  }
}
# The latest arrival of RST_N's rise at any endpoint that it reaches (reset
# pins and clock gates), over every endpoint, not only the least slack
set latest 0.0
set latest_pin ""
set endpoints 0
foreach clock {core_clk test_clk} {
  foreach path_end [find_timing_paths -from [get_ports RST_N] -to [get_clocks $clock] \
                      -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set point [lindex [get_property $path_end points] end]
    set arrival [get_property $point arrival]
    incr endpoints
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name [get_property $point pin]]
    }
  }
}
if {$endpoints == 0} {
  puts "tester RST_N arrival $corner: no timed endpoint FAIL"
  incr failed
} else {
  puts [format "tester RST_N   arrival  %-4s: %.3f ns from the pad at the latest of %d endpoints, at %s" \
          $corner $latest $endpoints $latest_pin]
  puts $report [format "RST_N latest arrival: %.3f ns at %s over %d endpoints" $latest $latest_pin $endpoints]
}
close $report
exit [expr {$failed > 0}]
