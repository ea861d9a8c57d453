# ------------------------------------------------------------------
# write_views.tcl   Netlist and estimated parasitics of a database
# ------------------------------------------------------------------
# Run in openroad with VIEW_ODB, VIEW_NAME and VIEW_OUT set. Stands in
# for sign-off's netlist and SPEF until sign-off has run on a level.

set odb  $::env(VIEW_ODB)
set name $::env(VIEW_NAME)
set out  $::env(VIEW_OUT)
file mkdir $out

# ------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------
# The timer needs each cell's pins and arcs to estimate the nets; the
# typical views serve, since only the wires are written.
set kit  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set io   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
read_liberty $kit/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $io/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_db $odb

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------
write_verilog $out/$name.v
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# A routed database is extracted with the flow's rules at nominal RC,
# a placed one estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $out/$name.spef
  set source extracted
} else {
  estimate_parasitics -placement -spef_file $out/$name.spef
  set source estimated
}
puts "VIEWS $source $out/$name.v $out/$name.spef"
