# ------------------------------------------------------------------
# flat_load.tcl   Chip and core linked flat, with both parasitics
# ------------------------------------------------------------------
# Sourced by flat_timing.tcl and clock_insertion.tcl. With FLAT_LEVEL
# set to core the core is loaded alone and the chip's inputs are not
# needed. FLAT_EXTRA_SDC may list files read after FLAT_SDC.

set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "chip"}]
set inputs {FLAT_CORE_NETLIST FLAT_CORE_SPEF FLAT_SDC FLAT_CORNER}
if {$level eq "chip"} {
  lappend inputs FLAT_CHIP_NETLIST FLAT_CHIP_SPEF
} elseif {$level ne "core"} {
  puts "flat: unknown level $level FAIL"
  exit 2
}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: $name is not set FAIL"
    exit 2
  }
  if {$name ne "FLAT_CORNER" && ![file readable $::env($name)]} {
    puts "flat: $name $::env($name) cannot be read FAIL"
    exit 2
  }
}
foreach name {FLAT_CHIP_NETLIST FLAT_CHIP_SPEF} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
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
if {$level eq "chip"} {
  read_verilog $::env(FLAT_CHIP_NETLIST)
  link_design veneer_chip
  set core_instances [llength [get_cells -quiet u_core/*]]
} else {
  link_design veneer_core
  set core_instances [llength [get_cells -quiet *]]
}
if {$core_instances == 0} {
  puts "flat: the core holds no cells after linking FAIL"
  exit 2
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# The chip's SPEF and the core's are joined into one flat file first.
# Read one after the other, the core's file (under -path u_core) drops
# every network that touches the core, so each of the 44 nets between
# the pads and the core kept only its core part, cut off from the pad
# that drives it or from the pad it drives.
if {$level eq "chip"} {
  set tmp [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
  set joined [file join $tmp "flat_[pid]_$corner.spef"]
  if {[catch {exec python3 [file join [file dirname [info script]] join_spef.py] \
                --chip $::env(FLAT_CHIP_SPEF) --core $::env(FLAT_CORE_SPEF) --out $joined} message]} {
    puts "flat: the chip and core SPEF could not be joined: $message FAIL"
    file delete $joined
    exit 2
  }
  puts $message
  read_parasitics $corner $joined
  file delete $joined
} else {
  read_parasitics $corner $::env(FLAT_CORE_SPEF)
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

# ------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------
if {[info exists ::env(FLAT_OUT)]} {
  file mkdir [file dirname $::env(FLAT_OUT)]
  set annotation $::env(FLAT_OUT).annotation
} else {
  set annotation /dev/null
}
if {[check_annotation $annotation 0.1]} {
  exit 2
}
