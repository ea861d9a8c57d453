# ------------------------------------------------------------------
# eco_fix.tcl   Net names and antennas on a routed ECO variant
# ------------------------------------------------------------------
# Run through ORFS 'run' with FLOW_VARIANT naming the ECO variant; reads
# and writes its 5_route.odb. Two faults that the first ECO of run
# core-l left, which eco.tcl now avoids in a fresh ECO:
# - a net that had lost its port to a new port buffer kept the port's
#   name (SCAN_OUT[8]), so the written netlist joined it to the port:
#   sign-off read a loop, fighting drivers and a changed register;
# - one net (hrd_addr[5]) kept an antenna fault after a single round of
#   antenna repair;
# - the port buffers' supply pins were on no net.
# Such a net is renamed, supply pins are tied, and antenna repair and
# routing alternate until no net breaks a rule.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $ports $name] && [llength [$net getBTerms]] == 0} {
    set new "[regsub -all {[^A-Za-z0-9]+} [string tolower $name] _]in"
    $net rename $new
    utl::info FLW 963 "net $name has no port of its name: renamed $new"
    incr renamed
  }
}
utl::info FLW 964 "$renamed nets renamed"

# Supply pins left on no net (the ECO's port buffers: the grid's
# connection rules are not in an ECO session)
set tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    # A port buffer is dont_touch, which refuses the connection
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [$block findNet [expr {$kind eq "POWER" ? "VDD" : "VSS"}]]
    $inst setDoNotTouch $held
    incr tied
  }
}
utl::info FLW 967 "$tied supply pins tied to VDD and VSS"

remove_fillers
set round 0
while {[check_antennas] > 0 && $round < 4} {
  incr round
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_fix_route_drc.rpt -verbose 1
}
if {[check_antennas] > 0} {
  utl::error FLW 965 "eco_fix: antenna faults remain after $round rounds"
}
utl::info FLW 966 "eco_fix: antennas clean after $round rounds"
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
