# ------------------------------------------------------------------
# Makefile   Veneer-Demod build, flow and sign-off
# ------------------------------------------------------------------
# Each level builds in build/<level>/ with OpenROAD-flow-scripts. A
# stage starts again when its own scripts change; ORFS itself restarts
# from the first stage whose inputs are newer than its result. Dates
# follow content: a tracked file whose content the build has seen
# before gets that date back (scripts/restore_dates.py).

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
NUM_CORES ?= 8
PYTHON    ?= python3

export FLOW_HOME PDK_ROOT

, := ,

RESTORED := $(shell $(PYTHON) scripts/restore_dates.py)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)

# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------
CORE_WORK    = $(CURDIR)/build/veneer_core
CORE_RESULTS = $(CORE_WORK)/results/ihp-sg13g2/veneer_core/base
CORE_ECO1    = $(CORE_WORK)/results/ihp-sg13g2/veneer_core/eco
CORE_ECO2    = $(CORE_WORK)/results/ihp-sg13g2/veneer_core/eco2
CORE_ECO3    = $(CORE_WORK)/results/ihp-sg13g2/veneer_core/eco3
CORE_ECO4    = $(CORE_WORK)/results/ihp-sg13g2/veneer_core/eco4
CORE_FINAL   = $(CORE_WORK)/results/ihp-sg13g2/veneer_core/eco5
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
CORE_CTS_INPUTS       = flow/scripts/cts_post.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_entry.tcl \
                        flow/scripts/scan_input_hold.tcl flow/scripts/layer_rc.tcl
# Synthesis settings live in the same file as the floorplan's, and ORFS
# does not track them
CORE_SYNTH_INPUTS     = flow/core/config.mk $(filter-out rtl/veneer_chip.sv,$(wildcard rtl/*.sv))
CHIP_FLOORPLAN_INPUTS = flow/chip/config.mk flow/chip/floorplan.tcl flow/chip/pdn.tcl \
                        flow/scripts/make_tracks.tcl

.PHONY: release targets all synth floorplan place global-place place-repair cts route base-final final eco eco2 eco3 eco4 eco5 abstract abstract-early timing pictures signoff-status release-core release-chip release-core-shift release-chip-shift \
        chip chip-synth chip-floorplan chip-route chip-final ci ci-flow check-floorplan early signoff antenna-core antenna-chip \
        clean-core clean-chip

all: signoff pictures

$(CORE_WORK)/stamps/synth: $(CORE_SYNTH_INPUTS)
	mkdir -p $(@D)
	$(CORE_FLOW) clean_synth
	touch $@

$(CORE_WORK)/stamps/floorplan: $(CORE_FLOORPLAN_INPUTS) $(CORE_WORK)/stamps/synth
	mkdir -p $(@D)
	$(CORE_FLOW) clean_floorplan clean_place
	touch $@

$(CORE_WORK)/stamps/place: $(CORE_PLACE_INPUTS) $(CORE_WORK)/stamps/floorplan
	mkdir -p $(@D)
	$(CORE_FLOW) clean_place
	touch $@

$(CORE_WORK)/stamps/cts: $(CORE_CTS_INPUTS) $(CORE_WORK)/stamps/place
	mkdir -p $(@D)
	$(CORE_FLOW) clean_cts
	touch $@

$(CHIP_WORK)/stamps/floorplan: $(CHIP_FLOORPLAN_INPUTS)
	mkdir -p $(@D)
	$(CHIP_FLOW) clean_floorplan
	touch $@

# ------------------------------------------------------------------
# Core
# ------------------------------------------------------------------
synth: $(CORE_WORK)/stamps/synth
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

cts: place $(CORE_WORK)/stamps/cts
	$(CORE_FLOW) cts

route: cts
	$(CORE_FLOW) route

final: eco5

# Timing ECO on the routed core in four rounds, variants 'eco', 'eco2',
# 'eco3' and 'eco4', then tie-cell sharing (variant 'eco5', the final
# core). Round one: sign-off's own
# parasitics of the routed base variant
# (one --only parasitics run); buffers after weak drivers of long nets
# and on the scan outputs, built in the database (flow/scripts/eco_edit.tcl,
# variant eco_edit); then slew and load repair, sizing, pin swaps and
# buffering for setup with a margin, hold buffers, and the touched nets
# routed again (flow/scripts/eco.tcl). Later rounds size cells alone,
# without pin swaps, on sign-off's SPEF.
# Sizing and swaps alone left -0.051 ns and four slew pins on run core-l.
ECO_BUFFERING     ?= 1
ECO_REPAIR_DESIGN ?= 1
ECO_SETUP_MARGIN  ?= 0.1
# Round one trims the shift groups' skew on sign-off's parasitics
# (flow/scripts/clock_skew_eco.tcl); round two sizes cells with slack
# to spare down before its setup repair, for area
ECO_CLOCK_SKEW    ?= 1
ECO_RECOVER_POWER ?= 100
ECO_SIGNOFF    = $(CURDIR)/build/signoff/veneer_core_base
BASE_RESULTS   = $(CORE_WORK)/results/ihp-sg13g2/veneer_core/base

ECO_SCRIPTS    = flow/scripts/eco.tcl flow/scripts/eco_edit.tcl flow/scripts/scan_input_hold.tcl \
                 flow/scripts/unrouted_nets.tcl flow/scripts/clock_skew_eco.tcl flow/scripts/clock_balance.tcl \
                 flow/scripts/density_fill_pre.tcl flow/scripts/density_fill_post.tcl flow/scripts/limit_drivers.tcl \
                 flow/scripts/metal2_notches.tcl flow/scripts/metal2_notches.py

# File targets from here on: the ECO and sign-off's extraction run again
# only when the routed base or the ECO's scripts change (route is phony,
# and ORFS itself leaves an unchanged result's date alone)
base-final: $(BASE_RESULTS)/6_final.odb

$(BASE_RESULTS)/6_final.odb: route
	$(CORE_FLOW) finish

$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef: $(BASE_RESULTS)/6_final.odb
	signoff run signoff/veneer_core.toml -D variant=base --only parasitics --out $(ECO_SIGNOFF)

eco: $(CORE_ECO1)/6_final.gds

$(CORE_ECO1)/6_final.gds: $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(ECO_SCRIPTS)
	$(CORE_FLOW) run FLOW_VARIANT=eco_edit RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_edit.tcl ECO_BASE=base \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SPEF_DIR=$(ECO_SIGNOFF)/parasitics ECO_CLOCK_SKEW=$(ECO_CLOCK_SKEW)
	$(CORE_FLOW) run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl ECO_BASE=eco_edit \
	  ECO_BUFFERING=$(ECO_BUFFERING) ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SPEF_DIR=$(ECO_SIGNOFF)/parasitics
	$(CORE_FLOW) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Rounds two and three (variants eco2 and eco3): sign-off's own
# parasitics of the round before, then eco_edit.tcl and eco.tcl again
# without buffering (sizing without pin swaps, slew, load and clock buffer
# fixes and hold buffers on sign-off's SPEF). On run core-m round two
# closed hold and the limit pins that round one left; on run core-n
# round three buffers an SRAM output that round two's hold buffer
# loaded past its limit.
ECO2_SIGNOFF = $(CURDIR)/build/signoff/veneer_core_eco
ECO3_SIGNOFF = $(CURDIR)/build/signoff/veneer_core_eco2

$(ECO2_SIGNOFF)/parasitics/slow_1p08V_125C.spef: $(CORE_ECO1)/6_final.gds
	signoff run signoff/veneer_core.toml -D variant=eco --only parasitics --out $(ECO2_SIGNOFF)

$(ECO3_SIGNOFF)/parasitics/slow_1p08V_125C.spef: $(CORE_ECO2)/6_final.gds
	signoff run signoff/veneer_core.toml -D variant=eco2 --only parasitics --out $(ECO3_SIGNOFF)

$(CORE_ECO3)/6_final.gds: $(ECO3_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(ECO_SCRIPTS)
	$(CORE_FLOW) run FLOW_VARIANT=eco3_edit RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_edit.tcl ECO_BASE=eco2 \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SPEF_DIR=$(ECO3_SIGNOFF)/parasitics
	$(CORE_FLOW) run FLOW_VARIANT=eco3 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl ECO_BASE=eco3_edit \
	  ECO_BUFFERING=0 ECO_REPAIR_DESIGN=0 \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SPEF_DIR=$(ECO3_SIGNOFF)/parasitics
	$(CORE_FLOW) FLOW_VARIANT=eco3 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(CORE_ECO2)/6_final.gds: $(ECO2_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(ECO_SCRIPTS)
	$(CORE_FLOW) run FLOW_VARIANT=eco2_edit RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_edit.tcl ECO_BASE=eco \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SPEF_DIR=$(ECO2_SIGNOFF)/parasitics
	$(CORE_FLOW) run FLOW_VARIANT=eco2 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl ECO_BASE=eco2_edit \
	  ECO_BUFFERING=0 ECO_REPAIR_DESIGN=0 ECO_RECOVER_POWER=$(ECO_RECOVER_POWER) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SPEF_DIR=$(ECO2_SIGNOFF)/parasitics
	$(CORE_FLOW) FLOW_VARIANT=eco2 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

eco2: $(CORE_ECO2)/6_final.gds

eco3: $(CORE_ECO3)/6_final.gds

# Round four (variant eco4): the same again on sign-off's
# SPEF of round three. On run core-o round three's repair ended at
# +0.096 ns in the timer, and sign-off read -0.053 ns at three endpoints
# after its 1,373 nets were routed again.
ECO4_SIGNOFF = $(CURDIR)/build/signoff/veneer_core_eco3

$(ECO4_SIGNOFF)/parasitics/slow_1p08V_125C.spef: $(CORE_ECO3)/6_final.gds
	signoff run signoff/veneer_core.toml -D variant=eco3 --only parasitics --out $(ECO4_SIGNOFF)

$(CORE_ECO4)/6_final.gds: $(ECO4_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(ECO_SCRIPTS)
	$(CORE_FLOW) run FLOW_VARIANT=eco4_edit RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_edit.tcl ECO_BASE=eco3 \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SPEF_DIR=$(ECO4_SIGNOFF)/parasitics
	$(CORE_FLOW) run FLOW_VARIANT=eco4 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl ECO_BASE=eco4_edit \
	  ECO_BUFFERING=0 ECO_REPAIR_DESIGN=0 \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SPEF_DIR=$(ECO4_SIGNOFF)/parasitics
	$(CORE_FLOW) FLOW_VARIANT=eco4 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

eco4: $(CORE_ECO4)/6_final.gds

# Tie-cell sharing (variant eco5, the final core): each tie cell takes
# over its neighbours' loads within 40 um, up to six, and the emptied tie
# cells go (flow/scripts/eco_ties.tcl). The flow's tie repair gives each
# constant pin a cell of its own: 1,386 on run core-q's core, 10,059 um2,
# which with the frequency loop's stage-3 register put the core at
# 53.02% against the specification's 53%. The same round gives a diode
# to each block input load and SRAM input that the ECO's buffers left
# without one (flow/scripts/input_diodes.tcl), and a buffer to each SRAM
# output within 5% of its load limit on sign-off's own parasitics of
# round four (flow/scripts/macro_output_buffers.tcl): an SRAM output
# cannot be sized, and round four left one at 65.0 fF against 64 fF on
# run core-y. Only the new cells move and only the tie, diode and
# buffered nets are routed again.
ECO_TIE_SCRIPTS = flow/scripts/eco_ties.tcl flow/scripts/unrouted_nets.tcl flow/scripts/input_diodes.tcl \
                  flow/scripts/macro_output_buffers.tcl
ECO5_SIGNOFF    = $(CURDIR)/build/signoff/veneer_core_eco4

$(ECO5_SIGNOFF)/parasitics/slow_1p08V_125C.spef: $(CORE_ECO4)/6_final.gds
	signoff run signoff/veneer_core.toml -D variant=eco4 --only parasitics --out $(ECO5_SIGNOFF)

$(CORE_FINAL)/6_final.gds: $(ECO5_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(ECO_TIE_SCRIPTS)
	$(CORE_FLOW) run FLOW_VARIANT=eco5 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_ties.tcl ECO_BASE=eco4 \
	  ECO_SPEF_DIR=$(ECO5_SIGNOFF)/parasitics
	$(CORE_FLOW) FLOW_VARIANT=eco5 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

eco5: $(CORE_FINAL)/6_final.gds

# Views of the core for the chip: the abstract LEF and one Liberty
# view per mode and corner, each in a session of its own, from the
# mode's sign-off SDC with the test controls held and from sign-off's
# own parasitics of the final core at that corner; then the func and
# shift views of the typical corner merged into veneer_core_typ.lib,
# which the chip's sign-off reads at that corner (signoff/veneer_chip.toml).
ABSTRACT_ODB     ?= $(CORE_FINAL)/6_final.odb
ABSTRACT_SIGNOFF  = $(CURDIR)/build/signoff/veneer_core_final
WRITE_ABSTRACT = for mode in func shift; do for corner in slow fast typ; do \
	  $(CORE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl \
	    ABSTRACT_ODB=$(1) ABSTRACT_SPEF_DIR=$(2) ABSTRACT_MODE=$$mode \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(3) RUN_LOG_NAME_STEM=abstract_$${mode}_$$corner || exit 1; \
	done; done; \
	$(PYTHON) flow/scripts/merge_views.py --func $(3)/veneer_core_func_typ.lib --shift $(3)/veneer_core_shift_typ.lib \
	  --name veneer_core_typ --out $(3)/veneer_core_typ.lib

# The chip's build takes the views before the core's full sign-off run
# ends, so sign-off's parasitics of the final core come from a run of
# their own
$(ABSTRACT_SIGNOFF)/parasitics/slow_1p08V_125C.spef: $(CORE_FINAL)/6_final.gds
	signoff run signoff/veneer_core.toml --only parasitics --out $(ABSTRACT_SIGNOFF)

abstract: final $(ABSTRACT_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	$(call WRITE_ABSTRACT,$(ABSTRACT_ODB),$(ABSTRACT_SIGNOFF)/parasitics,$(CORE_FINAL))

# Views of the globally placed core, on which the chip's early checks
# in CI start, with placement estimates for parasitics
abstract-early: global-place
	$(call WRITE_ABSTRACT,$(CORE_RESULTS)/3_3_place_gp.odb,,$(CORE_RESULTS))

CHIP_ABSTRACT ?= abstract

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
# The chip reads the core through a copy of its abstract LEF that
# carries the block pins' antenna areas (core_view.py).
CHIP_CORE   ?= $(CORE_FINAL)
CHIP_VIEW    = $(CHIP_WORK)/core_view
CORE_ODB     = $(firstword $(wildcard $(CHIP_CORE)/6_final.odb $(CHIP_CORE)/4_cts.odb $(CHIP_CORE)/3_3_place_gp.odb))
CHIP_FLOW   += CORE_RESULTS=$(CHIP_CORE) CORE_VIEW=$(CHIP_VIEW)
KIT_KLAYOUT  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CHIP_DIE     = 2630
CHIP_FLOORPLAN_INPUTS += flow/chip/pdn_straps.tcl $(CHIP_VIEW)/veneer_core.lef

$(CHIP_VIEW)/veneer_core.lef: $(CHIP_CORE)/veneer_core.lef flow/chip/core_view.py
	mkdir -p $(@D)
	CORE_ODB=$(CORE_ODB) CORE_LEF=$< VIEW_LEF=$@ openroad -python -no_init flow/chip/core_view.py

$(CHIP_CORE)/veneer_core.lef: $(CHIP_ABSTRACT)

chip-synth: $(CHIP_ABSTRACT) $(CHIP_VIEW)/veneer_core.lef
	$(CHIP_FLOW) synth

chip-floorplan: $(CHIP_WORK)/stamps/floorplan $(CHIP_ABSTRACT) $(CHIP_VIEW)/veneer_core.lef
	$(CHIP_FLOW) floorplan

chip-route: chip-floorplan
	$(CHIP_FLOW) route

chip-final: chip-route
	$(CHIP_FLOW) finish

# Seal ring and fill by the kit's scripts, Activ and GatPoly fill by
# an own script that runs in seconds
KIT_SCRIPT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts
$(CHIP_RESULTS)/6_4_fill.gds: chip-final flow/chip/active_fill.py
	$(KIT_SCRIPT)/sealring.py -rd width=$(CHIP_DIE) -rd height=$(CHIP_DIE) \
	  -rd input=$(CHIP_RESULTS)/6_final.gds -rd output=$(CHIP_RESULTS)/6_2_seal.gds
	$(KIT_SCRIPT)/filler.py -rd output_file=$(CHIP_RESULTS)/6_3_fill_metal.gds -rd no_activ \
	  $(CHIP_RESULTS)/6_2_seal.gds
	klayout -b -r flow/chip/active_fill.py -rd input=$(CHIP_RESULTS)/6_3_fill_metal.gds -rd output=$@

chip: $(CHIP_RESULTS)/6_4_fill.gds

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
pictures: chip
	klayout -zz -r flow/scripts/gds_picture.py -rd gds=$(CHIP_RESULTS)/6_4_fill.gds -rd png=runs/veneer_chip.png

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

early: global-place
	$(MAKE) --no-print-directory chip-synth CHIP_ABSTRACT=abstract-early CHIP_CORE=$(CORE_RESULTS)
	signoff run signoff/veneer_core.toml --early $(CORE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/veneer_chip.toml --early $(CHIP_RESULTS)/1_2_yosys.v \
	  -D core_results=build/veneer_core/results/ihp-sg13g2/veneer_core/base

# Sign-off of both levels: every check at each level, in the functional
# configuration and in the shift workload's, then the project's own
# scripts on the signed-off views (targets, flat timing, IR at 1.25
# times each mode's power, the gate-level shift and BIST simulations of
# the final core and of the chip through its pads, the antenna deck on
# each level's GDS).
# The core's runs start once its views are written, beside the chip's
# build, which takes those views as they stand (CHIP_ABSTRACT empty) and
# does not revisit the core's stages. The chip's runs take the core as a
# black box from the core's report, so they follow the core's. Every
# step runs, and the recipe fails at the end when a step fails.
# build/signoff/status.txt lists each step's exit status.
# A sign-off run passes only on its SIGNOFF PASS line, because signoff
# exits 0 on SIGNOFF OPEN (misses on the pending list) and PARTIAL as
# well; any other verdict is written to the status as 'verdict'.
SIGNOFF_STATUS = build/signoff/status.txt
SIGNOFF_LOGS   = build/signoff/logs
SIGNOFF_STEPS  = 14
CHIP_FINAL     = $(CHIP_RESULTS)
TARGET_ARGS    = --core-odb $(CORE_FINAL)/6_final.odb --core-signoff build/signoff/veneer_core \
                 --chip-odb $(CHIP_FINAL)/6_final.odb --chip-signoff build/signoff/veneer_chip \
                 --core-logs "$$(echo $(CORE_WORK)/logs/ihp-sg13g2/veneer_core/base/*.log)"
step = ( $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo "$(1) $$?" >> $(SIGNOFF_STATUS) )
verdict = ( signoff run $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep '^SIGNOFF ' $(SIGNOFF_LOGS)/$(1).log | tail -n 1 | grep -q '^SIGNOFF PASS '; \
	  then echo "$(1) 0"; else echo "$(1) verdict $$code"; fi >> $(SIGNOFF_STATUS) )

signoff: abstract
	mkdir -p $(SIGNOFF_LOGS)
	rm -f $(SIGNOFF_STATUS)
	$(call step,chip_build,$(MAKE) --no-print-directory chip CHIP_ABSTRACT=) & chip_build=$$!; \
	$(call step,scan_shift_sim,scripts/scan_shift_sim.sh --netlist $(CORE_FINAL)/6_final.v --chains $(CORE_RESULTS)/scan_chains.tsv) & \
	$(call step,bist_netlist_sim,scripts/bist_netlist_sim.sh --netlist $(CORE_FINAL)/6_final.v --fault all) & \
	$(call step,soft_reset_proof,scripts/soft_reset_proof.sh --out build/proof/soft_reset) & \
	$(call verdict,veneer_core_shift,signoff/veneer_core_shift.toml --record) & \
	$(call step,core_antenna_gds,$(MAKE) --no-print-directory antenna-core) & \
	$(call verdict,veneer_core,signoff/veneer_core.toml --record) ; \
	wait $$chip_build; \
	$(call step,chip_antenna_gds,$(MAKE) --no-print-directory antenna-chip) & \
	$(call step,chip_scan_sim,scripts/chip_scan_sim.sh --netlist $(CHIP_FINAL)/6_final.v --core-netlist $(CORE_FINAL)/6_final.v --chains $(CORE_RESULTS)/scan_chains.tsv) & \
	$(call step,chip_bist_sim,scripts/chip_bist_sim.sh --netlist $(CHIP_FINAL)/6_final.v --core-netlist $(CORE_FINAL)/6_final.v --fault all) & \
	$(call step,ir_reports,$(MAKE) --no-print-directory ir-reports) & \
	$(call verdict,veneer_chip_shift,signoff/veneer_chip_shift.toml --record) & \
	$(call verdict,veneer_chip,signoff/veneer_chip.toml --record) ; \
	$(call step,targets,scripts/targets/run_targets.sh $(TARGET_ARGS) --only skew$(,)clear$(,)insertion$(,)area$(,)flat --out build/targets/run) ; \
	wait
	$(MAKE) --no-print-directory signoff-status

# The kit's antenna deck on the final GDS of each level, with a diode
# counted on a layer only where the metal up to it joins the gate
# (scripts/antenna_gds.py); it sees the gates and wires inside the SRAMs
antenna-core:
	$(PYTHON) scripts/antenna_gds.py --gds $(CORE_FINAL)/6_final.gds --top veneer_core \
	  --out build/antenna/veneer_core --threads 2

antenna-chip:
	$(PYTHON) scripts/antenna_gds.py --gds $(CHIP_RESULTS)/6_4_fill.gds --top veneer_chip \
	  --out build/antenna/veneer_chip --threads 2

# The verdict of make signoff, from its status and logs alone
signoff-status:
	cat $(SIGNOFF_STATUS)
	for name in `awk '{print $$1}' $(SIGNOFF_STATUS)`; do grep -H "^SIGNOFF " $(SIGNOFF_LOGS)/$$name.log; done || true
	test `wc -l < $(SIGNOFF_STATUS)` -eq $(SIGNOFF_STEPS)
	! awk '$$2 != 0 {bad = 1} END {exit !bad}' $(SIGNOFF_STATUS)

# Release runs of both levels in both configurations after make
# signoff, side by side, each in a folder of its own. signoff refuses
# --record with --release, and the chip's runs read the core's report
# of make signoff, not the release run's. Each must print SIGNOFF PASS.
# The shift configurations are full runs too, so each has a row of its
# own in runs/signoff.csv, written by make signoff's --record runs (run
# core-t: without it, 'record' failed with no row for veneer_core_shift).
RELEASE_STATUS = build/signoff/release_status.txt

release:
	mkdir -p $(SIGNOFF_LOGS)
	rm -f $(RELEASE_STATUS)
	$(MAKE) --no-print-directory SIGNOFF_STATUS=$(RELEASE_STATUS) release-core release-chip \
	  release-core-shift release-chip-shift -j 4
	$(MAKE) --no-print-directory SIGNOFF_STATUS=$(RELEASE_STATUS) SIGNOFF_STEPS=4 signoff-status

release-core:
	$(call verdict,release_veneer_core,signoff/veneer_core.toml --release --out build/signoff/release_veneer_core)

release-chip:
	$(call verdict,release_veneer_chip,signoff/veneer_chip.toml --release --out build/signoff/release_veneer_chip)

release-core-shift:
	$(call verdict,release_veneer_core_shift,signoff/veneer_core_shift.toml --release --out build/signoff/release_veneer_core_shift)

release-chip-shift:
	$(call verdict,release_veneer_chip_shift,signoff/veneer_chip_shift.toml --release --out build/signoff/release_veneer_chip_shift)

# The project's own targets alone, on views that sign-off has written
targets:
	scripts/targets/run_targets.sh $(TARGET_ARGS)

clean-core:
	rm -rf $(CORE_WORK)

clean-chip:
	rm -rf $(CHIP_WORK)

# ------------------------------------------------------------------
# IR reports and hand-off views
# ------------------------------------------------------------------
include flow/ir.mk
include flow/handoff.mk
