# ------------------------------------------------------------------
# density_fill_post.tcl   Keep the block's metal fill clear of its pins
# ------------------------------------------------------------------
# density_fill keeps its distance from wires and cells, but not from the
# block's own pin shapes on the die edge: a fill shape 0.37 um from a
# Metal3 edge pin broke the kit's fill-to-metal spacing (M3Fil.c,
# 0.42 um) in the final core's DRC. Every fill shape that comes within
# CORE_FILL_PIN_CLEARANCE (1.0 um) of a pin box on its own layer is
# removed here, and the stage's database is written again.

set clearance [expr {[info exists ::env(CORE_FILL_PIN_CLEARANCE)] ? $::env(CORE_FILL_PIN_CLEARANCE) : 1.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set c [expr {round($clearance * $dbu)}]

# Pin boxes by layer, bloated by the clearance
array set pin_boxes {}
set n_boxes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || $layer eq ""} { continue }
      lappend pin_boxes([$layer getName]) \
        [list [expr {[$box xMin] - $c}] [expr {[$box yMin] - $c}] \
              [expr {[$box xMax] + $c}] [expr {[$box yMax] + $c}]]
      incr n_boxes
    }
  }
}
if {$n_boxes == 0} {
  utl::error FLW 970 "no block pin boxes found: the fill cannot be kept clear of them"
}

# Pins stand on the die edge: only fill inside a band along the edge can
# come near them.
set die [$block getDieArea]
set depth 0
foreach layer [array names pin_boxes] {
  foreach b $pin_boxes($layer) {
    lassign $b x0 y0 x1 y1
    # the nearest edge is the pin's own: its reach inward from there
    set reach [tcl::mathfunc::min [expr {$x1 - [$die xMin]}] [expr {[$die xMax] - $x0}] \
                                  [expr {$y1 - [$die yMin]}] [expr {[$die yMax] - $y0}]]
    if {$reach > $depth} { set depth $reach }
  }
}
set bx0 [expr {[$die xMin] + $depth}]
set by0 [expr {[$die yMin] + $depth}]
set bx1 [expr {[$die xMax] - $depth}]
set by1 [expr {[$die yMax] - $depth}]

set n_fill 0
set removed {}
foreach fill [$block getFills] {
  incr n_fill
  set layer [[$fill getTechLayer] getName]
  if {![info exists pin_boxes($layer)]} { continue }
  set r [$fill getRect]
  set fx0 [$r xMin]; set fy0 [$r yMin]; set fx1 [$r xMax]; set fy1 [$r yMax]
  if {$fx0 >= $bx0 && $fy0 >= $by0 && $fx1 <= $bx1 && $fy1 <= $by1} { continue }
  foreach b $pin_boxes($layer) {
    lassign $b x0 y0 x1 y1
    if {$fx0 < $x1 && $fx1 > $x0 && $fy0 < $y1 && $fy1 > $y0} {
      lappend removed $fill
      break
    }
  }
}
if {$n_fill == 0} {
  utl::error FLW 971 "no fill shapes in the block after density_fill"
}
foreach fill $removed {
  odb::dbFill_destroy $fill
}
utl::info FLW 972 "fill clear of pins: [llength $removed] of $n_fill fill shapes removed within $clearance um of $n_boxes pin boxes"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
