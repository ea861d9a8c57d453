# ------------------------------------------------------------------
# pdn.tcl   Chip core ring and pad straps
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD   -pin_pattern {^VDD$}   -power
add_global_connection -net VSS   -pin_pattern {^VSS$}   -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core ring
# ------------------------------------------------------------------
# The core block fills the chip's core area, so the ring is drawn as
# the block's own: two 20 um rings on TopMetal1 and TopMetal2 in the
# 60 um channel, 5 um apart for the kit's wide-line spacing. The pad
# straps and the joins to the block's straps follow in pdn_straps.tcl.
define_pdn_grid -name block -macro -instances u_core -voltage_domains CORE \
  -grid_over_boundary
add_pdn_ring -grid block -layers {TopMetal1 TopMetal2} -widths {20.0 20.0} \
  -spacings {5.0 5.0} -core_offsets {4.0 4.0}

# pdngen keeps the grid only with a connection, and it also puts vias
# on the block's own strap crossings; pdn_straps.tcl removes those.
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
