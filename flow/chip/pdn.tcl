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
# Core ring and straps
# ------------------------------------------------------------------
# The core block fills the chip's core area, so the ring is drawn as
# the block's own: two 20 um rings on TopMetal1 and TopMetal2 in the
# 60 um channel, joined to every core supply pad by a strap.
define_pdn_grid -name block -macro -instances u_core -voltage_domains CORE \
  -grid_over_boundary
add_pdn_ring -grid block -layers {TopMetal1 TopMetal2} -widths {20.0 20.0} \
  -spacings {4.0 4.0} -core_offsets {4.0 4.0} -connect_to_pads
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
