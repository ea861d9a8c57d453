# ------------------------------------------------------------------
# config.mk   Core block flow settings
# ------------------------------------------------------------------

export CORE_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(CORE_DIR)/../..)
SCRIPT_DIR         := $(PROJECT_DIR)/flow/scripts
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LIB_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = veneer_core
export DESIGN_NICKNAME = veneer_core

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# The pad views belong to the chip level only
export LOAD_ADDITIONAL_FILES = 0

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(KIT_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(ADDITIONAL_LIBS)
export LIB_FILES      = $(TYP_LIB_FILES)

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# The flow times with TEST_MODE and SCAN_EN free (see the SDC)
export SDC_FILE              = $(PROJECT_DIR)/constraints/veneer_core_func.sdc
export TEST_CONTROLS_FREE    = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# The chip top and its pads are not part of this block
export VERILOG_FILES       = $(filter-out %/veneer_chip.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 1
export REMOVE_ABC_BUFFERS  = 1

# The area script mapped the bank update's 24-bit saturating add into
# a 38-cell NAND/NOR carry chain, the worst path of run core-m; the
# speed script maps it in 18, for 61,206 cells against 70,460 and 1.3%
# more area, and met timing at global route where the area script
# ended at -0.114 ns (run core-n trials)
export ABC_AREA            = 0

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# Core edge from the first synthesis at six channels
# (flow/scripts/core_edge.py): 10,117 flops and 1,148,451 um2 of cells
# with scan, grown by 17.5% for tree and repair, plus 438,631 um2 of
# SRAM, at 53% of the core less the keep-out, give 1863 um.
export CORE_EDGE   = 1870
export DIE_AREA    = 0 0 $(CORE_EDGE) $(CORE_EDGE)

# The rows start one row inside the north and south edges, so that the
# pins there leave room for the rail vias in the central channels.
export CORE_AREA   = 0 3.78 $(CORE_EDGE) $(shell echo "$(CORE_EDGE) - 3.78" | bc)
export TARGET_UTILISATION = 53
export CELL_GROWTH        = 1.175

# Plan rules: the keep-out is a sixth of the edge in the north-east
# corner; the SRAM rows leave a channel down the middle; the product
# banks and the unit between them form an island east of it.
export CHANNEL_WIDTH = 84
export ISLAND_HEIGHT = 350
export MACRO_GAP     = 48
export MACRO_HALO    = 10

# Pins in the order of their pads along each side
export PINS_WEST          = SAMP_I[0] SAMP_I[1] SAMP_I[2] SAMP_I[3] SAMP_CLK \
                            SAMP_Q[0] SAMP_Q[1] SAMP_Q[2] SAMP_Q[3]
export PINS_NORTH_CHANNEL = CLK
export PINS_NORTH_WINDOW  = RST_N SPI_SCK SPI_CS_N SPI_MOSI SPI_MISO IRQ TPULSE
export PINS_SOUTH_CHANNEL = SCAN_IN[0] SCAN_OUT[0] SCAN_IN[1] SCAN_OUT[1] \
                            SCAN_IN[2] SCAN_OUT[2] TEST_CLK SCAN_EN \
                            SCAN_IN[3] SCAN_OUT[3] SCAN_IN[4] SCAN_OUT[4] \
                            SCAN_IN[5] SCAN_OUT[5]
export PINS_EAST          = TEST_MODE SCAN_IN[6] SCAN_OUT[6] SCAN_IN[7] SCAN_OUT[7] \
                            SCAN_IN[8] SCAN_OUT[8] SCAN_IN[9] SCAN_OUT[9] \
                            SCAN_IN[10] SCAN_OUT[10] SCAN_IN[11] SCAN_OUT[11]

export MAKE_TRACKS         = $(SCRIPT_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(SCRIPT_DIR)/fastroute.tcl
export FOOTPRINT_TCL       = $(CORE_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(SCRIPT_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(CORE_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(CORE_DIR)/rows.tcl
export PDN_TCL             = $(CORE_DIR)/pdn.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# Timing-driven placement stays off, as the scan flops swapped in at
# the floorplan need on this kit.
export PLACE_DENSITY               = 0.60
export GPL_TIMING_DRIVEN           = 0
export GPL_ROUTABILITY_DRIVEN      = 1
export POST_GLOBAL_PLACE_TCL       = $(SCRIPT_DIR)/global_place_post.tcl
export SCAN_ORDER_PY               = $(SCRIPT_DIR)/scan_order.py
export SCAN_CHAINS                 = 12
export SCAN_GROUPS                 = 4

# Checks at the end of global placement, on both modes' constraints
export FLOW_CHECKS_TCL = $(SCRIPT_DIR)/flow_checks.tcl
export FLOW_CHECK_SDC  = $(PROJECT_DIR)/constraints/veneer_core_func.sdc \
                         $(PROJECT_DIR)/constraints/veneer_core_shift.sdc

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too. Timing repair after
# the tree waits for the constraints to be read again, and the group
# trees are balanced first (cts_post.tcl, clock_balance.tcl).
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 200

# sg13g2_buf_16 trees took 136,000 um2 and broke the utilisation
# target (run core-h); sg13g2_buf_8 routed clean at half the area
export CTS_BUF_LIST           = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SCRIPT_DIR)/cts_post.tcl
export FLOW_SDC               = $(SDC_FILE)

# ------------------------------------------------------------------
# Repair and routing
# ------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export LAYER_PARASITICS_FILE = $(SCRIPT_DIR)/layer_rc.tcl
export MAX_ROUTING_LAYER = Metal5
export HOLD_SLACK_MARGIN  = 0.08
export SETUP_SLACK_MARGIN = 0.05

# Routed decode nets came out over the slow corner's slew and load
# limits that repair had met on estimates (run core-h)
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
export TNS_END_PERCENT   = 100
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPT_DIR)/global_route_pre.tcl

# Filler only after routing; decap cells are left out of the fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Metal fill of the block, Metal1 to Metal5 (fill.json): the chip's
# density rules fail without it over the core (run chip-k: Metal2 to
# Metal5 under 25% in 800 um windows, Metal2 under 35% over the die).
# Shapes of 1 to 5 um, 0.42 um apart and from other metal; Metal5 in
# 2 um squares 0.8 um apart, under the 60% global limit (1.2 um apart
# left one 800 um window at 23.8%, run chip-l). Fill keeps 1 um from
# the block's edge, where the chip's wires meet its pins (M3Fil.c).
# The platform names its own rules after this file is read, so they
# come in through a hook.
export USE_FILL             = 1
export CORE_FILL_CONFIG     = $(CORE_DIR)/fill.json
export PRE_DENSITY_FILL_TCL = $(SCRIPT_DIR)/density_fill_pre.tcl

# The test mode input selects the clock ahead of the port budgets'
# reference pins, where the stock metrics' path reports do not end
export SKIP_REPORT_METRICS = 1
