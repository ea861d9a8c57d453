# ------------------------------------------------------------------
# cts_post.tcl   Constraints again, tree balanced, then repair
# ------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built, so the SDC is read again here.
# ORFS has unset SDC_FILE by this stage; the path comes as FLOW_SDC.

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Clock pins buffered at the pins
source [file join [file dirname [info script]] clock_entry.tcl]

# Group trees balanced on the slow corner's estimates: late delay
# buffers out, then the groups aligned at their gates
source [file join [file dirname [info script]] clock_balance.tcl]
# and the budgets read again on the balanced tree
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_input_hold.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
