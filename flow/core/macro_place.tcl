# ------------------------------------------------------------------
# macro_place.tcl   SRAM places by master and channel
# ------------------------------------------------------------------

source $::env(CORE_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set index [plan::index [$inst getName]]
  lassign [plan::macro_place $master $index] x y orient

  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  puts [format "macro %-48s %-32s %8.2f %8.2f %s" [$inst getName] $master $x $y $orient]
  incr placed
}

# Two macros on one place means the names no longer give the index
set corners {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    if {$corner in $corners} {
      utl::error FLW 901 "[$inst getName] lands on another macro's place"
    }
    lappend corners $corner
  }
}
puts "placed $placed macros"
