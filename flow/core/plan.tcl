# ------------------------------------------------------------------
# plan.tcl   Core floorplan rules for the hooks
# ------------------------------------------------------------------
# Coordinates in um from the core's south-west corner. Every place
# follows from the core edge, the channel width and the macro sizes,
# so a new core edge moves the whole plan with it.

namespace eval plan {
  variable edge    $::env(CORE_EDGE)
  variable channel $::env(CHANNEL_WIDTH)
  variable island  $::env(ISLAND_HEIGHT)
  variable gap     $::env(MACRO_GAP)
  variable halo    $::env(MACRO_HALO)
  variable history RM_IHPSG13_1P_256x32_c2_bm_bist
  variable bank    RM_IHPSG13_1P_256x48_c2_bm_bist
}

# Down to the kit's 5 nm manufacturing grid
proc plan::snap {value} {
  return [expr {floor($value * 200.0 + 1e-6) / 200.0}]
}

# The keep-out is a sixth of the core edge, in the north-east corner
proc plan::keepout {} {
  variable edge
  set side [plan::snap [expr {$edge / 6.0}]]
  return [list [expr {$edge - $side}] [expr {$edge - $side}] $edge $edge]
}

# The macro-free channel down the middle of the core
proc plan::channel {} {
  variable edge
  variable channel
  return [list [expr {($edge - $channel) / 2.0}] [expr {($edge + $channel) / 2.0}]]
}

proc plan::size {master} {
  set found [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$found getWidth]) / $dbu}] [expr {double([$found getHeight]) / $dbu}]]
}

# Instance index: the last number in its hierarchical name, that is
# the channel of a history SRAM and the bank of a product SRAM
proc plan::index {name} {
  return [scan [lindex [regexp -all -inline {\d+} $name] end] %d]
}

# ------------------------------------------------------------------
# Macro places
# ------------------------------------------------------------------
# History SRAMs stand in the south row (slices 0 and 1, pins up) and
# the north row (slice 2 and the first of slice 3, pins down), in pairs
# against the central channel. The two SRAMs of a pair stand one halo
# apart: their Metal1 to Metal4 reach their outlines, and abutted they
# broke the kit's Metal1 space (M1.b, 0.18 um) where they met; the halo
# is above the largest Metal1 to Metal4 space rule (Mn.f, 0.60 um for
# wide lines) and keeps rows and cells out of the slot. The last one stands on the east edge
# below the keep-out. The product banks form an island east of the
# channel, bank 0 above with pins down, bank 1 below with pins up.
proc plan::macro_place {master index} {
  variable edge
  variable history
  variable bank
  variable island
  variable gap
  variable halo
  lassign [plan::size $master] width height
  lassign [plan::channel] channel_west channel_east
  lassign [plan::keepout] keepout_x keepout_y

  if {$master eq $history} {
    set slice [expr {$index / 2}]
    set half  [expr {$index % 2}]
    set west  [plan::snap [expr {$channel_west - (2 - $half) * $width - (1 - $half) * $halo}]]
    set east  [plan::snap [expr {$channel_east + $half * ($width + $halo)}]]
    set north [expr {$edge - $height}]
    switch $slice {
      0 { return [list $west 0.0 MX] }
      1 { return [list $east 0.0 MX] }
      2 { return [list $west $north R0] }
      3 {
        if {$half == 0} {
          return [list $east $north R0]
        }
        return [list [expr {$edge - $width}] [plan::snap [expr {$keepout_y - $gap - $height}]] R0]
      }
    }
  } elseif {$master eq $bank} {
    set x [expr {$channel_east + $gap}]
    if {$index == 0} {
      return [list $x [plan::snap [expr {($edge + $island) / 2.0 - $height}]] R0]
    }
    return [list $x [plan::snap [expr {($edge - $island) / 2.0}]] MX]
  }
  error "no place for $master $index"
}

# ------------------------------------------------------------------
# Pin places
# ------------------------------------------------------------------
# Names in the order of their pads along the side, on a fixed pitch
proc plan::spread {names centre pitch} {
  set first [expr {$centre - ($pitch * ([llength $names] - 1)) / 2.0}]
  set places {}
  foreach name $names {
    lappend places $name $first
    set first [expr {$first + $pitch}]
  }
  return $places
}

# Sample port centred on the FIFO in the west middle, CLK over the
# north channel, the host port in the north window between the north
# row and the keep-out, test pins in the south channel and on the east
# edge below the east SRAM.
proc plan::pins {} {
  variable edge
  variable history
  lassign [plan::channel] channel_west channel_east
  lassign [plan::keepout] keepout_x keepout_y
  lassign [plan::size $history] width height
  set middle [expr {$edge / 2.0}]
  set window_west [expr {$channel_east + $width}]

  set pins {}
  dict for {name y} [plan::spread $::env(PINS_WEST) $middle 20.0] {
    dict set pins $name [list west 0.0 $y]
  }
  dict for {name x} [plan::spread $::env(PINS_NORTH_CHANNEL) $middle 5.0] {
    dict set pins $name [list north $x $edge]
  }
  dict for {name x} [plan::spread $::env(PINS_NORTH_WINDOW) \
      [expr {($window_west + $keepout_x) / 2.0}] 15.0] {
    dict set pins $name [list north $x $edge]
  }
  dict for {name x} [plan::spread $::env(PINS_SOUTH_CHANNEL) $middle 5.0] {
    dict set pins $name [list south $x 0.0]
  }
  dict for {name y} [plan::spread $::env(PINS_EAST) $middle 10.0] {
    dict set pins $name [list east $edge $y]
  }
  return $pins
}
