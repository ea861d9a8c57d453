# ------------------------------------------------------------------
# rows.tcl   Rows cut at the macros and the keep-out
# ------------------------------------------------------------------

source $::env(CORE_DIR)/plan.tcl

# Rows under a macro and its halo are removed. IHP needs no well taps.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Rows that enter the keep-out end at its west edge
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [plan::keepout] x0 y0 x1 y1
set keepout_x [expr {round($x0 * $dbu)}]
set keepout_y [expr {round($y0 * $dbu)}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site    [$row getSite]
  set width   [$site getWidth]
  set origin  [$row getOrigin]
  set name    [$row getName]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set sites   [expr {($keepout_x - [lindex $origin 0]) / $width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}
