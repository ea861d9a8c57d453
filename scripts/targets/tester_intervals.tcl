# ------------------------------------------------------------------
# tester_intervals.tcl   RST_N and SCAN_EN to TEST_CLK, test mode
# ------------------------------------------------------------------
# sta -exit scripts/targets/tester_intervals.tcl with the inputs of
# flat_load.tcl (FLAT_SDC = flat_tester.sdc) and FLAT_OUT set. One
# corner per session. Prints, for RST_N's rise (recovery at every
# register) and for a SCAN_EN change (setup at every scan flop, clock
# gate and the root multiplexer), the least time to the next CLK and
# TEST_CLK edge at the pads.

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
close $report
exit [expr {$failed > 0}]
