# ------------------------------------------------------------------
# floorplan.tcl   Core keep-out and pin placement
# ------------------------------------------------------------------

source $::env(CORE_DIR)/plan.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Process monitor keep-out
# ------------------------------------------------------------------
# No cells and no signal wires in the north-east corner. The TopMetal
# grid passes over it, so only Metal1 to Metal5 are obstructed. The
# placement blockage reaches 10 um further, because global placement
# leaves cells straddling a blockage edge; the rows end at the
# keep-out itself.
lassign [plan::keepout] x0 y0 x1 y1
set margin 10.0
odb::dbBlockage_create $block \
  [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]

foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# Each pin faces its pad. East and west pins sit on Metal3, north and
# south pins on Metal4, away from the SRAM pins on Metal2.
dict for {name place} [plan::pins] {
  lassign $place side x y
  if {$side in {west east}} {
    set layer Metal3
    set size {1.2 0.3}
  } else {
    set layer Metal4
    set size {0.3 1.2}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size $size -force_to_die_boundary
}
