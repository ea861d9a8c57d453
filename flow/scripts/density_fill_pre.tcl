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
