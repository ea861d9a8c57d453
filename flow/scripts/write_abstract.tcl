# ------------------------------------------------------------------
# write_abstract.tcl   Core block views for the chip level
# ------------------------------------------------------------------
# openroad -exit flow/scripts/write_abstract.tcl with ABSTRACT_ODB,
# ABSTRACT_MODE (func or shift), ABSTRACT_CORNER (slow, fast or typ),
# ABSTRACT_SPEF_DIR (sign-off's parasitics folder, empty for placement
# estimates) and ABSTRACT_DIR set. Each view is written in a session of
# its own: with several corners loaded the fast view takes the slow
# clock-to-output and hides hold misses at the chip.

set project [file normalize [file join [file dirname [info script]] ../..]]
source $project/scripts/targets/corners.tcl

set mode   $::env(ABSTRACT_MODE)
set corner $::env(ABSTRACT_CORNER)
set name   veneer_core_${mode}_$corner

# Libraries, one corner
set libs [dict get [dict create \
  slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typ $::env(TYP_LIB_FILES)] $corner]
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(ABSTRACT_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Constraints of the mode, as sign-off reads them. The driving cells
# are taken out, because write_timing_model would count them into
# every arc from the clock port. The test controls are held, so the
# func view has no scan arcs and the shift view no functional ones.
set ::clock_tree_built 1
set ::env(TEST_CONTROLS_FREE) 0
set source [open $project/constraints/veneer_core_$mode.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $source] {}]
close $source
set sdc $::env(ABSTRACT_DIR)/$name.sdc
set sink [open $sdc w]
puts $sink $text
close $sink
read_sdc $sdc

# TEST_CLK is a clock pin in the func view too. In func mode it reaches
# no register (TEST_MODE held at 0 selects CLK at the root multiplexer),
# so the clock adds no arc; without it the view names TEST_CLK a plain
# input, and sign-off's crossings check of the chip, which reads the
# block's cell from the first corner's view (func), found in shift mode
# that no clock of the SDC reaches a register (run core-t/chip-t).
if {$mode eq "func"} {
  create_clock -name test_clk -period 10.0 [get_ports TEST_CLK]
  set_propagated_clock [get_clocks test_clk]
}

# Group clocks at TEST_CLK. write_timing_model makes no arc for a clock
# whose source lies inside the block, so the four group clocks are
# generated again where TEST_CLK enters, as the chip's shift SDC has
# them, and each group gate passes its own group clock alone.
if {$mode eq "shift"} {
  foreach group {0 1 2 3} {
    delete_generated_clock [get_clocks shift_clk$group]
  }
  foreach group {0 1 2 3} {
    set first [expr {2 * $group + 1}]
    create_generated_clock -name shift_clk$group -add \
      -source [get_ports TEST_CLK] -master_clock [get_clocks test_clk] \
      -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [get_ports TEST_CLK]
  }
  foreach group {0 1 2 3} {
    set others test_clk
    foreach other {0 1 2 3} {
      if {$other != $group} {
        lappend others shift_clk$other
      }
    }
    set gate [get_cells */u_group_gate${group}/u_cell]
    # Group gate: in shift only its own group clock reaches its registers
    set_sense -type clock -stop_propagation -clocks [get_clocks $others] \
      [get_pins -of_objects $gate -filter "name == GCLK"]
  }
  set_propagated_clock [all_clocks]
}

# Parasitics
set spef_dir $::env(ABSTRACT_SPEF_DIR)
if {$spef_dir ne ""} {
  set extraction [dict get [dict create \
    slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C] $corner]
  read_parasitics $corner $spef_dir/$extraction.spef
  if {[check_annotation $::env(ABSTRACT_DIR)/$name.annotation 0.5]} {
    exit 1
  }
} else {
  estimate_parasitics -placement
}

# The chip's clock insertion counts from its pad
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $name $::env(ABSTRACT_DIR)/$name.lib
if {$mode eq "func" && $corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/veneer_core.lef
}
