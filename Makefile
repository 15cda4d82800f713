# ==============================================================================
# Makefile - synthesis, layout and checks of CHARR-LLR
# ==============================================================================

include tools/flow.mk

SHELL := /bin/bash

BUILD := build

# A setting of a level's layout configuration
config_value = $(shell sed -n 's/^export $(2) *= *//p' flow/$(1)/config.mk)

.PHONY: top-feed-points bank-feed-points
.PHONY: all synth-bank place-bank cts-bank route-bank eco-bank final-bank bank-views equivalence-bank synth-top place-top early pictures \
        check-floorplan check-floorplan-top check-floorplan-top-bad check-floorplan-bad clean-bank clean-top

all: place-bank place-top

# ------------------------------------------------------------------------------
# Bank partition
# ------------------------------------------------------------------------------

BANK_WORK   := $(BUILD)/llr_bank
BANK_RTL    := rtl/llr_bank.v $(sort $(wildcard rtl/bank_*.v)) \
               rtl/sram_256x64.v rtl/sram_128x64.v rtl/clock_gate.v
BANK_SDC    := constraints/llr_bank.func.sdc
BANK_BUDGETS := constraints/llr_bank.budgets.sdc
BANK_VT     := $(call config_value,llr_bank,ASAP7_USE_VT)
BANK_NET    := $(BANK_WORK)/synth.v
BANK_RES    := $(call orfs_results,llr_bank,$(BANK_WORK))

synth-bank: $(BANK_NET)

$(BANK_NET): $(BANK_RTL) $(BANK_SDC) $(BANK_BUDGETS) tools/synth.tcl tools/flow.mk flow/llr_bank/config.mk
	$(call synthesize,llr_bank,$@,$(BANK_SDC),$(BANK_RTL),$(BANK_VT),$(SRAM_LIBS),$(SRAM_LEFS),$(BANK_WORK)/synth/reports,$(BANK_WORK)/synth/stages)

# The kit's technology LEF with the end-of-line keep-out of M4 and M5 widened
# to the side from 0.02425 to 0.048 um. At 1000 database units per micron the
# narrower value ends exactly at the next track, which the router counts as
# outside, so wire tips on adjacent tracks broke the deck's M4.S.3 to M4.S.5
# and M5.S.5. The copy is made at build time and not kept.
$(TECH_LEF_COPY): $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	mkdir -p $(dir $@)
	awk '/^LAYER / { layer = $$2 } \
	  (layer == "M4" || layer == "M5") && sub(/EXTENSION 0.048 0.02425 0.048/, "EXTENSION 0.048 0.048 0.048") { count++ } \
	  { print } END { exit count != 2 }' $< > $@.tmp || { echo "the keep-out of M4 and M5 was not found"; exit 1; }
	mv $@.tmp $@

# Layout stages; each keeps its database, so a run restarts where its inputs changed
BANK_FLOORPLAN_HOOKS := flow/common/outline.tcl flow/common/pins.tcl flow/common/scan_swap.tcl \
                        flow/llr_bank/pins.tcl flow/llr_bank/macros.tcl flow/llr_bank/pdn.tcl
BANK_PLACE_HOOKS     := flow/common/scan_chains.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl

$(BANK_RES)/1_synth.odb: $(BANK_NET) $(BANK_SDC) $(BANK_BUDGETS) flow/llr_bank/config.mk $(TECH_LEF_COPY)
	mkdir -p $(BANK_RES)
	cp $(BANK_NET) $(BANK_RES)/1_2_yosys.v
	cp $(BANK_SDC) $(BANK_RES)/1_2_yosys.sdc
	cp $(BANK_BUDGETS) $(BANK_RES)/
	$(call orfs,llr_bank,$(BANK_WORK),do-1_synth)

$(BANK_RES)/2_floorplan.odb: $(BANK_RES)/1_synth.odb $(BANK_FLOORPLAN_HOOKS)
	$(call orfs,llr_bank,$(BANK_WORK),do-floorplan)

$(BANK_RES)/3_place.odb: $(BANK_RES)/2_floorplan.odb $(BANK_PLACE_HOOKS)
	$(call orfs,llr_bank,$(BANK_WORK),do-place)

place-bank: $(BANK_WORK)/placed.def

$(BANK_WORK)/placed.def: $(BANK_RES)/3_place.odb flow/common/placed_report.tcl
	$(call placed_report,llr_bank,$(BANK_WORK),$(BANK_SDC),$(BANK_VT),$(SRAM_LIBS))

# Clock tree, routing with antenna repair and fill, then the ECO on the routed
# database, whose result the flow's last stage takes as 5_route.odb
$(BANK_RES)/4_cts.odb: $(BANK_RES)/3_place.odb flow/llr_bank/clock_tree.tcl flow/llr_bank/post_cts.tcl flow/common/scan_reorder.tcl flow/common/scan_lockup.tcl \
                      flow/common/gate_copies.tcl
	$(call orfs,llr_bank,$(BANK_WORK),do-cts,$(BANK_CTS_SETTINGS))

$(BANK_RES)/5_1_grt.odb: $(BANK_RES)/4_cts.odb flow/llr_bank/fastroute.tcl
	$(call orfs,llr_bank,$(BANK_WORK),do-5_1_grt)

$(BANK_RES)/5_3_fillcell.odb: $(BANK_RES)/5_1_grt.odb
	$(call orfs,llr_bank,$(BANK_WORK),do-5_2_route do-5_3_fillcell)

$(BANK_RES)/5_route.odb: $(BANK_RES)/5_3_fillcell.odb flow/llr_bank/eco.tcl flow/common/extract.tcl
	$(call eco,llr_bank,$(BANK_WORK),$(BANK_SDC),$(BANK_VT),$(SRAM_LIBS),$<,$(BANK_RES)/5_4_eco.odb)
	cp $(BANK_RES)/5_4_eco.odb $@
	cp $(BANK_RES)/5_1_grt.sdc $(BANK_RES)/5_route.sdc

$(BANK_RES)/6_final.odb: $(BANK_RES)/5_route.odb
	$(call orfs,llr_bank,$(BANK_WORK),do-finish do-gds)

cts-bank: $(BANK_RES)/4_cts.odb
route-bank: $(BANK_RES)/5_3_fillcell.odb
eco-bank: $(BANK_RES)/5_route.odb

# Layout files for sign-off
final-bank: $(BANK_WORK)/final.gds $(BANK_WORK)/final.def

$(BANK_WORK)/final.gds $(BANK_WORK)/final.def &: $(BANK_RES)/6_final.odb
	cp $(BANK_RES)/6_final.gds $(BANK_WORK)/final.gds
	cp $(BANK_RES)/6_final.def $(BANK_WORK)/final.def

# Abstract, netlist, timing views and SPEF of the routed bank, for the top
BANK_VIEWS := $(BANK_WORK)/views/llr_bank.lef $(foreach corner,SS TT FF,$(BANK_WORK)/views/llr_bank_$(corner).lib)

bank-views: $(BANK_VIEWS)

$(BANK_VIEWS) &: $(BANK_RES)/6_final.odb flow/common/views.tcl
	$(call views,llr_bank,$(BANK_WORK),$(BANK_SDC),$(BANK_VT),$(SRAM_LIBS),$(BANK_RES)/6_final.odb)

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

# The bank as its port budgets describe it, for the top's routed ECO: its
# input pins ask for the budgets' arrival windows and its outputs give the
# budgets' clock to output, less the margins, so that the top's ECO holds
# every bank pin to the budgets in force (scripts/budget_view.py). Sign-off
# and every own timing check keep the bank's own views.
BANK_BUDGET_WORK  := $(BANK_WORK)/budget_views
BUDGET_VIEW_GUARD      := 5
BUDGET_VIEW_HOLD_GUARD := 5
BANK_BUDGET_VIEWS := $(foreach corner,SS FF,$(BANK_BUDGET_WORK)/llr_bank_$(corner).lib)

bank-budget-views: $(BANK_BUDGET_VIEWS)

$(BANK_BUDGET_VIEWS) &: $(BANK_VIEWS) constraints/llr_bank.budgets.sdc $(TOP_SDC) flow/charr_llr/config.mk \
                        scripts/budget_view.py scripts/port_budgets.py scripts/port_budgets.tcl
	mkdir -p $(BANK_BUDGET_WORK)
	$(foreach corner,SS FF,\
	  { BUDGET_CORNER=$(corner) $(call port_timing,llr_bank,$(BANK_RES)/6_final.odb,$(BANK_LIBS_$(corner)),$(BANK_SDC),$(BANK_RES)/6_final.spef,$(BANK_BUDGET_WORK)/bank_$(corner).txt); } || exit 1; \
	  python3 scripts/budget_view.py --view $(BANK_WORK)/views/llr_bank_$(corner).lib --corner $(corner) \
	    --bank $(BANK_BUDGET_WORK)/bank_$(corner).txt --budgets constraints/llr_bank.budgets.sdc --top-sdc $(TOP_SDC) \
	    --margin $(BUDGET_MARGIN) --hold-margin $(BUDGET_HOLD_MARGIN) \
	    --eco-margin $(call config_value,charr_llr,ECO_SETUP_MARGIN) \
	    --eco-hold-margin $(call config_value,charr_llr,ECO_HOLD_MARGIN) \
	    --guard $(BUDGET_VIEW_GUARD) --hold-guard $(BUDGET_VIEW_HOLD_GUARD) --bank-sdc $(BANK_SDC) \
	    --free scan_en --out $(BANK_BUDGET_WORK)/llr_bank_$(corner).lib > $(BANK_BUDGET_WORK)/llr_bank_$(corner).txt \
	    || { cat $(BANK_BUDGET_WORK)/llr_bank_$(corner).txt; exit 1; };)

# Units of the top keep their names, by which the floorplan places them
TOP_KEEP    := $(basename $(notdir $(filter-out rtl/charr_llr.v rtl/clock_gate.v,$(TOP_RTL))))

synth-top: $(TOP_NET)

# The banks are cells of their timing view
$(TOP_NET): $(TOP_RTL) $(TOP_SDC) $(BANK_VIEWS) tools/synth.tcl tools/flow.mk flow/charr_llr/config.mk
	$(call synthesize,charr_llr,$@,$(TOP_SDC),$(TOP_RTL),$(TOP_VT),$(BANK_VIEW_SS),$(BANK_LEF),$(TOP_WORK)/synth/reports,$(TOP_WORK)/synth/stages,$(TOP_KEEP))

TOP_FLOORPLAN_HOOKS := flow/common/pins.tcl flow/common/scan_swap.tcl flow/charr_llr/units.tcl \
                       flow/charr_llr/outline.tcl flow/charr_llr/floorplan_figures.tcl \
                       flow/charr_llr/pins.tcl flow/charr_llr/banks.tcl flow/charr_llr/pdn.tcl
TOP_PLACE_HOOKS     := flow/common/scan_chains.tcl flow/charr_llr/scan_stitch.tcl flow/common/spares.tcl

$(TOP_RES)/1_synth.odb: $(TOP_NET) $(TOP_SDC) $(BANK_VIEWS) flow/charr_llr/config.mk $(TECH_LEF_COPY)
	mkdir -p $(TOP_RES)
	cp $(TOP_NET) $(TOP_RES)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RES)/1_2_yosys.sdc
	$(call orfs,charr_llr,$(TOP_WORK),do-1_synth)

$(TOP_RES)/2_floorplan.odb: $(TOP_RES)/1_synth.odb $(TOP_FLOORPLAN_HOOKS)
	$(call orfs,charr_llr,$(TOP_WORK),do-floorplan)

# Timing repair closes the long broadcast and crossbar wires already at
# placement; its database replaces the placed one for the later stages.
$(TOP_RES)/3_place.odb: $(TOP_RES)/2_floorplan.odb $(TOP_PLACE_HOOKS)
	$(call orfs,charr_llr,$(TOP_WORK),do-place do-3_6_place_repair_timing)
	cp $(TOP_RES)/3_6_place_repair_timing.odb $(TOP_RES)/3_place.odb

place-top: $(TOP_WORK)/placed.def

$(TOP_WORK)/placed.def: $(TOP_RES)/3_place.odb flow/common/placed_report.tcl
	$(call placed_report,charr_llr,$(TOP_WORK),$(TOP_SDC),$(TOP_VT),$(BANK_VIEW_SS))

$(TOP_WORK)/floorplan.def: $(TOP_RES)/2_floorplan.odb
	$(call stage_def,$<,$@)

# Clock tree, routing with antenna repair and fill, then the ECO on the routed
# database, as at the bank. The tree builder takes the top's registers and
# gates, and the banks' clock pins get a trunk of their own.
.PHONY: cts-top route-top eco-top final-top bank-budget-views

TOP_CTS_HOOKS := flow/charr_llr/clock_tree.tcl flow/charr_llr/clock_gates.tcl flow/common/gate_copies.tcl flow/charr_llr/post_cts.tcl \
                 flow/charr_llr/clock_banks.tcl flow/charr_llr/clock_balance.tcl flow/common/scan_reorder.tcl flow/charr_llr/port_delays.tcl


$(TOP_RES)/4_cts.odb: $(TOP_RES)/3_place.odb $(TOP_CTS_HOOKS)
	$(call orfs,charr_llr,$(TOP_WORK),do-cts,$(TOP_CTS_SETTINGS))

$(TOP_RES)/5_1_grt.odb: $(TOP_RES)/4_cts.odb flow/charr_llr/fastroute.tcl
	$(call orfs,charr_llr,$(TOP_WORK),do-5_1_grt)

$(TOP_RES)/5_3_fillcell.odb: $(TOP_RES)/5_1_grt.odb
	$(call orfs,charr_llr,$(TOP_WORK),do-5_2_route do-5_3_fillcell)

# The ECO times the banks by their budget view at each corner. A repair of the
# extracted layout followed by one detailed route of every touched net did not
# converge at the top (top-route-8), so the top's ECO repairs and routes round
# by round and undoes a round that makes things worse (tools/routed_repair.tcl).
$(TOP_RES)/5_4_eco.odb: export ECO_BANK_SLOW := $(BANK_BUDGET_WORK)/llr_bank_SS.lib
$(TOP_RES)/5_4_eco.odb: export ECO_BANK_FAST := $(BANK_BUDGET_WORK)/llr_bank_FF.lib
$(TOP_RES)/5_4_eco.odb: $(TOP_RES)/5_3_fillcell.odb $(BANK_BUDGET_VIEWS) tools/routed_repair.tcl flow/charr_llr/eco_hold_recovery.tcl
	$(call routed_repair,charr_llr,$(TOP_WORK)/eco1,$(TOP_SDC),$(TOP_VT),,$<,$@)

$(TOP_RES)/5_route.odb: $(TOP_RES)/5_4_eco.odb
	cp $< $@
	cp $(TOP_RES)/5_1_grt.sdc $(TOP_RES)/5_route.sdc

# The GDS merge takes each bank from the bank's own GDS
$(TOP_RES)/6_final.odb: $(TOP_RES)/5_route.odb $(BANK_WORK)/final.gds
	$(call orfs,charr_llr,$(TOP_WORK),do-finish do-gds)

cts-top: $(TOP_RES)/4_cts.odb
route-top: $(TOP_RES)/5_3_fillcell.odb
eco-top: $(TOP_RES)/5_route.odb

# Layout, netlist and parasitics of the routed top
TOP_FINAL := $(addprefix $(TOP_WORK)/final.,gds def v spef)

final-top: $(TOP_FINAL)

$(TOP_FINAL) &: $(TOP_RES)/6_final.odb
	for kind in gds def v spef; do cp $(TOP_RES)/6_final.$$kind $(TOP_WORK)/final.$$kind; done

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

# $(call picture,lefs,def,png,um per pixel,density map 1 or 0)
define picture
	PICTURE_LEFS='$(1)' PICTURE_DEF=$(2) PICTURE_PNG=$(3) PICTURE_RESOLUTION=$(4) PICTURE_DENSITY=$(5) \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
endef

pictures: $(BANK_WORK)/placed.png $(TOP_WORK)/placed.png

$(BANK_WORK)/placed.png: $(BANK_WORK)/placed.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs,$(BANK_VT)) $(SRAM_LEFS),$<,$@,0.1,1)

$(TOP_WORK)/placed.png: $(TOP_WORK)/placed.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs,$(TOP_VT)) $(BANK_LEF),$<,$@,0.4,1)

# Pictures of the routed layouts for the documents; committed in doc/images
doc-pictures: doc/images/llr_bank_routed.png doc/images/charr_llr_routed.png

doc/images/charr_llr_routed.png: $(TOP_WORK)/final.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs,$(TOP_VT)) $(BANK_LEF),$<,$@,0.8,0)

doc/images/llr_bank_routed.png: $(BANK_WORK)/final.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs,$(BANK_VT)) $(SRAM_LEFS),$<,$@,0.3,0)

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

# Column 0 moved 4.32 um west widens its channel to 12.96 um, which must fail
check-floorplan-top-bad: $(TOP_WORK)/placed.def
	sed -E 's/^( *- u_bank[01] llr_bank \+ FIXED \( )60480 /\156160 /' $< > $(TOP_WORK)/placed_bad.def
	test $$(grep -c '^ *- u_bank[01] llr_bank + FIXED ( 56160 ' $(TOP_WORK)/placed_bad.def) -eq 2 || { echo "no bank was moved"; exit 1; }
	$(call check_env,charr_llr,$(call cell_lefs,$(TOP_VT)) $(BANK_LEF)) CHECK_STAGE=placed \
	  CHECK_DEF=$(TOP_WORK)/placed_bad.def openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(TOP_WORK)/check_bad.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Error)' $(TOP_WORK)/check_bad.log; \
	test $$status -ne 0 && grep -q '^FAIL  channel_width' $(TOP_WORK)/check_bad.log \
	  || { echo "check passed a channel of 12.96 um"; exit 1; }; \
	echo "check failed on the wide channel, as it must"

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

# ------------------------------------------------------------------------------
# Scan shift and reset simulation
# ------------------------------------------------------------------------------

CHECK_WORK  := $(BUILD)/checks
SRAM_MODELS := sim/fakeram_256x64.v sim/fakeram7_128x64.v

.PHONY: scan-shift-bank scan-shift-top scan-shift-bad reset-check-top reset-check-bad

# The kit models its cells in the regular flavour only. The other flavours
# are the same models renamed, without the primitives, which stay with the
# regular ones.
MODEL_VTS  := $(filter-out RVT,$(sort $(BANK_VT) $(TOP_VT)))
VT_MODELS  := $(foreach vt,$(MODEL_VTS),$(CHECK_WORK)/cells/asap7_$(vt).v)

$(CHECK_WORK)/cells/asap7_%.v: $(CELL_MODELS)
	mkdir -p $(dir $@)
	sed '/^primitive/,/^endprimitive/d' $(CELL_MODELS) | sed -E 's/(_ASAP7_75t_)R\b/\1$(call vt_tag,$*)/g' > $@

NETLIST_MODELS := $(CELL_MODELS) $(VT_MODELS)

# $(call judge,status,log,pass line): the run must end with status 0 and
# print its pass line
judge = test $(1) -eq 0 && grep -q '$(3)' $(2) || { tail -5 $(2); echo "$(2): failed"; exit 1; }

# Scan chains as they stand in the final netlists, after the tree's reordering
# and every repair. The netlists have no rule here, so these checks never
# start a layout run.
BANK_FINAL_NET := $(BANK_RES)/6_final.v
TOP_FINAL_NET  := $(TOP_RES)/6_final.v

$(CHECK_WORK)/llr_bank.chains: $(BANK_FINAL_NET) scripts/scan_chains.py
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py $< --chains $(call config_value,llr_bank,SCAN_CHAINS) \
	  --spare-prefix $(SPARE_PREFIX) --output $@

$(CHECK_WORK)/charr_llr.chains: $(TOP_FINAL_NET) $(CHECK_WORK)/llr_bank.chains scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --chains $(call config_value,charr_llr,SCAN_CHAINS) \
	  --spare-prefix $(SPARE_PREFIX) --partition llr_bank --partition-chains $(CHECK_WORK)/llr_bank.chains --output $@

# $(call scan_shift,log,defines,netlists,chain file)
define scan_shift
	$(call simulate,$(1),scan_shift_tb,$(2),tests/scan_shift_tb.sv $(3) $(SRAM_MODELS),$(NETLIST_MODELS),+chains=$(4)); \
	  status=$$?; grep -E '^(PASS|FAIL)' $(1); \
	  $(call judge,$$status,$(1),^all [0-9]* scan chains shift correctly)
endef

scan-shift-bank: $(CHECK_WORK)/llr_bank.chains $(VT_MODELS)
	$(call scan_shift,$(CHECK_WORK)/scan_shift_bank.log,,$(BANK_FINAL_NET),$<)

# The banks of the top run on the bank's final netlist
scan-shift-top: $(CHECK_WORK)/charr_llr.chains $(VT_MODELS)
	$(call scan_shift,$(CHECK_WORK)/scan_shift_top.log,SCAN_TOP,$(TOP_FINAL_NET) $(BANK_FINAL_NET),$<)

# Chain 1 of the bank, cut from its scan input, must fail and chain 0 must
# still pass
SCAN_CUT := $(CHECK_WORK)/llr_bank_cut.v

scan-shift-bad: $(CHECK_WORK)/llr_bank.chains $(VT_MODELS)
	sed -E '0,/\(scan_in\[1\]\)/s//()/' $(BANK_FINAL_NET) > $(SCAN_CUT)
	! cmp -s $(BANK_FINAL_NET) $(SCAN_CUT) || { echo "no chain was cut"; exit 1; }
	$(call simulate,$(CHECK_WORK)/scan_shift_bad.log,scan_shift_tb,,tests/scan_shift_tb.sv $(SCAN_CUT) $(SRAM_MODELS),$(NETLIST_MODELS),+chains=$<); \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECK_WORK)/scan_shift_bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL chain 1:' $(CHECK_WORK)/scan_shift_bad.log \
	    && grep -q '^PASS chain 0:' $(CHECK_WORK)/scan_shift_bad.log \
	    || { echo "the cut chain was not found"; exit 1; }; \
	  echo "the check failed on the cut chain, as it must"

# Control outputs after reset, on the RTL and on the final netlists, with the
# decoder ready and not ready
TOP_SIM_RTL := $(sort $(wildcard rtl/*.v)) $(SRAM_MODELS)

# $(call reset_check,log prefix,sources,library sources)
define reset_check
	for ready in 0 1; do \
	  $(call simulate,$(1)_$$ready.log,reset_check_tb,,tests/reset_check_tb.sv $(2),$(3),+llr_ready=$$ready); \
	  status=$$?; grep -H -E 'reset check' $(1)_$$ready.log; \
	  $(call judge,$$status,$(1)_$$ready.log,^PASS reset check); \
	done
endef

reset-check-top: $(VT_MODELS)
	$(call reset_check,$(CHECK_WORK)/reset_rtl,$(TOP_SIM_RTL),$(GATE_MODELS))
	$(call reset_check,$(CHECK_WORK)/reset_final,$(TOP_FINAL_NET) $(BANK_FINAL_NET) $(SRAM_MODELS),$(NETLIST_MODELS))

# The output buffer's entry count, left without reset, must fail
RESET_BAD_RTL := $(CHECK_WORK)/reset_bad_rtl

reset-check-bad:
	rm -rf $(RESET_BAD_RTL) && mkdir -p $(RESET_BAD_RTL)
	cp rtl/*.v $(RESET_BAD_RTL)/
	sed -i "/^ *queue_count *<= 2'd0;/d" $(RESET_BAD_RTL)/llr_out_buffer.v
	! cmp -s rtl/llr_out_buffer.v $(RESET_BAD_RTL)/llr_out_buffer.v || { echo "no reset was removed"; exit 1; }
	$(call simulate,$(CHECK_WORK)/reset_bad.log,reset_check_tb,,tests/reset_check_tb.sv $(RESET_BAD_RTL)/*.v $(SRAM_MODELS),$(GATE_MODELS),+llr_ready=0); \
	  status=$$?; grep -m 3 unknown $(CHECK_WORK)/reset_bad.log; grep 'reset check' $(CHECK_WORK)/reset_bad.log; \
	  test $$status -ne 0 && grep -q 'FAIL reset check' $(CHECK_WORK)/reset_bad.log \
	    || { echo "the check passed an output buffer without reset"; exit 1; }; \
	  echo "the check failed on the missing reset, as it must"

# ------------------------------------------------------------------------------
# Threshold flavours and idle power
# ------------------------------------------------------------------------------

.PHONY: vt-share vt-share-bad idle-power idle-power-bad

POWER_WORK := $(BUILD)/power

# The latest stage of a level: routed if it exists, else placed. The stage
# files are never prerequisites here, so these checks start no layout run.
latest_stage  = $(if $(wildcard $(1)/6_final.odb),6_final,3_place)
stage_netlist = $(if $(filter 6_final,$(2)),$(3)/6_final.v,$(1)/placed.v)
stage_spef    = $(if $(filter 6_final,$(2)),$(wildcard $(1)/6_final.spef))

BANK_STAGE  := $(call latest_stage,$(BANK_RES))
TOP_STAGE   := $(call latest_stage,$(TOP_RES))
BANK_LATEST := $(call stage_netlist,$(BANK_WORK),$(BANK_STAGE),$(BANK_RES))
TOP_LATEST  := $(call stage_netlist,$(TOP_WORK),$(TOP_STAGE),$(TOP_RES))

vt-share:
	python3 scripts/vt_share.py --bank $(BANK_LATEST) --top $(TOP_LATEST)

# The bank with every regular cell renamed to SLVT must fail
vt-share-bad:
	mkdir -p $(POWER_WORK)
	sed -E 's/(_ASAP7_75t_)R\b/\1SL/g' $(BANK_LATEST) > $(POWER_WORK)/llr_bank_slvt.v
	! cmp -s $(BANK_LATEST) $(POWER_WORK)/llr_bank_slvt.v || { echo "no cell was renamed"; exit 1; }
	python3 scripts/vt_share.py --bank $(POWER_WORK)/llr_bank_slvt.v --top $(TOP_LATEST) \
	  > $(POWER_WORK)/vt_share_bad.log 2>&1; status=$$?; cat $(POWER_WORK)/vt_share_bad.log; \
	  test $$status -ne 0 && grep -q '^FAIL  SLVT share' $(POWER_WORK)/vt_share_bad.log \
	    || { echo "the check passed a bank of SLVT cells"; exit 1; }; \
	  echo "the check failed on the renamed cells, as it must"

# Power at the typical corner, on the latest stage of each level
BANKS           := 0 1 2 3 4 5 6 7
BENCH_SOURCES   := tb/charr_llr_tb.sv $(TOP_SIM_RTL)
BANK_POWER_LIBS := $(call corner_libs,$(BANK_VT),TT) $(SRAM_LIBS)
TOP_POWER_LIBS  := $(call corner_libs,$(TOP_VT),TT) $(BANK_WORK)/views/llr_bank_TT.lib

# Full runs of the bench with a line per cycle, from which the windows are taken
$(POWER_WORK)/bench_%.log: $(BENCH_SOURCES) tests/cases/%_ops.hex
	$(call simulate,$@,charr_llr_tb,,$(BENCH_SOURCES),$(GATE_MODELS),+test=$* +verbose=1); \
	  $(call judge,$$?,$@,^BENCH PASS)

$(POWER_WORK)/windows.txt: $(POWER_WORK)/bench_idle.log $(POWER_WORK)/bench_workload.log scripts/power_activity.py
	python3 scripts/power_activity.py windows --idle-log $(word 1,$^) --workload-log $(word 2,$^) --output $@

# The stage constraints name the slow library in set_driving_cell, which is
# not read at the typical corner, so those lines are left out
$(POWER_WORK)/llr_bank.sdc: $(BANK_RES)/$(BANK_STAGE).sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(POWER_WORK)/charr_llr.sdc: $(TOP_RES)/$(TOP_STAGE).sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

POWER_INPUTS := $(POWER_WORK)/windows.txt $(POWER_WORK)/llr_bank.sdc $(POWER_WORK)/charr_llr.sdc \
                scripts/power_activity.py scripts/power_report.tcl

# $(call power_runs,folder,test of the idle activity,window of the idle activity):
# activity of both runs, mapped onto the top and each bank instance, and the
# power of every level
define power_runs
	mkdir -p $(1)
	for run in idle workload; do \
	  test=workload; window=workload; \
	  if [ $$run = idle ]; then test=$(2); window=$(3); fi; \
	  read name from to first last < <(grep "^$$window " $(POWER_WORK)/windows.txt) || exit 1; \
	  echo "$$run activity: +test=$$test, cycles $$first to $$last, $$from to $$to ps"; \
	  $(call activity,$(1)/$$run.sim.log,$(1)/$$run.saif,charr_llr_tb,charr_llr_tb.dut,$(BENCH_SOURCES),$(GATE_MODELS),+test=$$test,$$from,$$to) || exit 1; \
	  ! grep -E 'rror|FAIL' $(1)/$$run.sim.log || exit 1; \
	  python3 scripts/power_activity.py map --activity $(1)/$$run.saif --window $$((to - from)) \
	    --netlist $(TOP_LATEST) --level charr_llr --scope charr_llr_tb/dut --output $(1)/$${run}_top.saif || exit 1; \
	  python3 scripts/power_activity.py map --activity $(1)/$$run.saif --window $$((to - from)) \
	    --netlist $(BANK_LATEST) --level llr_bank \
	    $(foreach bank,$(BANKS),--scope charr_llr_tb/dut/u_bank$(bank) --output $(1)/$${run}_bank$(bank).saif) || exit 1; \
	  $(call power_report,$(TOP_RES)/$(TOP_STAGE).odb,$(TOP_POWER_LIBS),$(POWER_WORK)/charr_llr.sdc,$(call stage_spef,$(TOP_RES),$(TOP_STAGE)),$(1)/$${run}_top.saif,charr_llr,$(1)/$${run}_top) || exit 1; \
	  for bank in $(BANKS); do \
	    $(call power_report,$(BANK_RES)/$(BANK_STAGE).odb,$(BANK_POWER_LIBS),$(POWER_WORK)/llr_bank.sdc,$(call stage_spef,$(BANK_RES),$(BANK_STAGE)),$(1)/$${run}_bank$$bank.saif,llr_bank,$(1)/$${run}_bank$$bank) || exit 1; \
	  done; \
	done
endef

idle-power: $(POWER_INPUTS)
	@echo "bank: $(BANK_STAGE), top: $(TOP_STAGE)"
	$(call power_runs,$(POWER_WORK)/runs,idle,idle)
	python3 scripts/power_activity.py summary --folder $(POWER_WORK)/runs | tee $(POWER_WORK)/runs/summary.txt; \
	  exit $${PIPESTATUS[0]}

# The workload's window in place of the idle one must fail the limit
idle-power-bad: $(POWER_INPUTS)
	$(call power_runs,$(POWER_WORK)/bad,workload,workload)
	python3 scripts/power_activity.py summary --folder $(POWER_WORK)/bad > $(POWER_WORK)/bad/summary.txt 2>&1; \
	  status=$$?; grep -E '^(FIGURE|FAIL|PASS)' $(POWER_WORK)/bad/summary.txt; \
	  test $$status -ne 0 && grep -q '^FAIL  idle standard-cell power' $(POWER_WORK)/bad/summary.txt \
	    || { echo "the check passed the workload as idle"; exit 1; }; \
	  echo "the check failed on the workload window, as it must"

# ------------------------------------------------------------------------------
# Static drop of both levels added
# ------------------------------------------------------------------------------

# The bank's drop from the top's M6 crossings and the top's from its feeds to
# those crossings add on each rail; both levels' sign-off runs must be there
.PHONY: ir-total ir-total-bad

IR_LEVELS := llr_bank=$(BUILD)/signoff/llr_bank charr_llr=$(BUILD)/signoff/charr_llr
IR_BAD    := $(BUILD)/checks/ir_bad

ir-total:
	python3 scripts/ir_total.py $(IR_LEVELS)

# The top's VDD figure raised to 2.40% must fail the sum, and a level without
# its VSS analysis must fail too
ir-total-bad:
	rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)/raised/ir $(IR_BAD)/missing/ir
	cp $(BUILD)/signoff/charr_llr/ir/VDD.log $(BUILD)/signoff/charr_llr/ir/VSS.log $(IR_BAD)/raised/ir/
	sed -i -E 's/^(Percentage drop *: *)[0-9.]+/\12.40/' $(IR_BAD)/raised/ir/VDD.log
	! cmp -s $(BUILD)/signoff/charr_llr/ir/VDD.log $(IR_BAD)/raised/ir/VDD.log || { echo "no figure was raised"; exit 1; }
	cp $(BUILD)/signoff/charr_llr/ir/VDD.log $(IR_BAD)/missing/ir/
	python3 scripts/ir_total.py llr_bank=$(BUILD)/signoff/llr_bank charr_llr=$(IR_BAD)/raised > $(IR_BAD)/raised.log 2>&1; \
	  status=$$?; cat $(IR_BAD)/raised.log; \
	  test $$status -ne 0 && grep -q '^FAIL  VDD' $(IR_BAD)/raised.log && grep -q '^PASS  VSS' $(IR_BAD)/raised.log \
	    || { echo "the check passed a raised drop"; exit 1; }
	python3 scripts/ir_total.py llr_bank=$(BUILD)/signoff/llr_bank charr_llr=$(IR_BAD)/missing > $(IR_BAD)/missing.log 2>&1; \
	  status=$$?; cat $(IR_BAD)/missing.log; \
	  test $$status -ne 0 && grep -q '^FAIL  charr_llr VSS' $(IR_BAD)/missing.log \
	    || { echo "the check passed a missing analysis"; exit 1; }
	@echo "the check failed on the raised and the missing drop, as it must"

# ------------------------------------------------------------------------------
# Bank supply feed points under the top's M6 straps
# ------------------------------------------------------------------------------

# The bank's drop analysis is fed only where the top's straps cross its own
bank-feed-points: $(BANK_WORK)/final.def $(TOP_WORK)/placed.def
	python3 scripts/bank_feed_points.py $^ > signoff/llr_bank.power.toml

# The top's drop analysis is fed where its M7 straps cross the chip's M8
# straps, which the floorplan note assumes: a pair across each bank row's
# middle and further pairs at a sixth of the row pitch
top-feed-points: $(TOP_WORK)/placed.def $(BANK_WORK)/views/llr_bank.lef
	python3 scripts/power_sources.py $^ > signoff/charr_llr.power.toml

# ------------------------------------------------------------------------------
# Flat timing of the top with every bank
# ------------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-bad

FLAT_WORK    := $(BUILD)/flat
FLAT_BANKS   := $(foreach bank,0 1 2 3 4 5 6 7,u_bank$(bank))
FLAT_MODES   := func shift
FLAT_CORNERS := SS TT FF
SIGNOFF_TOP  := $(BUILD)/signoff/charr_llr/report.json

# The routed top once its final stage exists, else the placed top with
# parasitics estimated from placement and ideal clocks. The stage files are
# never prerequisites here, so these checks start no layout run.
ifneq ($(wildcard $(TOP_RES)/6_final.odb),)
FLAT_STAGE    := routed
FLAT_TOP_NET  := $(TOP_RES)/6_final.v
FLAT_TOP_SPEF := $(TOP_RES)/6_final.spef
FLAT_CLOCKS   := propagated
FLAT_OWN_VIEW := $(TOP_WORK)/eco1/eco/eco.log
else
FLAT_STAGE    := placed
FLAT_TOP_NET  := $(TOP_WORK)/placed.v
FLAT_TOP_SPEF := $(FLAT_WORK)/placed_top.spef
FLAT_CLOCKS   := ideal
FLAT_OWN_VIEW := $(TOP_WORK)/placed/summary.txt
endif

flat_libs  = $(call corner_libs,$(sort $(TOP_VT) $(BANK_VT)),$(1)) $(SRAM_LIBS)
flat_spefs = $(foreach bank,$(filter-out $(2),$(FLAT_BANKS)),$(bank) $(BANK_WORK)/views/llr_bank_$(1).spef)

# The top's sign-off report gives the view-based slack if it is newer than
# the top's netlist and has timing, else the top's own last report does. An
# own report newer than the netlist belongs to a later run and is not read.
define flat_prepare
	mkdir -p $(FLAT_WORK)/bad
	@echo "flat timing of the $(FLAT_STAGE) top: $(FLAT_TOP_NET), $(FLAT_TOP_SPEF), $(FLAT_CLOCKS) clocks"
	$(if $(filter placed,$(FLAT_STAGE)),$(call estimate_spef,$(TOP_RES)/3_place.odb,$(call flat_libs,SS) $(BANK_VIEW_SS),$(FLAT_TOP_SPEF)))
	view=$(FLAT_OWN_VIEW); \
	  if [ $(SIGNOFF_TOP) -nt $(FLAT_TOP_NET) ] && grep -q '"setup_slack_func_SS_ns"' $(SIGNOFF_TOP); then view=$(SIGNOFF_TOP); \
	  elif [ $$view -nt $(FLAT_TOP_NET) ]; then echo "$$view is newer than the top's netlist"; view=none; fi; \
	  echo "view-based slack of the top from $$view"; echo $$view > $(FLAT_WORK)/view
endef

# $(call flat_session,mode,corner,sdc,instance and spef pairs,folder)
FLAT_BANK_NET := $(BANK_WORK)/views/llr_bank.v
flat_session  = $(call flat_timing,$(1),$(2),$(call flat_libs,$(2)),$(3),$(FLAT_TOP_NET),$(FLAT_TOP_SPEF),$(FLAT_CLOCKS),$(FLAT_BANK_NET),$(FLAT_BANKS),$(4),$$(cat $(FLAT_WORK)/view),$(5))

# Every mode and corner in a session of its own. A session passes with
# status 0 and its setup line.
flat-timing:
	$(flat_prepare)
	( status=0; \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,$(mode),$(corner),constraints/charr_llr.$(mode).sdc,$(call flat_spefs,$(corner)),$(FLAT_WORK)/$(mode)_$(corner)); \
	  code=$$?; log=$(FLAT_WORK)/$(mode)_$(corner).log; grep -E '^(FIGURE|PATH|NOTE|PASS|FAIL)' $$log; \
	  grep -q '^FAIL' $$log || test $$code -eq 0 || tail -3 $$log; \
	  test $$code -eq 0 && grep -q '^PASS  $(mode) $(corner): setup WNS' $$log || status=1;)) \
	  if [ $$status -eq 0 ]; then echo "PASS  flat timing in every mode and corner"; \
	  else echo "FAIL  flat timing"; fi; exit $$status ) | tee $(FLAT_WORK)/summary.txt; \
	exit $${PIPESTATUS[0]}

# A period cut by 20% in the constraints must fail setup, by at least 150 of
# the 188 ps cut against the same session with the committed constraints,
# and u_bank5 read without its SPEF must fail the annotation of that bank
flat_setup = sed -n 's/^FIGURE setup_wns_func_SS_ps //p' $(FLAT_WORK)/bad/$(1).log

flat-timing-bad:
	$(flat_prepare)
	sed 's/^set period 941$$/set period 753/' constraints/charr_llr.func.sdc > $(FLAT_WORK)/bad/charr_llr.func.sdc
	! cmp -s constraints/charr_llr.func.sdc $(FLAT_WORK)/bad/charr_llr.func.sdc || { echo "the period was not cut"; exit 1; }
	$(call flat_session,func,SS,constraints/charr_llr.func.sdc,$(call flat_spefs,SS),$(FLAT_WORK)/bad/committed); \
	  grep -E '^(PASS|FAIL)  func SS: setup' $(FLAT_WORK)/bad/committed.log
	$(call flat_session,func,SS,$(FLAT_WORK)/bad/charr_llr.func.sdc,$(call flat_spefs,SS),$(FLAT_WORK)/bad/period); \
	  code=$$?; grep -E '^(PASS|FAIL)  func SS: setup' $(FLAT_WORK)/bad/period.log; \
	  committed=$$($(call flat_setup,committed)); cut=$$($(call flat_setup,period)); \
	  test $$code -ne 0 && grep -q '^FAIL  func SS: setup WNS' $(FLAT_WORK)/bad/period.log \
	    && awk -v a="$$committed" -v b="$$cut" 'BEGIN { exit !(a != "" && b != "" && a - b >= 150) }' \
	    || { echo "the check passed a period of 753 ps, or setup moved too little ($$committed to $$cut ps)"; exit 1; }
	$(call flat_session,func,SS,constraints/charr_llr.func.sdc,$(call flat_spefs,SS,u_bank5),$(FLAT_WORK)/bad/spef); \
	  code=$$?; grep -E '^(PASS|FAIL)  func SS: u_bank' $(FLAT_WORK)/bad/spef.log; \
	  test $$code -ne 0 && grep -q '^FAIL  func SS: u_bank5 has [1-9][0-9]* unannotated' $(FLAT_WORK)/bad/spef.log \
	    && ! grep -q '^FAIL  func SS: u_bank[0-46-7] has' $(FLAT_WORK)/bad/spef.log \
	    || { echo "the check passed a bank without its SPEF"; exit 1; }
	@echo "the check failed on the cut period and on the missing SPEF, as it must"
# ------------------------------------------------------------------------------
# Register clock arrival of the top and of each bank
# ------------------------------------------------------------------------------

# From the flat session at SS: the top's registers must be clocked at most
# 400 ps after the edge at the clock pin on the mean, and each bank's
# registers within 25 ps of the top's on the mean.
.PHONY: clock-arrival clock-arrival-bad

ARRIVAL_TOP_MAX     ?= 400
ARRIVAL_BANK_OFFSET ?= 25
ARRIVAL_CHECKS      := 9
ARRIVAL_LOG         ?= $(FLAT_WORK)/arrival

clock-arrival:
	$(flat_prepare)
	FLAT_ARRIVAL_TOP_MAX=$(ARRIVAL_TOP_MAX) FLAT_ARRIVAL_BANK_OFFSET=$(ARRIVAL_BANK_OFFSET) \
	$(call flat_session,func,SS,constraints/charr_llr.func.sdc,$(call flat_spefs,SS),$(ARRIVAL_LOG)); \
	  grep -E '^ARRIVAL|^(PASS|FAIL)  func SS: (top|u_bank[0-7]) registers' $(ARRIVAL_LOG).log | tee $(ARRIVAL_LOG).txt; \
	  test $$(grep -c '^PASS' $(ARRIVAL_LOG).txt) -eq $(ARRIVAL_CHECKS) -a $$(grep -c '^FAIL' $(ARRIVAL_LOG).txt) -eq 0

# Limits of 300 ps and 0 ps must fail the top and every bank
clock-arrival-bad:
	! $(MAKE) --no-print-directory clock-arrival ARRIVAL_TOP_MAX=300 ARRIVAL_BANK_OFFSET=0 \
	  ARRIVAL_LOG=$(FLAT_WORK)/bad/arrival > /dev/null 2>&1 || { echo "the check passed limits of 300 and 0 ps"; exit 1; }
	grep '^FAIL' $(FLAT_WORK)/bad/arrival.txt
	test $$(grep -c '^FAIL' $(FLAT_WORK)/bad/arrival.txt) -eq $(ARRIVAL_CHECKS) || { echo "not every limit failed"; exit 1; }
	@echo "the check failed on the tightened limits, as it must"

include make/spares.mk
include make/handoff.mk

include make/latency.mk
include make/analysis.mk
include make/release.mk
include make/paths.mk
include make/mutants.mk
include make/clock_gate.mk
include make/bench.mk
