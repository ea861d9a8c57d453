# ------------------------------------------------------------------
# veneer_core.toml   Core block sign-off configuration
# ------------------------------------------------------------------

# The IR check feeds the grid where the chip's core ring joins the
# strap ends (veneer_core.feeds.toml). Every TopMetal strap is a block
# pin, so without those sources each strap would be held at the supply
# along its whole length.
include = ["signoff/veneer_core.limits.toml", "signoff/veneer_core.feeds.toml"]
design  = "designs/veneer_core.json"

# Flow variant of the routed core
[vars]
variant = "eco5"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/veneer_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/veneer_core_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets at the core boundary
# ------------------------------------------------------------------
# Derived from the chip's budgets at its pads with the kit's pad
# Liberty, the chip route and each clock's mean arrival from its pad at
# the slow and fast corners (run core-s's routed base in run chip-r's
# chip), as the SDC of each mode states; the tighter corner's value
# stands. Every input is driven by an input pad and every output loads
# an output pad's c2p pin and up to 1 mm of chip route. The scan entries
# hold for all four groups.
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 250

[[timing.port]]
name     = ["SAMP_I*", "SAMP_Q*"]
modes    = ["func"]
input_ns = [0.27, 7.01]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = ["SPI_CS_N", "SPI_MOSI"]
modes    = ["func"]
input_ns = [-1.29, 19.46]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["SPI_MISO"]
modes     = ["func"]
output_ns = [2.47, 31.12]
load_ff   = 250

[[timing.port]]
name      = ["IRQ", "TPULSE"]
modes     = ["func"]
output_ns = [2.84, 2.84]
load_ff   = 250

[[timing.port]]
name     = ["SCAN_IN*"]
modes    = ["shift"]
input_ns = [-2.74, 14.81]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["SCAN_OUT*"]
modes     = ["shift"]
output_ns = [3.12, 23.57]
load_ff   = 250

# Ports idle in a mode: the scan ports in func and the functional
# ports in shift carry nothing, and are timed loosely on a clock of
# that mode.
[[timing.port]]
name     = ["SCAN_IN*"]
modes    = ["func"]
input_ns = [-2.83, 2.0]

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
# Crossings
# ------------------------------------------------------------------
# Synthesis merges the top bit of the write pointer's Gray code with
# the top bit of its binary count, so that register is listed too.
[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.wr_gray", "u_sample_fifo.rd_gray", "u_sample_fifo.wr_bin[3]"]
reason = "Gray-coded FIFO pointers, one bit changes per push or pop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.overflow_toggle", "u_sample_fifo.overflow_ack"]
reason = "FIFO overflow report, a toggle and its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.entry"]
reason = "FIFO words, read only behind the synchronised write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_spi_slave.req_toggle", "u_spi_slave.commit_toggle", "u_spi_slave.ack_toggle"]
reason = "SPI request, commit and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_spi_slave.held_write", "u_spi_slave.held_addr", "u_spi_slave.held_wdata"]
reason = "held SPI command, address and data, taken after the request toggle is synchronised"

[[crossing]]
scheme = "qualified"
from   = ["u_register_block.bus_rdata"]
reason = "read data held from the answer until the next request, loaded after the acknowledge toggle is synchronised"

[[crossing]]
scheme = "reset"
from   = ["u_register_block.samp_reset", "u_reset_control.u_samp_soft.armed"]
reason = "sample path soft reset, asserted one core edge after its request and released through the sample clock's synchroniser"

# The SPI clock stops between frames, so the SPI side leaves reset
# without a synchroniser; the host starts no frame until after RST_N
# has risen.
[[crossing]]
scheme = "other"
from   = ["RST_N"]
to     = ["u_spi_slave.*"]
modes  = ["func"]
reason = "SPI side reset released with the SPI clock stopped"

[[crossing]]
scheme = "reset"
from   = ["RST_N"]
modes  = ["func"]
reason = "chip reset, asserted at once and released by a synchroniser in each clock domain"

# ------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------
[[inserted]]
hold   = { SCAN_EN = 0 }
ports  = ["SCAN_IN*", "SCAN_OUT*"]
stage  = "layout"
reason = "scan flops replace plain ones after synthesis and the chains are stitched after placement"

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------
[files]
synth = "build/veneer_core/results/ihp-sg13g2/veneer_core/base/1_2_yosys.v"
odb   = "build/veneer_core/results/ihp-sg13g2/veneer_core/$variant/6_final.odb"
gds   = "build/veneer_core/results/ihp-sg13g2/veneer_core/$variant/6_final.gds"
