# ------------------------------------------------------------------
# report_timing.tcl   Slack of a placed database per mode and corner
# ------------------------------------------------------------------
# openroad -exit flow/scripts/report_timing.tcl with REPORT_ODB,
# REPORT_SDC, REPORT_CORNER (slow or fast) and REPORT_OUT set. The SDC
# is read as sign-off reads it, with the test controls held.

set corner $::env(REPORT_CORNER)
define_corners $corner
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(REPORT_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# Propagated clocks once the tree is built
set ::clock_tree_built [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} elseif {[info exists ::env(REPORT_GRT)] && $::env(REPORT_GRT)} {
  read_guides $::env(REPORT_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out $::env(REPORT_OUT)
report_tns > $out
report_wns >> $out
report_worst_slack -max >> $out
report_worst_slack -min >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded >> $out
report_checks -path_delay min -group_path_count 5 >> $out
if {$::clock_tree_built} {
  report_clock_latency -include_internal_latency >> $out
}
