# ==============================================================================
# Makefile - synthesis, layout and checks of CHARR-LLR
# ==============================================================================

include tools/flow.mk

SHELL := /bin/bash

BUILD := build

# A setting of a level's layout configuration
config_value = $(shell sed -n 's/^export $(2) *= *//p' flow/$(1)/config.mk)

.PHONY: all synth-bank place-bank bank-views equivalence-bank synth-top place-top early pictures \
        check-floorplan check-floorplan-top check-floorplan-bad clean-bank clean-top

all: place-bank place-top

# ------------------------------------------------------------------------------
# Bank partition
# ------------------------------------------------------------------------------

BANK_WORK   := $(BUILD)/llr_bank
BANK_RTL    := rtl/llr_bank.v $(sort $(wildcard rtl/bank_*.v)) \
               rtl/sram_256x64.v rtl/sram_128x64.v rtl/clock_gate.v
BANK_SDC    := constraints/llr_bank.func.sdc
BANK_VT     := $(call config_value,llr_bank,ASAP7_USE_VT)
BANK_NET    := $(BANK_WORK)/synth.v
BANK_RES    := $(call orfs_results,llr_bank,$(BANK_WORK))

synth-bank: $(BANK_NET)

$(BANK_NET): $(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/flow.mk flow/llr_bank/config.mk
	$(call synthesize,llr_bank,$@,$(BANK_SDC),$(BANK_RTL),$(BANK_VT),$(SRAM_LIBS),$(SRAM_LEFS),$(BANK_WORK)/synth/reports,$(BANK_WORK)/synth/stages)

# Layout stages; each keeps its database, so a run restarts where its inputs changed
BANK_FLOORPLAN_HOOKS := flow/common/outline.tcl flow/common/pins.tcl flow/common/scan_swap.tcl \
                        flow/llr_bank/pins.tcl flow/llr_bank/macros.tcl flow/llr_bank/pdn.tcl
BANK_PLACE_HOOKS     := flow/common/scan_chains.tcl flow/common/scan_stitch.tcl

$(BANK_RES)/1_synth.odb: $(BANK_NET) $(BANK_SDC) flow/llr_bank/config.mk
	mkdir -p $(BANK_RES)
	cp $(BANK_NET) $(BANK_RES)/1_2_yosys.v
	cp $(BANK_SDC) $(BANK_RES)/1_2_yosys.sdc
	$(call orfs,llr_bank,$(BANK_WORK),do-1_synth)

$(BANK_RES)/2_floorplan.odb: $(BANK_RES)/1_synth.odb $(BANK_FLOORPLAN_HOOKS)
	$(call orfs,llr_bank,$(BANK_WORK),do-floorplan)

$(BANK_RES)/3_place.odb: $(BANK_RES)/2_floorplan.odb $(BANK_PLACE_HOOKS)
	$(call orfs,llr_bank,$(BANK_WORK),do-place)

place-bank: $(BANK_WORK)/placed.def

$(BANK_WORK)/placed.def: $(BANK_RES)/3_place.odb flow/common/placed_report.tcl
	$(call placed_report,llr_bank,$(BANK_WORK),$(BANK_SDC),$(BANK_VT),$(SRAM_LIBS))

# Abstract and timing views of the placed bank, for the top
BANK_VIEWS := $(BANK_WORK)/views/llr_bank.lef $(foreach corner,SS TT FF,$(BANK_WORK)/views/llr_bank_$(corner).lib)

bank-views: $(BANK_VIEWS)

$(BANK_VIEWS) &: $(BANK_RES)/3_place.odb flow/common/views.tcl
	$(call views,llr_bank,$(BANK_WORK),$(BANK_SDC),$(BANK_VT),$(SRAM_LIBS))

$(BANK_WORK)/floorplan.def: $(BANK_RES)/2_floorplan.odb
	$(call stage_def,$<,$@)

# Equivalence of the placed netlist, scan stitched, with the RTL
equivalence-bank: $(BANK_WORK)/placed.def
	$(call equivalence,llr_bank,$(BANK_RTL),$(BANK_WORK)/placed.v,$(BANK_WORK)/synth/stages,$(BANK_VT),$(SRAM_LIBS),$(BANK_WORK)/equivalence)

clean-bank:
	rm -rf $(BANK_WORK)

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------

TOP_WORK    := $(BUILD)/charr_llr
TOP_RTL     := $(filter-out rtl/llr_bank.v rtl/bank_%.v rtl/sram_%.v,$(sort $(wildcard rtl/*.v)))
TOP_SDC     := constraints/charr_llr.func.sdc
TOP_VT      := $(call config_value,charr_llr,ASAP7_USE_VT)
TOP_NET     := $(TOP_WORK)/synth.v
TOP_RES     := $(call orfs_results,charr_llr,$(TOP_WORK))
BANK_VIEW_SS := $(BANK_WORK)/views/llr_bank_SS.lib
BANK_LEF     := $(BANK_WORK)/views/llr_bank.lef

# Units of the top keep their names, by which the floorplan places them
TOP_KEEP    := $(basename $(notdir $(filter-out rtl/charr_llr.v rtl/clock_gate.v,$(TOP_RTL))))

synth-top: $(TOP_NET)

# The banks are cells of their timing view
$(TOP_NET): $(TOP_RTL) $(TOP_SDC) $(BANK_VIEWS) tools/synth.tcl tools/flow.mk flow/charr_llr/config.mk
	$(call synthesize,charr_llr,$@,$(TOP_SDC),$(TOP_RTL),$(TOP_VT),$(BANK_VIEW_SS),$(BANK_LEF),$(TOP_WORK)/synth/reports,$(TOP_WORK)/synth/stages,$(TOP_KEEP))

TOP_FLOORPLAN_HOOKS := flow/common/pins.tcl flow/common/scan_swap.tcl flow/charr_llr/units.tcl \
                       flow/charr_llr/outline.tcl flow/charr_llr/floorplan_figures.tcl \
                       flow/charr_llr/pins.tcl flow/charr_llr/banks.tcl flow/charr_llr/pdn.tcl
TOP_PLACE_HOOKS     := flow/common/scan_chains.tcl flow/charr_llr/scan_stitch.tcl

$(TOP_RES)/1_synth.odb: $(TOP_NET) $(TOP_SDC) $(BANK_VIEWS) flow/charr_llr/config.mk
	mkdir -p $(TOP_RES)
	cp $(TOP_NET) $(TOP_RES)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RES)/1_2_yosys.sdc
	$(call orfs,charr_llr,$(TOP_WORK),do-1_synth)

$(TOP_RES)/2_floorplan.odb: $(TOP_RES)/1_synth.odb $(TOP_FLOORPLAN_HOOKS)
	$(call orfs,charr_llr,$(TOP_WORK),do-floorplan)

$(TOP_RES)/3_place.odb: $(TOP_RES)/2_floorplan.odb $(TOP_PLACE_HOOKS)
	$(call orfs,charr_llr,$(TOP_WORK),do-place)

place-top: $(TOP_WORK)/placed.def

$(TOP_WORK)/placed.def: $(TOP_RES)/3_place.odb flow/common/placed_report.tcl
	$(call placed_report,charr_llr,$(TOP_WORK),$(TOP_SDC),$(TOP_VT),$(BANK_VIEW_SS))

$(TOP_WORK)/floorplan.def: $(TOP_RES)/2_floorplan.odb
	$(call stage_def,$<,$@)

clean-top:
	rm -rf $(TOP_WORK)

# ------------------------------------------------------------------------------
# Early sign-off of the placed levels
# ------------------------------------------------------------------------------

early: $(BANK_WORK)/placed.def $(TOP_WORK)/placed.def
	signoff run signoff/llr_bank.toml --early $(BANK_WORK)/placed.def
	signoff run signoff/charr_llr.toml --early $(TOP_WORK)/placed.def

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# $(call picture,lefs,def,png,um per pixel)
define picture
	PICTURE_LEFS='$(1)' PICTURE_DEF=$(2) PICTURE_PNG=$(3) PICTURE_RESOLUTION=$(4) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
endef

pictures: $(BANK_WORK)/placed.png $(TOP_WORK)/placed.png

$(BANK_WORK)/placed.png: $(BANK_WORK)/placed.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs,$(BANK_VT)) $(SRAM_LEFS),$<,$@,0.1)

$(TOP_WORK)/placed.png: $(TOP_WORK)/placed.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs,$(TOP_VT)) $(BANK_LEF),$<,$@,0.4)

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

# $(call check_floorplan,level,lefs,floorplan def,placed def)
check_env = CHECK_LEVEL=$(1) CHECK_LEFS='$(2)' \
            CHECK_FLOW_UTILIZATION=$(call config_value,$(1),OUTLINE_UTILIZATION) \
            CHECK_FLOW_TOP_LAYER=$(call config_value,$(1),MAX_ROUTING_LAYER) \
            CHECK_FLOW_CHAINS=$(call config_value,$(1),SCAN_CHAINS) \
            CHECK_HALO_X=$(call config_value,$(1),MACRO_ROWS_HALO_X) \
            CHECK_HALO_Y=$(call config_value,$(1),MACRO_ROWS_HALO_Y)
define check_floorplan
	$(call check_env,$(1),$(2)) CHECK_STAGE=floorplan CHECK_DEF=$(3) \
	  openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|Error)'; \
	  status1=$${PIPESTATUS[0]}; \
	$(call check_env,$(1),$(2)) CHECK_STAGE=placed CHECK_DEF=$(4) \
	  openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|Error)'; \
	  status2=$${PIPESTATUS[0]}; \
	test $$status1 -eq 0 -a $$status2 -eq 0
endef

BANK_LEFS := $(call cell_lefs,$(BANK_VT)) $(SRAM_LEFS)

check-floorplan: $(BANK_WORK)/floorplan.def $(BANK_WORK)/placed.def
	$(call check_floorplan,llr_bank,$(BANK_LEFS),$(BANK_WORK)/floorplan.def,$(BANK_WORK)/placed.def)

# The top has no utilization target; its floorplan pass checks the settings only
check-floorplan-top: $(TOP_WORK)/placed.def
	$(call check_env,charr_llr,$(call cell_lefs,$(TOP_VT)) $(BANK_LEF)) CHECK_STAGE=placed \
	  CHECK_DEF=$(TOP_WORK)/placed.def openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
	  | grep -E '^(PASS|FAIL|Error)'; exit $${PIPESTATUS[0]}

# The check must fail on a layout with known faults and a wrong layer setting
BAD_CHECKS := routing_setting macro_orientation clock_pin scan_chains

check-floorplan-bad: $(BANK_WORK)/placed.def
	sed -f tests/cases/check_floorplan_bad.sed $< > $(BANK_WORK)/placed_bad.def
	$(call check_env,llr_bank,$(BANK_LEFS)) CHECK_FLOW_TOP_LAYER=M7 CHECK_STAGE=placed \
	  CHECK_DEF=$(BANK_WORK)/placed_bad.def openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(BANK_WORK)/check_bad.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Error)' $(BANK_WORK)/check_bad.log; \
	test $$status -ne 0 || { echo "check passed a faulty layout"; exit 1; }; \
	for name in $(BAD_CHECKS); do \
	  grep -q "^FAIL  $$name " $(BANK_WORK)/check_bad.log || { echo "no failure of $$name"; exit 1; }; \
	done; \
	echo "check failed on every fault, as it must"
