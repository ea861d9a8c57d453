# ------------------------------------------------------------------
# metal2_notches.tcl   Signal nets with a Metal2 space under M2.b
# ------------------------------------------------------------------
# The detailed router passes a notch inside one net's own Metal2 (a
# wire 5 nm off its via's track left 0.2099 um on run core-o), and the
# kit's deck fails it as M2.b. Each signal net's routed Metal2 is
# written out as boxes and checked with KLayout (metal2_notches.py),
# against the kit's own M2.b value.

set ::metal2_decoder [odb::dbWireDecoder]
set ::metal2_notch_script [file join [file dirname [file normalize [info script]]] metal2_notches.py]

proc metal2_path_box {x1 y1 ext1 x2 y2 ext2} {
  if {$x1 == $x2} {
    if {$y1 > $y2} {
      lassign [list $y2 $ext2 $y1 $ext1] y1 ext1 y2 ext2
    }
    return [list [expr {$x1 - $::metal2_half}] [expr {$y1 - $ext1}] [expr {$x1 + $::metal2_half}] [expr {$y2 + $ext2}]]
  }
  if {$x1 > $x2} {
    lassign [list $x2 $ext2 $x1 $ext1] x1 ext1 x2 ext2
  }
  return [list [expr {$x1 - $ext1}] [expr {$y1 - $::metal2_half}] [expr {$x2 + $ext2}] [expr {$y1 + $::metal2_half}]]
}

# Metal2 boxes of one net's wire, in database units. The decoder's
# points and vias are read as the database's own shape iterator reads
# them (a repeated point sets or clears the next segment's extension);
# patches (RECT) come from the raw opcodes, since the decoder's getRect
# has no Tcl binding.
proc metal2_wire_boxes {wire layer} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                         [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  set decoder $::metal2_decoder
  $decoder begin $wire
  set boxes {}
  set current "NULL"
  set fixed_width 0
  set count 0
  lassign {0 0 0 0} x y ext has_ext
  while {1} {
    set op [$decoder next]
    switch $op {
      0 - 1 - 2 - 3 {
        # path, junction, short, virtual wire
        set current [$decoder getLayer]
        set ::metal2_half [expr {[$current getWidth] / 2}]
        set count 0
        if {$op == 1} {
          lassign [$decoder getPoint] x y
          lassign {0 0} ext has_ext
        }
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] point_x point_y
          lassign {0 0} point_ext point_has_ext
        } else {
          lassign [$decoder getPoint_ext] point_x point_y point_ext
          set point_has_ext 1
        }
        if {$count > 0 && $point_x == $x && $point_y == $y} {
          # A repeated point: an extension for the next segment, the
          # end of an extension, or a square stub
          incr count
          if {$point_has_ext} {
            lassign [list $point_ext 1] ext has_ext
          } elseif {$has_ext} {
            lassign {0 0} ext has_ext
          } elseif {$count > 1} {
            if {$current eq $layer} {
              lappend boxes [metal2_path_box $x $y $::metal2_half $x $y $::metal2_half]
            }
          }
          continue
        }
        if {[incr count] > 1 && $current eq $layer} {
          lappend boxes [metal2_path_box $x $y [expr {$has_ext ? $ext : $::metal2_half}] \
                           $point_x $point_y [expr {$point_has_ext ? $point_ext : $::metal2_half}]]
        }
        lassign [list $point_x $point_y $point_ext $point_has_ext] x y ext has_ext
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                             [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        set current [$decoder getLayer]
        if {!$fixed_width} {
          set ::metal2_half [expr {[$current getWidth] / 2}]
        }
        lassign {0 0} ext has_ext
      }
      8 {
        set patch [lindex $patches 0]
        set patches [lrange $patches 1 end]
        if {$patch eq ""} {
          utl::error FLW 981 "metal2_notches: patch without data on [[$wire getNet] getName]"
        }
        if {$current eq $layer} {
          lassign $patch x1 y1 x2 y2
          lappend boxes [list [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
                           [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
        }
      }
      11 {
        set ::metal2_half [expr {[[$decoder getRule] getWidth] / 2}]
        set fixed_width 1
      }
      12 {
        break
      }
    }
  }
  return $boxes
}

# Names of the signal nets whose own Metal2 breaks M2.b, from NETS or
# else every routed signal net. The boxes go to BOXES_FILE and
# KLayout's markers to NOTCH_FILE.
proc metal2_notch_nets {block boxes_file notch_file {nets {}}} {
  set layer [[$block getTech] findLayer Metal2]
  if {$layer eq "NULL"} {
    utl::error FLW 977 "metal2_notches: no layer Metal2"
  }
  if {$nets eq {}} {
    set nets [$block getNets]
  }
  set stream [open $boxes_file w]
  set written 0
  foreach net $nets {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set boxes [metal2_wire_boxes [$net getWire] $layer]
    if {[llength $boxes] < 2} {
      continue
    }
    puts $stream "[$net getName]\t[concat {*}$boxes]"
    incr written
  }
  close $stream

  set klayout [auto_execok klayout]
  if {$klayout eq ""} {
    utl::error FLW 978 "metal2_notches: klayout not found"
  }
  if {[catch {exec {*}$klayout -b -r $::metal2_notch_script -rd boxes=$boxes_file -rd out=$notch_file \
                -rd dbu=[$block getDbUnitsPerMicron] 2>@1} output]} {
    utl::error FLW 979 "metal2_notches: KLayout check failed: $output"
  }
  set stream [open $notch_file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  if {[lindex $lines 0] ne "checked $written"} {
    utl::error FLW 980 "metal2_notches: KLayout read [lindex $lines 0] of $written nets"
  }
  set found {}
  foreach line [lrange $lines 1 end] {
    lassign [split $line "\t"] name marker
    puts "metal2_notches: $name at $marker"
    if {$name ni $found} {
      lappend found $name
    }
  }
  return $found
}
