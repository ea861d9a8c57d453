# ------------------------------------------------------------------
# handoff.mk   Hand-off views of the core and the chip
# ------------------------------------------------------------------
# Included by the Makefile after its level definitions. The views are
# taken from the final databases and the sign-off folders as they
# stand, and nothing is rebuilt here: make signoff builds them, and a
# missing or stale input stops the hand-off.

ifndef CORE_FINAL
$(error flow/handoff.mk: include it after the Makefile's level definitions)
endif

.PHONY: handoff handoff-inputs handoff-views handoff-ir

HANDOFF      = $(CURDIR)/build/handoff
HANDOFF_CORE = $(HANDOFF)/veneer_core
HANDOFF_CHIP = $(HANDOFF)/veneer_chip
HANDOFF_LOGS = $(HANDOFF)/logs

# The IR reports are written by make ir-reports (flow/ir.mk). With
# HANDOFF_IR left empty, that run is left out and IR_REPORTS is taken
# as it stands.
IR_REPORTS  ?= $(CURDIR)/build/ir_reports
HANDOFF_IR  ?= ir-reports

HANDOFF_CORE_SIGNOFF = $(CURDIR)/build/signoff/veneer_core
HANDOFF_CHIP_SIGNOFF = $(CURDIR)/build/signoff/veneer_chip

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------
HANDOFF_CORNERS = slow typ fast

HANDOFF_PVT_slow      = slow_1p08V_125C
HANDOFF_PVT_typ       = typ_1p20V_25C
HANDOFF_PVT_fast      = fast_1p32V_m40C
HANDOFF_SRAM_PVT_slow = slow_1p08V_125C
HANDOFF_SRAM_PVT_typ  = typ_1p20V_25C
HANDOFF_SRAM_PVT_fast = fast_1p32V_m55C
HANDOFF_IO_PVT_slow   = slow_1p08V_3p0V_125C
HANDOFF_IO_PVT_typ    = typ_1p2V_3p3V_25C
HANDOFF_IO_PVT_fast   = fast_1p32V_3p6V_m40C

HANDOFF_KIT_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_IO_LIB   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
HANDOFF_SRAMS    = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

handoff_core_libs = $(HANDOFF_KIT_LIB)/sg13g2_stdcell_$(HANDOFF_PVT_$(1)).lib \
                    $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_LIB)/$(sram)_$(HANDOFF_SRAM_PVT_$(1)).lib)
# The chip reads the core's view of the same mode: $(1) corner, $(2) mode
handoff_chip_libs = $(HANDOFF_KIT_LIB)/sg13g2_stdcell_$(HANDOFF_PVT_$(1)).lib \
                    $(HANDOFF_IO_LIB)/sg13g2_io_$(HANDOFF_IO_PVT_$(1)).lib \
                    $(CORE_FINAL)/veneer_core_$(2)_$(1).lib

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
HANDOFF_CORE_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CORE_SIGNOFF)/parasitics/$(HANDOFF_PVT_$(corner)).spef)
HANDOFF_CHIP_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHIP_SIGNOFF)/parasitics/$(HANDOFF_PVT_$(corner)).spef)
HANDOFF_MODES      = func shift
HANDOFF_CORE_LIBS  = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(CORE_FINAL)/veneer_core_$(mode)_$(corner).lib))

# Each Liberty view is handed off under its mode and the kit's corner
# name (veneer_core_shift_fast_1p32V_m40C.lib), as source:copy pairs
HANDOFF_CORE_LIB_COPIES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                            $(CORE_FINAL)/veneer_core_$(mode)_$(corner).lib:$(HANDOFF_CORE)/veneer_core_$(mode)_$(HANDOFF_PVT_$(corner)).lib))

HANDOFF_INPUTS = $(CHIP_RESULTS)/6_4_fill.gds $(CHIP_RESULTS)/6_final.odb $(CHIP_RESULTS)/6_final.v \
                 $(CORE_FINAL)/6_final.gds $(CORE_FINAL)/6_final.odb $(CORE_FINAL)/6_final.v \
                 $(CORE_FINAL)/veneer_core.lef $(HANDOFF_CORE_LIBS) $(CORE_RESULTS)/scan_chains.tsv \
                 $(HANDOFF_CORE_SPEFS) $(HANDOFF_CHIP_SPEFS)

# Each input must exist and be newer than the database that it is
# made from, so that no view of an earlier database is handed off
handoff_newer = test $(1) -nt $(2) || { echo "handoff: $(1) is older than $(2); $(3)" >&2; exit 1; }

handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: missing input $$file" >&2; missing=1; }; \
	done; \
	if [ $$missing = 1 ]; then \
	  echo "handoff: the final databases come from make final and make chip, the Liberty and LEF from make abstract, the SPEF from make signoff" >&2; \
	  exit 1; \
	fi
	@for file in $(HANDOFF_CORE_SPEFS); do \
	  $(call handoff_newer,$$file,$(CORE_FINAL)/6_final.odb,sign-off must run again on the final core); \
	done
	@for file in $(HANDOFF_CHIP_SPEFS); do \
	  $(call handoff_newer,$$file,$(CHIP_RESULTS)/6_final.odb,sign-off must run again on the final chip); \
	done
	@for file in $(HANDOFF_CORE_LIBS) $(CORE_FINAL)/veneer_core.lef; do \
	  $(call handoff_newer,$$file,$(CORE_FINAL)/6_final.odb,make abstract must run again); \
	done
	@$(call handoff_newer,$(CHIP_RESULTS)/6_4_fill.gds,$(CHIP_RESULTS)/6_final.odb,make chip must run again)

# ------------------------------------------------------------------
# Layout, abstract, netlists and parasitics
# ------------------------------------------------------------------
# Copied every time: the GDS and LEF have rules in the Makefile that
# would rebuild the chip or the abstract if named as prerequisites.
# The parasitics are sign-off's own extraction of each level, on which
# its timing passed.
handoff-views: handoff-inputs
	mkdir -p $(HANDOFF_CORE) $(HANDOFF_CHIP)
	cp $(CHIP_RESULTS)/6_4_fill.gds $(HANDOFF_CHIP)/veneer_chip.gds
	cp $(CHIP_RESULTS)/6_final.v    $(HANDOFF_CHIP)/veneer_chip.v
	cp $(CORE_FINAL)/6_final.gds    $(HANDOFF_CORE)/veneer_core.gds
	cp $(CORE_FINAL)/6_final.v      $(HANDOFF_CORE)/veneer_core.v
	cp $(CORE_FINAL)/veneer_core.lef $(HANDOFF_CORE)/veneer_core.lef
	for copy in $(HANDOFF_CORE_LIB_COPIES); do cp $${copy%%:*} $${copy#*:} || exit 1; done
	for corner in $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PVT_$(corner))); do \
	  cp $(HANDOFF_CORE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_CORE)/veneer_core_$$corner.spef && \
	  cp $(HANDOFF_CHIP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_CHIP)/veneer_chip_$$corner.spef || exit 1; \
	done

# ------------------------------------------------------------------
# Constraints per mode
# ------------------------------------------------------------------
# Written by the timer on the final database with all three corners
# and their sign-off parasitics, then read back in a fresh OpenSTA
# session on the hand-off netlist with the typical views, without the
# sign-off SDC library (/opt/signoff/sdc.tcl) or the project environment.
# A warning in either log fails it.
handoff_views_env = $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_$(1)_libs,$(corner),$(3))" \
                      HANDOFF_SPEF_$(corner)=$(HANDOFF_$(2)_SIGNOFF)/parasitics/$(HANDOFF_PVT_$(corner)).spef)

# $(1) level, $(2) mode, $(3) database, $(4) netlist, $(5) typical views,
# $(6) log stem, $(7) views and parasitics per corner
define handoff_sdc
	mkdir -p $(dir $@) $(HANDOFF_LOGS)
	env TEST_CONTROLS_FREE=0 $(7) HANDOFF_ODB=$(3) HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_OUT=$@ \
	  openroad -no_init -no_splash -exit scripts/handoff/write_sdc.tcl > $(6)_write.log 2>&1 \
	  || { tail -20 $(6)_write.log; rm -f $@; exit 1; }
	! grep -E '^\[(WARNING|ERROR)' $(6)_write.log || { rm -f $@; exit 1; }
	env -u TEST_CONTROLS_FREE HANDOFF_LIBS="$(5)" HANDOFF_NETLIST=$(4) HANDOFF_TOP=$(1) HANDOFF_SDC=$@ \
	  sta -no_splash -exit scripts/handoff/read_sdc.tcl > $(6)_read.log 2>&1 \
	  || { tail -20 $(6)_read.log; rm -f $@; exit 1; }
	! grep -E '^(Warning|Error)' $(6)_read.log || { rm -f $@; exit 1; }
endef

HANDOFF_SDC_SCRIPTS = scripts/handoff/write_sdc.tcl scripts/handoff/read_sdc.tcl
HANDOFF_CORE_SDCS   = $(foreach mode,func shift,$(HANDOFF_CORE)/veneer_core_$(mode).sdc)
HANDOFF_CHIP_SDCS   = $(foreach mode,func shift,$(HANDOFF_CHIP)/veneer_chip_$(mode).sdc)

$(HANDOFF_CORE_SDCS): $(HANDOFF_CORE)/veneer_core_%.sdc: constraints/veneer_core_%.sdc \
    $(CORE_FINAL)/6_final.odb $(CORE_FINAL)/6_final.v $(HANDOFF_CORE_SPEFS) $(HANDOFF_SDC_SCRIPTS) | handoff-inputs
	$(call handoff_sdc,veneer_core,$*,$(CORE_FINAL)/6_final.odb,$(CORE_FINAL)/6_final.v,$(call handoff_core_libs,typ),$(HANDOFF_LOGS)/veneer_core_$*,$(call handoff_views_env,core,CORE,$*))

$(HANDOFF_CHIP_SDCS): $(HANDOFF_CHIP)/veneer_chip_%.sdc: constraints/veneer_chip_%.sdc \
    $(CHIP_RESULTS)/6_final.odb $(CHIP_RESULTS)/6_final.v $(HANDOFF_CHIP_SPEFS) $(HANDOFF_CORE_LIBS) \
    $(HANDOFF_SDC_SCRIPTS) | handoff-inputs
	$(call handoff_sdc,veneer_chip,$*,$(CHIP_RESULTS)/6_final.odb,$(CHIP_RESULTS)/6_final.v,$(call handoff_chip_libs,typ,$*),$(HANDOFF_LOGS)/veneer_chip_$*,$(call handoff_views_env,chip,CHIP,$*))

# ------------------------------------------------------------------
# Pinout and chain map
# ------------------------------------------------------------------
# The RST tables in doc/ are committed; the CSV files go with the views.
HANDOFF_ODB_PYTHON = openroad -python -no_init -exit

$(HANDOFF_CHIP)/veneer_chip_pinout.csv doc/pinout.rst &: $(CHIP_RESULTS)/6_final.odb scripts/handoff/pinout.py | handoff-inputs
	mkdir -p $(HANDOFF_CHIP)
	$(HANDOFF_ODB_PYTHON) scripts/handoff/pinout.py --odb $(CHIP_RESULTS)/6_final.odb \
	  --csv $(HANDOFF_CHIP)/veneer_chip_pinout.csv --rst doc/pinout.rst

$(HANDOFF_CORE)/veneer_core_scan_chains.csv doc/scan_chains.rst &: $(CORE_FINAL)/6_final.odb $(CORE_RESULTS)/scan_chains.tsv \
                                                                  $(HANDOFF_CHIP)/veneer_chip_pinout.csv scripts/handoff/scan_chains.py | handoff-inputs
	mkdir -p $(HANDOFF_CORE)
	$(HANDOFF_ODB_PYTHON) scripts/handoff/scan_chains.py --odb $(CORE_FINAL)/6_final.odb \
	  --chains $(CORE_RESULTS)/scan_chains.tsv --pinout $(HANDOFF_CHIP)/veneer_chip_pinout.csv \
	  --csv $(HANDOFF_CORE)/veneer_core_scan_chains.csv --rst doc/scan_chains.rst

HANDOFF_TABLES = $(HANDOFF_CHIP)/veneer_chip_pinout.csv $(HANDOFF_CORE)/veneer_core_scan_chains.csv

# ------------------------------------------------------------------
# IR reports
# ------------------------------------------------------------------
handoff-ir: $(HANDOFF_IR)
	@test -d $(IR_REPORTS) && test -n "$$(ls -A $(IR_REPORTS))" \
	  || { echo "handoff: no IR reports in $(IR_REPORTS) (make ir-reports writes them)" >&2; exit 1; }
	rm -rf $(HANDOFF)/ir
	mkdir -p $(HANDOFF)
	cp -r $(IR_REPORTS) $(HANDOFF)/ir

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------
handoff: handoff-views handoff-ir $(HANDOFF_CORE_SDCS) $(HANDOFF_CHIP_SDCS) $(HANDOFF_TABLES)
	$(PYTHON) scripts/handoff/manifest.py --dir $(HANDOFF) --skip logs \
	  --source "$$(git describe --always --dirty)"
