# ------------------------------------------------------------------
# tester_intervals.tcl   RST_N and SCAN_EN to the clocks, test mode
# ------------------------------------------------------------------
# sta -exit scripts/targets/tester_intervals.tcl with the inputs of
# flat_load.tcl (FLAT_SDC = flat_tester.sdc) and FLAT_OUT set. One
# corner per session. Prints the least time from a change at the pad
# to the next edge of a clock at its pad:
#  - RST_N's rise to CLK and TEST_CLK (recovery at every register), and
#    RST_N's latest arrival at any endpoint that it reaches;
#  - a SCAN_EN change to CLK, TEST_CLK, SAMP_CLK and SPI_SCK (setup and
#    recovery at every scan flop, clock gate and the phase counter);
#  - a SCAN_EN change to the edge that each clock multiplexer passes
#    after it (root, sample and SPI multiplexer): TEST_CLK after the
#    rise, CLK, SAMP_CLK and SPI_SCK after the fall. The select counts
#    as settled one 20 to 80% transition time after its 50% arrival at
#    the select pin, and the edge as reaching the multiplexer one
#    transition time before its 50% arrival at the clock input;
#  - for steps 2 and 4 of the scan test, the largest of the figures
#    that bound each.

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
# Flops, clock gates and the phase counter, each transition of the port
set scan_en_clocks {core_clk test_clk samp_clk spi_clk}
foreach {port clocks} [list RST_N {core_clk test_clk} SCAN_EN $scan_en_clocks] {
  foreach clock $clocks {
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
    set flop_interval($port,$clock) $interval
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

# ------------------------------------------------------------------
# Clock multiplexer selects
# ------------------------------------------------------------------
# SCAN_EN, through its AND with TEST_MODE, selects the root multiplexer
# (CLK or TEST_CLK), the sample multiplexer (SAMP_CLK or group clock 0)
# and the SPI multiplexer (SPI_SCK or group clock 3). A data check at
# each select pin, referred to the rising edge at the clock input that
# the multiplexer passes after the change, times the select against
# that edge. A data check compares with the launching edge itself, so
# its slack is minus the time from the change to the edge at the pads.
# The root multiplexer's arc from its select is disabled first: through
# it SCAN_EN reaches the group-clock inputs of the other two as data,
# and would stand there as a second reference beside the clock.
# Rows: multiplexer, SCAN_EN transition, clock input, clock passed.
set mux_rows {
  root rise A1 test_clk
  samp rise A1 test_clk
  spi  rise A1 test_clk
  root fall A0 core_clk
  samp fall A0 samp_clk
  spi  fall A0 spi_clk
}
set root_cell [get_cells -quiet u_core/u_clock_root/u_root_mux/u_cell]
if {[llength $root_cell] != 1} {
  puts "tester SCAN_EN root mux $corner: no root multiplexer cell FAIL"
  incr failed
} else {
  set_disable_timing -from S -to X $root_cell
}
foreach {mux edge input clock} $mux_rows {
  set cell u_core/u_clock_root/u_${mux}_mux/u_cell
  if {[llength [get_pins -quiet $cell/S]] != 1 || [llength [get_pins -quiet $cell/$input]] != 1} {
    puts "tester SCAN_EN $mux mux $edge $corner: no cell $cell with pins S and $input FAIL"
    incr failed
    continue
  }
  set_data_check -rise_from [get_pins $cell/$input] -${edge}_to [get_pins $cell/S] -setup 0.0
}
puts $report "\nClock multiplexer selects: the interval is the select's 50% arrival"
puts $report "less the edge's, plus the select's and the edge's 20 to 80% transition time\n"
foreach {mux edge input clock} $mux_rows {
  set cell u_core/u_clock_root/u_${mux}_mux/u_cell
  if {[llength [get_pins -quiet $cell/S]] != 1 || [llength [get_pins -quiet $cell/$input]] != 1} {
    continue
  }
  set worst ""
  foreach path_end [find_timing_paths -from [get_ports SCAN_EN] -${edge}_to [get_pins $cell/S] \
                      -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
    set end_clock [get_property $path_end endpoint_clock]
    if {$end_clock eq "" || [get_name $end_clock] ne $clock} {
      continue
    }
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts "tester SCAN_EN $mux mux $edge $clock $corner: no timed select FAIL"
    incr failed
    continue
  }
  set slack [get_property $worst slack]
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set centre [expr {-$slack}]
  if {$centre <= 0.0 || $centre >= $half_period} {
    puts [format "tester SCAN_EN %s mux %s %s %s: slack %.3f ns is not against the launching edge FAIL" \
            $mux $edge $clock $corner $slack]
    incr failed
    continue
  }
  set select_slew [get_property [get_pins $cell/S] slew_max_$edge]
  set clock_slew [get_property [get_pins $cell/$input] slew_max_rise]
  set interval [expr {$centre + $select_slew + $clock_slew}]
  set mux_interval($mux,$edge) $interval
  puts [format "tester SCAN_EN %-4s mux %-4s %-8s %-4s: %.3f ns from the change to the next edge at the pad (50%% points %.3f, slews %.3f and %.3f)" \
          $mux $edge $clock $corner $interval $centre $select_slew $clock_slew]
  puts $report [format "SCAN_EN %s to %s at the %s multiplexer: %.3f ns (50%% points %.3f ns, select slew %.3f ns, %s slew %.3f ns)" \
                  $edge $clock $mux $interval $centre $select_slew $input $clock_slew]
  # The path itself, in the format of the reports above
  sta::redirect_string_begin
  sta::report_path_end $worst
  puts $report [sta::redirect_string_end]
}

# ------------------------------------------------------------------
# Scan test steps 2 and 4
# ------------------------------------------------------------------
# Step 2: SCAN_EN rises, the first TEST_CLK edge follows. Step 4:
# SCAN_EN falls, the first CLK, SAMP_CLK or SPI_SCK edge follows. The
# flop figures are the worse of both transitions.
foreach {step parts edges} {
  2 {flop_interval SCAN_EN,test_clk mux_interval root,rise mux_interval samp,rise mux_interval spi,rise}
    "TEST_CLK edge"
  4 {flop_interval SCAN_EN,core_clk flop_interval SCAN_EN,samp_clk flop_interval SCAN_EN,spi_clk
     mux_interval root,fall mux_interval samp,fall mux_interval spi,fall}
    "CLK, SAMP_CLK or SPI_SCK edge"
} {
  set largest ""
  set missing 0
  foreach {array key} $parts {
    if {![info exists ${array}($key)]} {
      incr missing
      continue
    }
    set value [set ${array}($key)]
    if {$largest eq "" || $value > $largest} {
      set largest $value
      set bound "$array $key"
    }
  }
  if {$missing > 0} {
    puts "tester step $step $corner: $missing of its figures missing FAIL"
    incr failed
    continue
  }
  puts [format "tester step %s %-4s: %.3f ns before the first %s, set by %s" \
          $step $corner $largest $edges $bound]
  puts $report [format "Step %s: %.3f ns before the first %s (%s)" $step $largest $edges $bound]
}
close $report
exit [expr {$failed > 0}]
