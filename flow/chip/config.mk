# ------------------------------------------------------------------
# config.mk   Chip flow settings
# ------------------------------------------------------------------

export CHIP_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(CHIP_DIR)/../..)
SCRIPT_DIR         := $(PROJECT_DIR)/flow/scripts
CORE_RESULTS       ?= $(PROJECT_DIR)/build/veneer_core/results/ihp-sg13g2/veneer_core/eco
CORE_VIEW          ?= $(PROJECT_DIR)/build/veneer_chip/core_view

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = veneer_chip
export DESIGN_NICKNAME = veneer_chip

# ------------------------------------------------------------------
# Core block
# ------------------------------------------------------------------
# The core is a hardened block, read by its abstract: the LEF gives
# its outline, pins and obstructions, the Liberty its ports and arcs.
# The LEF is a copy with the antenna areas of the block's pins
# (core_view.py). The flow times the functional mode alone, so it
# reads the functional view.
export ADDITIONAL_LEFS  = $(CORE_VIEW)/veneer_core.lef
export ADDITIONAL_LIBS  = $(CORE_RESULTS)/veneer_core_func_typ.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# The routed core's GDS is merged once it exists. Until then the block
# stands in the chip's GDS as an empty cell.
CORE_GDS = $(wildcard $(CORE_RESULTS)/6_final.gds)
ifneq ($(CORE_GDS),)
export ADDITIONAL_GDS = $(CORE_GDS)
else
override GDS_ALLOW_EMPTY := veneer_core|RM_IHPSG13_\dP_BITKIT_16x2_.*
export GDS_ALLOW_EMPTY
endif

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
export SDC_FILE               = $(PROJECT_DIR)/constraints/veneer_chip_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7300

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
export VERILOG_FILES      = $(PROJECT_DIR)/rtl/veneer_chip.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# Pads are placed by name only; synthesis must never use one as a
# buffer, and ports are not buffered behind them.
export DONT_USE_CELLS    += sg13g2_IOPad*
export DONT_BUFFER_PORTS  = 1

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# From the edge in: seal ring offset 70, bond pads 70, pads 180, then
# the 60 um channel for the core ring around the core block.
export CORE_EDGE      = 1870
export RING_CHANNEL   = 60
export PAD_DEPTH      = 320
export DIE_EDGE      := $(shell echo "$(CORE_EDGE) + 2 * ($(PAD_DEPTH) + $(RING_CHANNEL))" | bc)
export DIE_AREA       = 0 0 $(DIE_EDGE) $(DIE_EDGE)

# The chip's core area is the core block with 6 um to spare, so that
# the core ring falls in the rest of the channel around it.
CORE_LOW             := $(shell echo "$(PAD_DEPTH) + $(RING_CHANNEL) - 6" | bc)
CORE_HIGH            := $(shell echo "$(DIE_EDGE) - $(CORE_LOW)" | bc)
export CORE_AREA      = $(CORE_LOW) $(CORE_LOW) $(CORE_HIGH) $(CORE_HIGH)

export MACRO_PLACE_HALO = 2 2
export MAKE_TRACKS   = $(SCRIPT_DIR)/make_tracks.tcl
export FOOTPRINT_TCL = $(CHIP_DIR)/floorplan.tcl
export PDN_TCL       = $(CHIP_DIR)/pdn.tcl
export POST_PDN_TCL  = $(CHIP_DIR)/pdn_straps.tcl

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The chip adds no cells: its paths are the pads and the chip route,
# and their budgets are met inside the core block. Repair after the
# tree and after global routing is left out, since no row could take
# a buffer.
export SKIP_CTS_REPAIR_TIMING  = 1
export SKIP_INCREMENTAL_REPAIR = 1

# No standard cells at this level. The only free rows are the slivers
# between the core block and the core area's edge, under the core ring,
# where filler would have no supply.
export FILL_CELLS =
