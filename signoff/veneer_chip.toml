# ------------------------------------------------------------------
# veneer_chip.toml   Chip sign-off configuration
# ------------------------------------------------------------------

include = "signoff/veneer_chip.limits.toml"
design  = "designs/veneer_chip.json"

# ------------------------------------------------------------------
# Build folders
# ------------------------------------------------------------------
# Power and IR drop come from the functional workload here and from
# the shift workload in veneer_chip_shift.toml.
[vars]
chip_work    = "build/veneer_chip"
core_results = "build/veneer_core/results/ihp-sg13g2/veneer_core/eco5"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The core's own full sign-off run, whose drc and lvs passed on this
# same GDS, proves the block inside the chip
[[macro]]
name   = "veneer_core"
lef    = "$chip_work/core_view/veneer_core.lef"
gds    = "$core_results/6_final.gds"
report = "build/signoff/veneer_core/report.json"

# The core's Liberty views are written per mode. A macro's Liberty is
# chosen by corner, so the shift mode is timed at corners of its own
# (shift_*), which read the shift views and are otherwise the kit's.
# Sign-off reads the block's cell for its structural checks (crossings,
# structure) from the typical corner's view alone, in every mode, so
# that corner takes veneer_core_typ.lib, the func and shift views at
# the typical corner merged (flow/scripts/merge_views.py): with the
# func view alone, the crossings check found in shift mode that no
# clock of the SDC reaches a register (run chip-t). The chip's func SDC
# holds TEST_CLK at 0, so the shift arcs time nothing in func mode.
[macro.lib]
slow_1p08V_125C       = "$core_results/veneer_core_func_slow.lib"
typ_1p20V_25C         = "$core_results/veneer_core_typ.lib"
fast_1p32V_m40C       = "$core_results/veneer_core_func_fast.lib"
shift_slow_1p08V_125C = "$core_results/veneer_core_shift_slow.lib"
shift_typ_1p20V_25C   = "$core_results/veneer_core_shift_typ.lib"
shift_fast_1p32V_m40C = "$core_results/veneer_core_shift_fast.lib"

# ------------------------------------------------------------------
# Pad views per corner
# ------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
# Shift corners
# ------------------------------------------------------------------
[[corner]]
name      = "shift_slow_1p08V_125C"
role      = "slow"
rc        = "max"
lib       = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "shift_typ_1p20V_25C"
role      = "typical"
rc        = "nom"
lib       = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "shift_fast_1p32V_m40C"
role      = "fast"
rc        = "min"
lib       = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name    = "func"
sdc     = ["constraints/veneer_chip_func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name    = "shift"
sdc     = ["constraints/veneer_chip_shift.sdc"]
corners = ["shift_slow_1p08V_125C", "shift_typ_1p20V_25C", "shift_fast_1p32V_m40C"]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------
# The board drives every input as the specification's buffer does and
# loads every output with 10 pF.
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10000

# Ports idle in a mode: the scan ports in func and the functional
# ports in shift carry nothing, and are timed loosely on a clock of
# that mode.
[[timing.port]]
name     = ["SCAN_IN*"]
modes    = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["SCAN_OUT*"]
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name     = ["SAMP_I*", "SAMP_Q*", "SPI_CS_N", "SPI_MOSI"]
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["SPI_MISO", "IRQ", "TPULSE"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------
# Output pads into the board
# ------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pad_n11_spi_miso/pad", "u_pad_n12_irq/pad", "u_pad_n13_tpulse/pad",
          "u_pad_s04_scan_out0/pad", "u_pad_s06_scan_out1/pad", "u_pad_s08_scan_out2/pad",
          "u_pad_s12_scan_out3/pad", "u_pad_s14_scan_out4/pad", "u_pad_s16_scan_out5/pad",
          "u_pad_e06_scan_out6/pad", "u_pad_e08_scan_out7/pad", "u_pad_e10_scan_out8/pad",
          "u_pad_e12_scan_out9/pad", "u_pad_e14_scan_out10/pad", "u_pad_e16_scan_out11/pad"]
reason = "the 10 pF board load exceeds the pads' Liberty capacitance and transition limits, within their tables"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["RST_N"]
modes  = ["func"]
reason = "chip reset, released by the core block's own synchronisers, which its own sign-off checks"

[[crossing]]
scheme = "other"
from   = ["SCAN_IN"]
modes  = ["shift"]
reason = "each chain's input is timed on its own group's shift clock, which the other groups' clocks never capture"

# Scan inputs in func mode and the functional inputs in shift mode
# reach no register of their mode's view (the views hold SCAN_EN), so
# the entries that covered them on the single view of release 1.0 match
# no crossing and are gone (run chip-t).

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
# The grid is fed where each core supply pad's strap leaves the pad's
# own rail.
# The core block draws its own run's functional power, the larger of
# its two modes (run core-r: 44.19 mW func, 44.02 mW shift with the full
# loads), also in the shift variant
[power]

[power.sources]
VDD = [["TopMetal2",  289.00,  667.00], ["TopMetal2",  427.00, 2341.00],
       ["TopMetal2", 1015.00, 2341.00], ["TopMetal2", 2341.00,  589.00],
       ["TopMetal2",  385.75,  289.00], ["TopMetal2", 2237.00,  289.00]]
VSS = [["TopMetal2",  309.00,  409.00], ["TopMetal2",  309.00, 2086.00],
       ["TopMetal1",  721.00, 2321.00], ["TopMetal2", 2321.00,  387.00],
       ["TopMetal2", 2321.00, 2134.00], ["TopMetal1", 2031.00,  309.00]]

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------
[files]
synth = "$chip_work/results/ihp-sg13g2/veneer_chip/base/1_2_yosys.v"
odb   = "$chip_work/results/ihp-sg13g2/veneer_chip/base/6_final.odb"
gds   = "$chip_work/results/ihp-sg13g2/veneer_chip/base/6_4_fill.gds"
