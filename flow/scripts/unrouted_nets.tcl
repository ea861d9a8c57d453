# ------------------------------------------------------------------
# unrouted_nets.tcl   Signal nets with pins and no wire
# ------------------------------------------------------------------
# A hold buffer that repair added between the ECO's full global route
# and its incremental route kept an unrouted output net on run core-n
# (round two): the incremental route never saw the net. ECO sessions
# touch such nets inside the incremental route and fail on any left.

proc unrouted_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend found $net
    }
  }
  return $found
}

# A pin taken off and put back marks its net for the incremental route.
# The pin's cell may be dont_touch (the ECO's port buffers): round two of
# run core-p stopped here with ODB-0370 on scan_out_buffer_8's input, so
# the flag is lifted for the two calls and set again.
proc touch_unrouted_nets {block} {
  set nets [unrouted_nets $block]
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  return [llength $nets]
}

proc check_unrouted_nets {block} {
  set nets [unrouted_nets $block]
  foreach net [lrange $nets 0 9] {
    puts "unrouted: [$net getName]"
  }
  if {[llength $nets] > 0} {
    utl::error FLW 968 "[llength $nets] signal nets with pins and no wire"
  }
  puts "unrouted: none"
}
