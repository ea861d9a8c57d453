# ------------------------------------------------------------------
# corners.tcl   Corner views and the parasitics reader
# ------------------------------------------------------------------

set kit_lib  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set io_lib   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set srams    {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Setup closes at slow, hold at slow and fast
set corner_views(slow) [list $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_views(fast) [list $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach sram $srams {
  lappend corner_views(slow) $sram_lib/${sram}_slow_1p08V_125C.lib
  lappend corner_views(fast) $sram_lib/${sram}_fast_1p32V_m55C.lib
}

# Pads, for the chip level only
set pad_views(slow) $io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set pad_views(fast) $io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# Sign-off writes the SPEF of a flat layout with '|' as its divider,
# since a slash is part of the instance names. OpenROAD on the database
# reads it as it stands: with the path divider set to '|' as well, the
# tree builder's buffers, whose names hold an escaped slash, lost every
# gated clock tree's parasitics (2,756 bare drivers on run core-n's
# final core against 959 unloaded clkload outputs), and the group skew
# read up to 0.23 ns too wide. The timer on a Verilog netlist does not
# match such names, below a -path prefix least of all, so it reads a
# copy with each slash escaped and '/' as the divider.
proc read_parasitics {corner spef args} {
  set divider /
  set stream [open $spef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match *NAME_MAP* $line]} {
      break
    }
  }
  close $stream
  if {$divider eq "/"} {
    read_spef -corner $corner {*}$args $spef
    return
  }
  if {[llength [info commands ::ord::get_db]]} {
    read_spef -corner $corner {*}$args $spef
    return
  }
  set tmp [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
  set copy [file join $tmp "parasitics_[pid]_[file tail $spef]"]
  exec sed -e {/^\*DIVIDER/s/.*/*DIVIDER \//} -e {/^\*DIVIDER/!s#/#\\/#g} $spef > $copy
  read_spef -corner $corner {*}$args $copy
  file delete $copy
}

# Share of loaded nets without parasitics, judged after reading every
# level. A net whose driver has parasitics for only part of its loads
# counts as bare. Two kinds of net are allowed bare and counted apart:
# the floating outputs of the tree's dummy loads, and the net from a
# chip port to its pad cell's pad pin, which has no extracted wire
# because the bond pad is a black box. A bare net that carries a clock
# fails whatever the share, so the constraints must be read first.
proc check_annotation {out limit_percent} {
  set total [llength [get_nets -hierarchical *]]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "annotation: report not understood FAIL"
    return 1
  }

  set bare 0
  set allowed 0
  set clock_nets {}
  set first ""
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    # Loads under a partially annotated driver are indented further
    if {$line eq "" || [string match "  *" $line]} {
      continue
    }
    set name [string trim $line]
    # A port's net bears the port's name: the timer takes no port in
    # get_nets -of_objects (a chip input pad listed here stopped every
    # flat run of runs core-p and core-q)
    set pin [get_pins -quiet $name]
    set port {}
    if {[llength $pin] > 0} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [set port [get_ports -quiet $name]]] > 0} {
      set net [get_nets -quiet $name]
    } else {
      puts "annotation: driver $name not found FAIL"
      return 1
    }
    set loads {}
    if {[llength $net] > 0 && $net ne "NULL"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads] == 0} {
      continue
    }
    set to_pads [expr {[llength $port] > 0}]
    foreach load $loads {
      if {[get_name $load] ne "pad"} {
        set to_pads 0
      }
    }
    if {$section eq "unannotated" && $to_pads} {
      incr allowed
      continue
    }
    incr bare
    if {$first eq ""} {
      set first $name
    }
    foreach load $loads {
      if {[sta::is_clock $load]} {
        lappend clock_nets $name
        break
      }
    }
  }
  set share [expr {$total > 0 ? 100.0 * $bare / $total : 100.0}]
  set verdict [expr {$share <= $limit_percent && [llength $clock_nets] == 0 ? "PASS" : "FAIL"}]
  set line [format "annotation: %d of %d loaded nets without parasitics (%.3f%%, at most %.3f%%; %d partially annotated, %d on a clock), %d chip port nets to their pads allowed bare, %s" \
              $bare $total $share $limit_percent $partial [llength $clock_nets] $allowed $verdict]
  if {[llength $clock_nets] > 0} {
    append line " (first clock net at [lindex $clock_nets 0])"
  } elseif {$bare > 0} {
    append line " (first $first)"
  }
  puts $line
  set ::annotation_line $line
  set stream [open $out w]
  puts $stream $line
  puts $stream $text
  close $stream
  return [expr {$verdict eq "FAIL"}]
}
