# ------------------------------------------------------------------
# area_targets.tcl   Hold-buffer area and utilisation of the core
# ------------------------------------------------------------------
# openroad -exit scripts/targets/area_targets.tcl with AREA_ODB,
# AREA_CONFIG (the core's config.mk), AREA_PLAN (its plan.tcl) and
# AREA_OUT set. AREA_HOLD_LIMIT, AREA_UTIL_LIMIT, AREA_HOLD_PATTERN and
# AREA_LOGS (flow logs to count hold buffers in) are optional.

set odb         $::env(AREA_ODB)
set out         $::env(AREA_OUT)
set hold_limit  [expr {[info exists ::env(AREA_HOLD_LIMIT)] ? $::env(AREA_HOLD_LIMIT) : 8.0}]
set util_limit  [expr {[info exists ::env(AREA_UTIL_LIMIT)] ? $::env(AREA_UTIL_LIMIT) : 53.0}]
set pattern     [expr {[info exists ::env(AREA_HOLD_PATTERN)] ? $::env(AREA_HOLD_PATTERN) : {^hold[0-9]+$}}]
set logs        [expr {[info exists ::env(AREA_LOGS)] ? $::env(AREA_LOGS) : {}}]
file mkdir [file dirname $out]

# ------------------------------------------------------------------
# Plan settings
# ------------------------------------------------------------------
# plan.tcl reads its sizes from the environment, as in the flow; the
# values come from the plain assignments of config.mk.
set text [read [open $::env(AREA_CONFIG)]]
foreach name {CORE_EDGE CHANNEL_WIDTH ISLAND_HEIGHT MACRO_GAP MACRO_HALO} {
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*:?=\\s*(\\S+)\\s*$" $text -> value]} {
    puts "area: $::env(AREA_CONFIG) sets no plain $name FAIL"
    exit 2
  }
  set ::env($name) $value
}
source $::env(AREA_PLAN)

read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Cell areas
# ------------------------------------------------------------------
# Standard cells are every row cell but fill, decap (both SPACER on
# this kit) and taps; antenna diodes count, as in sign-off's cell area.
set cell_area  0.0
set macro_area 0.0
set hold_area  0.0
set hold_count 0
set delay_cells {}
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp $pattern $leaf]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    lappend delay_cells [$inst getName]
  }
}
if {$cell_area <= 0.0} {
  puts "area: $odb holds no standard cells FAIL"
  exit 2
}

# ------------------------------------------------------------------
# Hold buffers in the flow logs
# ------------------------------------------------------------------
set logged 0
set files {}
foreach pattern $logs {
  set found [glob -nocomplain -- $pattern]
  if {[llength $found] == 0} {
    puts "area: no flow log matches $pattern FAIL"
    exit 2
  }
  lappend files {*}[lsort $found]
}
foreach log $files {
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[regexp {Inserted (\d+) hold buffers} $line -> count]} {
      incr logged $count
    }
  }
  close $stream
}

# ------------------------------------------------------------------
# Usable core area
# ------------------------------------------------------------------
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
                   [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
lassign $core_box cx0 cy0 cx1 cy1
lassign [plan::keepout] kx0 ky0 kx1 ky1
set core_area    [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set keepout_area [expr {max(0.0, min($cx1, $kx1) - max($cx0, $kx0)) * max(0.0, min($cy1, $ky1) - max($cy0, $ky0))}]
set usable       [expr {$core_area - $keepout_area}]

# The keep-out must be where the plan puts it, or the figure means
# nothing: its Metal1 obstruction is the one that the floorplan made.
set found 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "Metal1"} {
    continue
  }
  set placed [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                   [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set match 1
  foreach a $placed b [list $kx0 $ky0 $kx1 $ky1] {
    if {abs($a - $b) > 0.005} {
      set match 0
    }
  }
  incr found $match
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set util_pct [expr {100.0 * ($cell_area + $macro_area) / $usable}]
set core_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set failed 0

set verdict [expr {$hold_pct < $hold_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failed
}
puts [format "hold_buffers   %6.2f %%  limit below %.1f  %s  (%d cells, %.0f of %.0f um2)" \
  $hold_pct $hold_limit $verdict $hold_count $hold_area $cell_area]

if {$found == 0} {
  puts [format "utilisation    keep-out {%.3f %.3f %.3f %.3f} of the plan is not in %s FAIL" $kx0 $ky0 $kx1 $ky1 $odb]
  incr failed
} else {
  set verdict [expr {$util_pct <= $util_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "utilisation    %6.2f %%  limit %.1f  %s  (cells and SRAM %.0f um2 over %.0f um2, core less keep-out)" \
    $util_pct $util_limit $verdict [expr {$cell_area + $macro_area}] $usable]
}

set report [open $out w]
puts $report "Core areas of $odb\n"
puts $report [format "%-34s %14.1f um2" "standard cells" $cell_area]
puts $report [format "%-34s %14.1f um2" "SRAM macros" $macro_area]
puts $report [format "%-34s %14.1f um2" "hold buffers ($hold_count)" $hold_area]
puts $report [format "%-34s %14.1f um2" "core area" $core_area]
puts $report [format "%-34s %14.1f um2" "keep-out inside the core" $keepout_area]
puts $report [format "%-34s %14.1f um2" "usable core" $usable]
puts $report ""
puts $report [format "%-34s %14.2f %%" "hold buffers of cell area" $hold_pct]
puts $report [format "%-34s %14.2f %%" "utilisation, core less keep-out" $util_pct]
puts $report [format "%-34s %14.2f %%" "utilisation, whole core" $core_pct]
puts $report ""
puts $report "Hold-buffer name pattern $pattern"
dict for {name count} $hold_masters {
  puts $report [format "  %-30s %6d" $name $count]
}
puts $report "Hold buffers reported inserted by the logs: $logged ([llength $files] logs)"
puts $report "Delay cells outside the pattern: [llength $delay_cells]"
foreach name [lrange $delay_cells 0 19] {
  puts $report "  $name"
}
close $report

if {$failed} {
  exit 1
}
exit 0
