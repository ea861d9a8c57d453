# ------------------------------------------------------------------
# floorplan.tcl   Pad ring and core block
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Pad supplies
# ------------------------------------------------------------------
# The pads' supply rails abut along the ring, which joins them onto
# these nets.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ------------------------------------------------------------------
# Pad sites
# ------------------------------------------------------------------
make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# ------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------
# A pad's name gives its side and its place along it, counted from
# the south-west corner (u_pad_w01_vss is the southmost west pad).
# place_pads spreads each side evenly, which leaves room for a filler
# between every two pads, so no supply pad abuts another pad.
set rows {n IO_NORTH e IO_EAST s IO_SOUTH w IO_WEST}
foreach {side row} $rows {
  set pads {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_pad_${side}(\\d+)_" [$inst getName] -> place]} {
      lappend pads [list [scan $place %d] [$inst getName]]
    }
  }
  set names {}
  foreach pad [lsort -integer -index 0 $pads] {
    lappend names [lindex $pad 1]
  }
  utl::info FLW 940 "$row: [llength $names] pads"
  place_pads -row $row {*}$names
}

place_corners sg13g2_Corner
foreach {side row} $rows {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# ------------------------------------------------------------------
# Signal ports
# ------------------------------------------------------------------
# A bond pad carries its pad terminal on every metal, and place_bondpad
# puts the port on TopMetal2. Signal ports are moved to Metal5, the top
# signal layer, so that no signal net reaches the grid's layers.
set signal_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $signal_layer {*}$box
    }
    $bpin setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------
# Core block
# ------------------------------------------------------------------
# In the middle, one ring channel inside the pads
set core [$block findInst u_core]
if {$core eq "NULL"} {
  utl::error FLW 941 "no core block u_core"
}
set origin [expr {round(($::env(PAD_DEPTH) + $::env(RING_CHANNEL)) * $dbu)}]
$core setOrient R0
$core setLocation $origin $origin
$core setPlacementStatus LOCKED
