# ------------------------------------------------------------------
# density_fill_pre.tcl   The block's own fill rules
# ------------------------------------------------------------------
# The platform's configuration sets FILL_CONFIG after the design's, so
# the block's rules come in through CORE_FILL_CONFIG here, before the
# stock density_fill reads FILL_CONFIG.

if {![file exists $::env(CORE_FILL_CONFIG)]} {
  utl::error FLW 960 "no fill rules at $::env(CORE_FILL_CONFIG)"
}
set ::env(FILL_CONFIG) $::env(CORE_FILL_CONFIG)
utl::info FLW 961 "fill rules from $::env(FILL_CONFIG)"

# density_fill does not keep clear of the block's own pin shapes (run
# core-l ECO: 11 M3Fil.c markers, fill 0.37 um from Metal3 edge pins).
# The stage's post hook removes fill within 1 um of each pin box and
# writes the database again. It is named here, not in the block's
# configuration, which is an input of the floorplan.
set ::env(POST_DENSITY_FILL_TCL) [file join [file dirname [info script]] density_fill_post.tcl]
if {![file exists $::env(POST_DENSITY_FILL_TCL)]} {
  utl::error FLW 962 "no fill clean-up script at $::env(POST_DENSITY_FILL_TCL)"
}
