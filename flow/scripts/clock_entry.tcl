# ------------------------------------------------------------------
# clock_entry.tcl   Strong buffers at the clock pins
# ------------------------------------------------------------------
# CLK and TEST_CLK enter on opposite edges and run about 0.9 mm each
# to the root multiplexer at the block's centre. Unbuffered, the CLK
# trunk loads the chip's input pad with about 0.17 pF, and port
# buffering gave TEST_CLK, which the flow's constraints do not clock,
# a sg13g2_buf_1 and a repair buffer (0.61 ns at the slow corner on
# run core-r). Each clock pin gets one sg13g2_buf_16 at the pin instead,
# so that the pad drives a stub and the buffer drives the trunk.
# It runs once the tree is built, so that the tree builder sees the
# trunk as before and balances the same way.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set entry_master [[ord::get_db] findMaster sg13g2_buf_16]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]

foreach port {CLK TEST_CLK} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Port and repair buffers on the way to the multiplexer taken out
  set chained 1
  while {$chained} {
    set chained 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match *_buf_* [[$inst getMaster] getName]]} {
        set out_net [[$inst findITerm X] getNet]
        foreach load [$out_net getITerms] {
          if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        set chained 1
        break
      }
    }
  }

  # Entry buffer at the pin, every load behind it
  set trunk [odb::dbNet_create $block "${port}_entry"]
  $trunk setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
  }
  set buffer [odb::dbInst_create $block $entry_master "clock_entry_$port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $trunk
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x - [$entry_master getWidth] / 2, [$core xMin]), [$core xMax] - [$entry_master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $row_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  utl::info FLW 980 [format "clock_entry: %s buffered by clock_entry_%s at (%.1f, %.1f) um" \
    $port $port [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
