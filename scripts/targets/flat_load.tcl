# ------------------------------------------------------------------
# flat_load.tcl   Chip and core linked flat, with both parasitics
# ------------------------------------------------------------------
# Sourced by flat_timing.tcl and clock_insertion.tcl. FLAT_CHIP_NETLIST,
# FLAT_CORE_NETLIST, FLAT_CHIP_SPEF, FLAT_CORE_SPEF, FLAT_SDC and
# FLAT_CORNER name the inputs; every one of them is required.
# FLAT_EXTRA_SDC may list files read after FLAT_SDC.

foreach name {FLAT_CHIP_NETLIST FLAT_CORE_NETLIST FLAT_CHIP_SPEF FLAT_CORE_SPEF FLAT_SDC FLAT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: $name is not set FAIL"
    exit 2
  }
  if {$name ne "FLAT_CORNER" && ![file readable $::env($name)]} {
    puts "flat: $name $::env($name) cannot be read FAIL"
    exit 2
  }
}
set corner $::env(FLAT_CORNER)
source [file join [file dirname [info script]] corners.tcl]
if {![info exists corner_views($corner)]} {
  puts "flat: unknown corner $corner FAIL"
  exit 2
}

# ------------------------------------------------------------------
# Libraries, one corner
# ------------------------------------------------------------------
define_corners $corner
foreach lib [concat $corner_views($corner) $pad_views($corner)] {
  read_liberty -corner $corner $lib
}

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------
# The core's netlist defines the module veneer_core, so the chip links
# to its cells and not to an abstract. Bond pads and I/O fill have no
# Liberty and stay black boxes.
read_verilog $::env(FLAT_CORE_NETLIST)
read_verilog $::env(FLAT_CHIP_NETLIST)
link_design veneer_chip

set core_instances [llength [get_cells -quiet u_core/*]]
if {$core_instances == 0} {
  puts "flat: u_core holds no cells after linking FAIL"
  exit 2
}

# ------------------------------------------------------------------
# Parasitics, each level's own
# ------------------------------------------------------------------
# A net that crosses the core's boundary keeps the file read last, so
# the core's wiring from its pin inwards wins over the short chip route.
read_parasitics $corner $::env(FLAT_CHIP_SPEF)
read_parasitics $corner $::env(FLAT_CORE_SPEF) -path u_core

if {[info exists ::env(FLAT_OUT)]} {
  file mkdir [file dirname $::env(FLAT_OUT)]
  set annotation $::env(FLAT_OUT).annotation
} else {
  set annotation /dev/null
}
if {[check_annotation $annotation 5.0]} {
  exit 2
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Exceptions that hold only where the core is timed flat
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  foreach extra $::env(FLAT_EXTRA_SDC) {
    read_sdc $extra
  }
}
