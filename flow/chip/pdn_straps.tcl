# ------------------------------------------------------------------
# pdn_straps.tcl   Pad straps and core block joins
# ------------------------------------------------------------------

# ORFS sources this hook inside a procedure
global block dbu top1 top2 via2 clearance shapes swires via_boxes strap_boxes

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set via2 [$tech findLayer TopVia2]

# Every new shape keeps 5 um from other nets on its layer, which also
# meets the kit's wide-line spacing for TopMetal2.
set clearance [expr {round(5.0 * $dbu)}]

# ------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Side of the die that a box faces, from its nearest die edge
proc side_of {box} {
  set die [[ord::get_db_block] getDieArea]
  lassign $box x0 y0 x1 y1
  set gaps [list s [expr {$y0 - [$die yMin]}] n [expr {[$die yMax] - $y1}] \
                 w [expr {$x0 - [$die xMin]}] e [expr {[$die xMax] - $x1}]]
  set best {}
  foreach {side gap} $gaps {
    if {$best eq {} || $gap < $least} {
      set best  $side
      set least $gap
    }
  }
  return $best
}

# A shape is refused when it comes within the clearance of another
# net's metal on its layer.
proc is_free {net layer box} {
  global shapes clearance
  lassign $box x0 y0 x1 y1
  set grown [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                  [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  foreach shape $shapes {
    lassign $shape other_net other_layer other_box
    if {$other_net ne $net && $other_layer eq $layer && [overlap $grown $other_box] ne {}} {
      return 0
    }
  }
  return 1
}

proc add_metal {net layer box} {
  global shapes swires
  lassign $box x0 y0 x1 y1
  odb::dbSBox_create $swires($net) $layer $x0 $y0 $x1 $y1 STRIPE
  lappend shapes [list $net [$layer getName] $box]
}

# TopVia2 array centred in a box, as many cuts as the enclosure allows.
# A box that meets an array of its net already placed gets none: a core
# block join inside a pad strap's crossing had put a second array over
# the first (run chip-k: 230 TV2.a and 250 TV2.b faults).
set via_boxes {}
proc add_vias {net box} {
  global swires block top1 top2 via2 via_boxes
  foreach placed $via_boxes {
    lassign $placed placed_net placed_box
    if {$placed_net eq $net && [overlap $placed_box $box] ne {}} {
      return 0
    }
  }
  lappend via_boxes [list $net $box]
  lassign $box x0 y0 x1 y1
  set cut 900
  set space 1060
  set enclosure 500
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows    [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($cut + $space)}]
  if {$columns < 1 || $rows < 1} {
    utl::error FLW 952 "no room for a TopVia2 cut in $box"
  }
  set array_x [expr {$columns * $cut + ($columns - 1) * $space}]
  set array_y [expr {$rows * $cut + ($rows - 1) * $space}]
  set margin_x [expr {(($x1 - $x0 - $array_x) / 10) * 5}]
  set margin_y [expr {(($y1 - $y0 - $array_y) / 10) * 5}]

  set name "chip_topvia2_${columns}x${rows}_${margin_x}_${margin_y}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::new_dbViaParams]
    $params setBottomLayer $top1
    $params setCutLayer    $via2
    $params setTopLayer    $top2
    $params setXCutSize    $cut
    $params setYCutSize    $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure $margin_x
    $params setYBottomEnclosure $margin_y
    $params setXTopEnclosure    $margin_x
    $params setYTopEnclosure    $margin_y
    $params setNumCutCols  $columns
    $params setNumCutRows  $rows
    $via setViaParams $params
  }
  set x [expr {$x0 + $margin_x + $array_x / 2}]
  set y [expr {$y0 + $margin_y + $array_y / 2}]
  odb::dbSBox_create $swires($net) $via $x $y STRIPE
  return 1
}

# A span split into strips of at most 25 um with 8 um between them:
# TopMetal wider than 30 um needs slits (Slt.c.TM1, Slt.c.TM2), which
# the 70 um pad straps of run chip-k lacked.
proc strips {low high} {
  global dbu
  set widest [expr {round(25.0 * $dbu)}]
  set gap    [expr {round(8.0 * $dbu)}]
  set span   [expr {$high - $low}]
  set count  [expr {int(ceil(double($span + $gap) / ($widest + $gap)))}]
  set width  [expr {(($span - ($count - 1) * $gap) / $count / 10) * 10}]
  set pieces {}
  for {set i 0} {$i < $count} {incr i} {
    set start [expr {$low + $i * ($width + $gap)}]
    lappend pieces [list $start [expr {$start + $width}]]
  }
  return $pieces
}

# A join stub that comes within the clearance of a pad strap of its net
# without meeting it leaves a notch (run chip-l: TopMetal2 0.12 um from
# a strap, TM2.b); the strap joins the ring there already.
proc beside_strap {net layer box} {
  global strap_boxes clearance
  lassign $box x0 y0 x1 y1
  set grown [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                  [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  foreach strap $strap_boxes {
    lassign $strap strap_net strap_layer strap_box
    if {$strap_net eq $net && $strap_layer eq $layer &&
        [overlap $grown $strap_box] ne {} && [overlap $box $strap_box] eq {}} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------
# Core ring, as drawn by pdngen
# ------------------------------------------------------------------
set core [$block findInst u_core]
set core_box [$core getBBox]
set core_rect [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]

# The vias that pdngen puts on the block's own strap crossings would
# lie over the block's vias, so they are removed.
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getWireShapeType] ne "RING" &&
          [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $core_rect] ne {}} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 957 "$removed vias over the core block removed"

set shapes {}
array set ring {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        # pdngen's own arrays, at the ring's corners, take no second one
        # (run chip-l: 80 TV2.a and 70 TV2.b where pad straps met them)
        lappend via_boxes [list $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $net_name [[$box getTechLayer] getName] $rect]
      if {[$box getWireShapeType] eq "RING"} {
        set die [$block getDieArea]
        if {[$box getDX] > [$box getDY]} {
          set side [expr {2 * [$box yMin] < [$die yMax] ? "s" : "n"}]
        } else {
          set side [expr {2 * [$box xMin] < [$die xMax] ? "w" : "e"}]
        }
        set ring($net_name,$side) [list [$box getTechLayer] $rect]
      }
    }
  }
  foreach side {s n w e} {
    if {![info exists ring($net_name,$side)]} {
      utl::error FLW 950 "no $net_name core ring on side $side"
    }
  }
  set swires($net_name) [odb::dbSWire_create $net ROUTED]
}

# ------------------------------------------------------------------
# Pad straps
# ------------------------------------------------------------------
# Each core supply pad joins its ring from the rail that it shares with
# the pad ring. VDD crosses the pads' VSS rail on TopMetal2, and VSS
# crosses the outer VDD ring on the layer that the VDD ring does not use
# on that side.
set pad_straps 0
set strap_boxes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net_name VDD; set pin vdd; set layer $top2 }
    sg13g2_IOPadVss { set net_name VSS; set pin vss; set layer $top1 }
    default         { continue }
  }
  set pad_box [$inst getBBox]
  set side [side_of [list [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]]]

  # The rail pin nearest the core
  set rail {}
  foreach geometry [[$inst findITerm $pin] getGeometries] {
    lassign $geometry pin_layer rect
    if {[$pin_layer getName] ne [$layer getName]} {
      continue
    }
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    set depth [switch $side {
      s { expr {-[$rect yMax]} }
      n { expr {[$rect yMin]} }
      w { expr {-[$rect xMax]} }
      e { expr {[$rect xMin]} }
    }]
    if {$rail eq {} || $depth < $rail_depth} {
      set rail $box
      set rail_depth $depth
    }
  }
  if {$rail eq {}} {
    utl::error FLW 951 "[$inst getName]: no $pin rail on [$layer getName]"
  }

  set rail_layer $layer
  lassign $ring($net_name,$side) ring_layer ring_box
  if {$net_name eq "VSS"} {
    lassign $ring(VDD,$side) vdd_layer
    set layer [expr {[$vdd_layer getName] eq "TopMetal1" ? $top2 : $top1}]
  }

  # Across the pad 5 um in from its edges, and clear of the VDD ring
  # on the sides at right angles
  lassign $rail rx0 ry0 rx1 ry1
  lassign $ring_box gx0 gy0 gx1 gy1
  set inset [expr {round(5.0 * $dbu)}]
  if {$side in {s n}} {
    set low  [expr {max($rx0, [$pad_box xMin] + $inset, [lindex $ring(VDD,w) 1 2] + $clearance)}]
    set high [expr {min($rx1, [$pad_box xMax] - $inset, [lindex $ring(VDD,e) 1 0] - $clearance)}]
  } else {
    set low  [expr {max($ry0, [$pad_box yMin] + $inset, [lindex $ring(VDD,s) 1 3] + $clearance)}]
    set high [expr {min($ry1, [$pad_box yMax] - $inset, [lindex $ring(VDD,n) 1 1] - $clearance)}]
  }
  foreach piece [strips $low $high] {
    lassign $piece low high
    switch $side {
      s { set strap [list $low $ry0 $high $gy1] }
      n { set strap [list $low $gy0 $high $ry1] }
      w { set strap [list $rx0 $low $gx1 $high] }
      e { set strap [list $gx0 $low $rx1 $high] }
    }
    if {![is_free $net_name [$layer getName] $strap]} {
      utl::error FLW 953 "[$inst getName]: strap $strap meets another net"
    }
    add_metal $net_name $layer $strap
    lappend strap_boxes [list $net_name [$layer getName] $strap]
    lassign [overlap $strap $rail] fx0 fy0 fx1 fy1
    utl::info FLW 958 [format "%s feeds %s on %s at %.2f %.2f um" [$inst getName] $net_name \
      [$layer getName] [expr {($fx0 + $fx1) / 2.0 / $dbu}] [expr {($fy0 + $fy1) / 2.0 / $dbu}]]
    if {[$layer getName] ne [$ring_layer getName]} {
      add_vias $net_name [overlap $strap $ring_box]
    }
    if {[$layer getName] ne [$rail_layer getName]} {
      add_vias $net_name [overlap $strap $rail]
    }
  }
  incr pad_straps
}
utl::info FLW 954 "$pad_straps pad straps"

# ------------------------------------------------------------------
# Core block joins
# ------------------------------------------------------------------
# The block's TopMetal2 straps end on its west and east edges and its
# TopMetal1 straps on its south and north edges. A short stub of the
# same layer runs from each strap end across the ring of its net,
# overlapping the block's pin by 2 um.
set reach [expr {round(2.0 * $dbu)}]
set joins 0
set refused 0
foreach net_name {VDD VSS} {
  set ends {}
  foreach geometry [[$core findITerm $net_name] getGeometries] {
    lassign $geometry pin_layer rect
    set x0 [$rect xMin]
    set y0 [$rect yMin]
    set x1 [$rect xMax]
    set y1 [$rect yMax]
    if {[$pin_layer getName] eq "TopMetal2"} {
      if {$x0 == [lindex $core_rect 0]} { lappend ends [list w $y0 $y1] }
      if {$x1 == [lindex $core_rect 2]} { lappend ends [list e $y0 $y1] }
    } elseif {[$pin_layer getName] eq "TopMetal1"} {
      if {$y0 == [lindex $core_rect 1]} { lappend ends [list s $x0 $x1] }
      if {$y1 == [lindex $core_rect 3]} { lappend ends [list n $x0 $x1] }
    }
  }

  foreach end [lsort -unique $ends] {
    lassign $end side low high
    lassign $ring($net_name,$side) ring_layer ring_box
    lassign $ring_box gx0 gy0 gx1 gy1
    lassign $core_rect cx0 cy0 cx1 cy1
    switch $side {
      w { set stub [list $gx0 $low [expr {$cx0 + $reach}] $high]; set layer $top2 }
      e { set stub [list [expr {$cx1 - $reach}] $low $gx1 $high]; set layer $top2 }
      s { set stub [list $low $gy0 $high [expr {$cy0 + $reach}]]; set layer $top1 }
      n { set stub [list $low [expr {$cy1 - $reach}] $high $gy1]; set layer $top1 }
    }
    if {![is_free $net_name [$layer getName] $stub] || [beside_strap $net_name [$layer getName] $stub]} {
      incr refused
      continue
    }
    add_metal $net_name $layer $stub
    if {![add_vias $net_name [overlap $stub $ring_box]]} {
      utl::info FLW 959 "$net_name join at $side [expr {$low / $dbu}] um lies in a pad strap's crossing"
    }
    incr joins
  }
}
utl::info FLW 955 "$joins core block joins, $refused left out beside pad straps"
if {$joins == 0} {
  utl::error FLW 956 "the core block's supply pins reach no strap end"
}

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
