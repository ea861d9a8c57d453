# ------------------------------------------------------------------
# write_abstract.tcl   Core block views for the chip level
# ------------------------------------------------------------------
# openroad -exit flow/scripts/write_abstract.tcl with ABSTRACT_ODB,
# ABSTRACT_SPEF (optional), ABSTRACT_CORNER (slow, fast or typ) and
# ABSTRACT_DIR set. Each corner is written in a session of its own: with
# several corners loaded the fast view takes the slow clock-to-output
# and hides hold misses at the chip.

set corner $::env(ABSTRACT_CORNER)
set libs [dict get [dict create \
  slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typ $::env(TYP_LIB_FILES)] $corner]
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(ABSTRACT_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The constraints are read without their driving cells, which
# write_timing_model would otherwise count into every arc from the
# clock port.
set ::clock_tree_built 1
set source [open $::env(FLOW_SDC)]
set text [regsub -all -line {^set_driving_cell .*$} [read $source] {}]
close $source
set sdc $::env(ABSTRACT_DIR)/veneer_core_$corner.sdc
set sink [open $sdc w]
puts $sink $text
close $sink
read_sdc $sdc

# Test clock, so that the scan arcs exist in the view
create_clock -name test_clk -period 10.0 [get_ports TEST_CLK]
set_propagated_clock [get_clocks test_clk]
# Shift and functional clocking never run together
set_clock_groups -physically_exclusive -group test_clk \
  -group [get_clocks {core_clk samp_clk spi_clk}]

if {[info exists ::env(ABSTRACT_SPEF)] && [file exists $::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# The chip's clock insertion counts from its pad
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name veneer_core_$corner \
  $::env(ABSTRACT_DIR)/veneer_core_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/veneer_core.lef
}
