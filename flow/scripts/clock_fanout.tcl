# ------------------------------------------------------------------
# clock_fanout.tcl   Split clock nets over the fanout limit
# ------------------------------------------------------------------
# The tree builder leaves the roots of small trees (the sample clock,
# each channel's code clock) driving 16 sinks, against the kit's limit
# of 8. Each such net gets one sg13g2_buf_8 for every 8 sinks, taken
# in order of x, so the whole subtree gains one equal stage.

set block    [ord::get_db_block]
set limit    8
set master   [[ord::get_db] findMaster sg13g2_buf_8]
set split    0

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  set count [llength $loads]
  if {$count <= $limit} {
    continue
  }
  set loads  [lsort -integer -index 0 $loads]
  set groups [expr {($count + $limit - 1) / $limit}]
  set size   [expr {($count + $groups - 1) / $groups}]
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set name    "clkfanout_${split}_$g"
    set buffer  [odb::dbInst_create $block $master $name]
    set branch  [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    set x 0
    set y 0
    foreach member $members {
      set iterm [lindex $member 1]
      set xy    [$iterm getAvgXY]
      incr x [lindex $xy 1]
      incr y [lindex $xy 2]
      $iterm disconnect
      $iterm connect $branch
    }
    set n [llength $members]
    $buffer setLocation [expr {$x / $n}] [expr {$y / $n}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
  puts "clock_fanout: [$net getName] $count sinks in $groups branches"
  incr split
}
puts "clock_fanout: $split nets split"
