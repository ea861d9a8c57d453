# ------------------------------------------------------------------
# Makefile   Veneer-Demod build, flow and sign-off
# ------------------------------------------------------------------
# Each level builds in build/<level>/ with OpenROAD-flow-scripts. A
# stage starts again when its own scripts change; ORFS itself restarts
# from the first stage whose inputs are newer than its result.

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
NUM_CORES ?= 8
PYTHON    ?= python3

export FLOW_HOME PDK_ROOT

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)

# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------
CORE_WORK    = $(CURDIR)/build/veneer_core
CORE_RESULTS = $(CORE_WORK)/results/ihp-sg13g2/veneer_core/base
CORE_FLOW    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/core/config.mk WORK_HOME=$(CORE_WORK)

CHIP_WORK    = $(CURDIR)/build/veneer_chip
CHIP_RESULTS = $(CHIP_WORK)/results/ihp-sg13g2/veneer_chip/base
CHIP_FLOW    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/chip/config.mk WORK_HOME=$(CHIP_WORK)

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------
# Scripts that ORFS does not track; a change restarts their stage.
CORE_FLOORPLAN_INPUTS = flow/core/config.mk flow/core/plan.tcl flow/core/floorplan.tcl \
                        flow/core/macro_place.tcl flow/core/rows.tcl flow/core/pdn.tcl \
                        flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl \
                        flow/scripts/scan_replace.tcl
CORE_PLACE_INPUTS     = flow/scripts/global_place_post.tcl flow/scripts/scan_order.py \
                        flow/scripts/flow_checks.tcl constraints/veneer_core_shift.sdc
CHIP_FLOORPLAN_INPUTS = flow/chip/config.mk flow/chip/floorplan.tcl flow/chip/pdn.tcl \
                        flow/scripts/make_tracks.tcl

.PHONY: all synth floorplan place global-place place-repair cts route final abstract timing pictures \
        chip chip-synth chip-floorplan ci ci-flow check-floorplan early signoff \
        clean-core clean-chip

all: place chip pictures

$(CORE_WORK)/stamps/floorplan: $(CORE_FLOORPLAN_INPUTS)
	mkdir -p $(@D)
	$(CORE_FLOW) clean_floorplan clean_place
	touch $@

$(CORE_WORK)/stamps/place: $(CORE_PLACE_INPUTS) $(CORE_WORK)/stamps/floorplan
	mkdir -p $(@D)
	$(CORE_FLOW) clean_place
	touch $@

$(CHIP_WORK)/stamps/floorplan: $(CHIP_FLOORPLAN_INPUTS)
	mkdir -p $(@D)
	$(CHIP_FLOW) clean_floorplan
	touch $@

# ------------------------------------------------------------------
# Core
# ------------------------------------------------------------------
synth:
	$(CORE_FLOW) synth

floorplan: $(CORE_WORK)/stamps/floorplan
	$(CORE_FLOW) floorplan

global-place: $(CORE_WORK)/stamps/place
	$(CORE_FLOW) $(CORE_RESULTS)/3_3_place_gp.odb

place: $(CORE_WORK)/stamps/place
	$(CORE_FLOW) place

# Setup repair on the placed core, for the placed slack only; the
# clock tree starts from 3_place.odb and repairs again.
place-repair: place
	$(CORE_FLOW) place_repair_timing

cts: place
	$(CORE_FLOW) cts

route: cts
	$(CORE_FLOW) route

final: route
	$(CORE_FLOW) finish

# The chip needs the core's outline, pins and obstructions; a view of
# the globally placed core serves until the routed one exists. Each
# corner's timing view is written in a session of its own.
ABSTRACT_SOURCE ?= 3_3_place_gp
abstract: global-place
	$(CORE_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --config flow/core/config.mk \
	  --odb $(CORE_RESULTS)/3_3_place_gp.odb --chains $(CORE_RESULTS)/scan_chains.tsv

# Placed slack per mode and corner, with the test controls held as in
# sign-off: build/veneer_core/timing_MODE_CORNER.txt
TIMING_ODB ?= $(CORE_RESULTS)/3_6_place_repair_timing.odb
timing: place-repair
	for mode in func shift; do for corner in slow fast; do \
	  $(CORE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl TEST_CONTROLS_FREE=0 \
	    REPORT_ODB=$(TIMING_ODB) REPORT_CORNER=$$corner \
	    REPORT_SDC=$(CURDIR)/constraints/veneer_core_$$mode.sdc \
	    REPORT_OUT=$(CORE_WORK)/timing_$${mode}_$$corner.txt || exit 1; \
	done; done

# ------------------------------------------------------------------
# Chip
# ------------------------------------------------------------------
chip-synth: abstract
	$(CHIP_FLOW) synth

chip-floorplan: $(CHIP_WORK)/stamps/floorplan abstract
	$(CHIP_FLOW) floorplan

chip: chip-floorplan

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
pictures: place chip-floorplan
	BOXES_ODB=$(CORE_RESULTS)/3_place.odb BOXES_OUT=$(CORE_WORK)/boxes.txt \
	  openroad -threads 1 -exit flow/scripts/layout_boxes.tcl
	klayout -zz -r flow/scripts/layout_picture.py -rd boxes=$(CORE_WORK)/boxes.txt -rd png=runs/veneer_core.png
	BOXES_ODB=$(CHIP_RESULTS)/2_floorplan.odb BOXES_OUT=$(CHIP_WORK)/boxes.txt \
	  openroad -threads 1 -exit flow/scripts/layout_boxes.tcl
	klayout -zz -r flow/scripts/layout_picture.py -rd boxes=$(CHIP_WORK)/boxes.txt -rd png=runs/veneer_chip.png

# ------------------------------------------------------------------
# Checks and sign-off
# ------------------------------------------------------------------
# Every landing: model, vectors, bench and mutants at both levels, the
# four-state check, the core through global placement and early sign-off
ci:
	scripts/ci_checks.sh

# CI: the core through global placement, held to its floorplan
ci-flow: global-place
	$(MAKE) --no-print-directory check-floorplan

early: global-place chip-synth
	signoff run signoff/veneer_core.toml --early $(CORE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/veneer_chip.toml --early $(CHIP_RESULTS)/1_2_yosys.v

signoff: final
	signoff run signoff/veneer_core.toml
	signoff run signoff/veneer_chip.toml

clean-core:
	rm -rf $(CORE_WORK)

clean-chip:
	rm -rf $(CHIP_WORK)
