# ------------------------------------------------------------------
# pdn.tcl   Core power grid
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------
# TopMetal1 runs north-south and TopMetal2 east-west, both out to the
# block edge, where the chip's core ring picks them up.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 5.00 -pitch 75.6 -offset 13.6 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4.
# Metal5 stripes cross them over the whole macro and reach up to the
# TopMetal1 straps.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
  -halo {2 2 2 2}

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0 -starts_with POWER

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
