# ------------------------------------------------------------------
# scan_input_hold.tcl   Delay cells ahead of each chain's first flop
# ------------------------------------------------------------------
# The scan inputs' hold budget lies a whole shift insertion below the
# clock, and repair_timing leaves these endpoints (RSZ-0064). Delay
# cells go in series at each chain's first scan pin until its hold is
# met. Sourced after the constraints and parasitics are loaded.

proc scan_input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend pins "[$inst getName]/SCD"
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set out [$inst findITerm X]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend pins {*}[scan_input_pins [$out getNet]]
      }
    }
  }
  return $pins
}

set ::scan_hold_cells 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match "SCAN_IN*" [$bterm getName]]} {
    continue
  }
  foreach name [scan_input_pins [$bterm getNet]] {
    set pin [get_pins $name]
    set cells 0
    while {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN) && $cells < 40} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -buffer_name scan_hold_$::scan_hold_cells -net_name scan_hold_net_$::scan_hold_cells
      incr cells
      incr ::scan_hold_cells
    }
    puts "scan_input_hold: $name [get_property $pin slack_min] after $cells delay cells"
  }
}
puts "scan_input_hold: $::scan_hold_cells delay cells"
