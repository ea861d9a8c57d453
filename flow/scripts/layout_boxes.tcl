# ------------------------------------------------------------------
# layout_boxes.tcl   Instance boxes of a database for a picture
# ------------------------------------------------------------------
# openroad -exit flow/scripts/layout_boxes.tcl with BOXES_ODB and
# BOXES_OUT set. One line per shape: kind and box in database units.

read_db $::env(BOXES_ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES_OUT) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  switch -glob -- [$master getName] {
    RM_IHPSG13* - veneer_core { set kind macros }
    sg13g2_IOPad* - sg13g2_Corner - sg13g2_Filler* - bondpad* { set kind pads }
    default { set kind cells }
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
