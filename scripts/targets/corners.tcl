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
# since a slash is part of the instance names; the timer must split
# names on the file's own divider while it reads.
proc read_parasitics {corner spef args} {
  set divider /
  set stream [open $spef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match *NAME_MAP* $line]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef -corner $corner {*}$args $spef
  sta::set_path_divider /
}
