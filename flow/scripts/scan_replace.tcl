# ------------------------------------------------------------------
# scan_replace.tcl   Flops swapped for their scan twins
# ------------------------------------------------------------------
# Runs before the power grid, which the kit's scan flops would not
# survive being swapped under. Flops with "noscan" in their name (the
# shift phase counter) keep their plain master.

set block [ord::get_db_block]
set db    [ord::get_db]

set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm SCAN_EN] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "port SCAN_EN has no net"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  if {[string match -nocase *noscan* [$inst getName]]} {
    incr kept
    continue
  }

  # Record every connection, then rebuild the instance on the twin
  set name  [$inst getName]
  set box   [$inst getBBox]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation [$box xMin] [$box yMin]
    $scan setPlacementStatus $status
  }
  incr swapped
}

utl::info FLW 911 "scan flops: $swapped swapped, $kept kept out of the chains"
