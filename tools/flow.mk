# ==============================================================================
# flow.mk - tool commands and settings for every level
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
OPENROAD_EXE := /usr/local/bin/laypnr
SYNTH_EXE    := gatesyn
EQCHECK_EXE  := eqcheck
THREADS      ?= 4

# Layout scripts of the project run in the same program as the flow's stages.
PNR           = $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

vt_tag        = $(patsubst %VT,%,$(1))
corner_libs   = $(foreach vt,$(1),\
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)
cell_lefs     = $(LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

SRAM_LIBS    := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
SRAM_LEFS    := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_128x64.lef

# Cells barred everywhere: the platform's own list, the plain scan and clock
# gate cells (instantiated ones stay), and DFFHQx4, which has no scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_EFFORT ?= high

# $(call synthesize,top,netlist,sdc,rtl files,stdcell vt list,macro libs,macro lefs,reports,stages,kept modules)
define synthesize
	mkdir -p $(dir $(2)) $(8)
	SYNTH_TOP='$(1)' SYNTH_NETLIST='$(abspath $(2))' SYNTH_SDC='$(abspath $(3))' \
	SYNTH_RTL='$(abspath $(4))' SYNTH_INCLUDE='$(abspath rtl)' SYNTH_BLACKBOXES='' SYNTH_KEEP='$(10)' \
	SYNTH_CELL_LIBS='$(call corner_libs,$(5),SS)' SYNTH_MACRO_LIBS='$(6)' \
	SYNTH_LEFS='$(call cell_lefs,$(5)) $(7)' SYNTH_WIRE_RC='$(PLATFORM_DIR)/setRC.tcl' \
	SYNTH_DONT_USE='$(DONT_USE)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_REPORTS='$(abspath $(8))' SYNTH_STAGES='$(abspath $(9))' \
	$(SYNTH_EXE) --run-record $(8)/run.json tools/synth.tcl > $(8)/synth.log 2>&1 \
	  || { tail -30 $(8)/synth.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------

# $(call orfs,level,work folder,targets[,settings]): stages of the flow on a
# netlist that is already in place, so the flow never runs its own synthesis.
orfs_results  = $(2)/results/asap7/$(1)/base
TECH_LEF_COPY = $(BUILD)/tech/asap7_tech_1x_eol.lef
define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(2)) \
	  TECH_LEF=$(abspath $(TECH_LEF_COPY)) \
	  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	  SYNTH_NETLIST_FILES=$(abspath $(call orfs_results,$(1),$(2)))/1_2_yosys.v \
	  DONT_USE_CELLS='$(DONT_USE)' $(4) \
	  -o $(abspath $(call orfs_results,$(1),$(2)))/1_2_yosys.v \
	  -o $(abspath $(call orfs_results,$(1),$(2)))/1_2_yosys.sdc \
	  $(3)
endef

# $(call placed_report,level,work folder,sdc,vt list,macro libs): timing and
# checks of the placed database, and its DEF for sign-off and pictures
define placed_report
	mkdir -p $(2)/placed
	REPORT_DB=$(call orfs_results,$(1),$(2))/3_place.odb REPORT_SDC=$(3) \
	REPORT_LIBS='$(call corner_libs,$(4),SS) $(5)' REPORT_RC=$(PLATFORM_DIR)/setRC.tcl \
	REPORT_DIR=$(2)/placed REPORT_DEF=$(2)/placed.def REPORT_NETLIST=$(2)/placed.v \
	$(PNR) flow/common/placed_report.tcl > $(2)/placed/report.log 2>&1 \
	  || { tail -40 $(2)/placed/report.log; exit 1; }
	cat $(2)/placed/summary.txt
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(2)/placed/report.log \
	  || { echo "a constraint matches nothing"; rm -f $(2)/placed.def; exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(call equivalence,top,rtl files,netlist,stages,vt list,macro libs,work folder):
# the netlist against the RTL with scan_en held low. The scan outputs are
# taken off both sides, since the RTL ties them. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level down.
eqcheck_libs = $(call corner_libs,$(1),SS) $(2)
define equivalence
	rm -rf $(7) && mkdir -p $(7)/in
	$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(call eqcheck_libs,$(5),$(6))) \
	  --remove-port scan_out -o $(7)/in/ref.v --findings $(7)/in/ref.found $(2) > $(7)/ref.log 2>&1
	sed -E '/^ +scan_out,$$/d; /^ *output \[[0-9]+:0\] scan_out;/d; /^ *assign scan_out\[/d' $(3) > $(7)/in/net.v
	cp -r $(4) $(7)/in/stages
	sed -e "s|@TOP@|$(1)|g" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(call eqcheck_libs,$(5),$(6)),'$(lib)'))|" \
	  tools/eqcheck/job.yaml.in > $(7)/job.yaml
	cd $$(realpath $(7)) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -3 run.log; exit $$status
endef
comma := ,

# $(call stage_def,database,def): the open tools read layouts as DEF only
define stage_def
	STAGE_DB=$(1) STAGE_DEF=$(2) $(PNR) flow/common/write_def.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

# $(call views,level,work folder,sdc,vt list,macro libs,database): the
# abstract, the netlist, and a timing view and SPEF at each corner, each corner
# in a session of its own
VIEW_CORNERS := SS TT FF
define views
	mkdir -p $(2)/views
	$(foreach corner,$(VIEW_CORNERS),\
	VIEW_DB=$(6) VIEW_SDC=$(3) VIEW_CORNER=$(corner) \
	VIEW_LIBS='$(call corner_libs,$(4),$(corner)) $(5)' VIEW_RC=$(PLATFORM_DIR)/setRC.tcl \
	VIEW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEW_SPEF=$(2)/views/$(1)_$(corner).spef \
	VIEW_LIB=$(2)/views/$(1)_$(corner).lib \
	$(if $(filter SS,$(corner)),VIEW_LEF=$(2)/views/$(1).lef VIEW_NETLIST=$(2)/views/$(1).v) \
	$(PNR) flow/common/views.tcl > $(2)/views/$(1)_$(corner).log 2>&1 \
	  || { tail -20 $(2)/views/$(1)_$(corner).log; exit 1; };)
endef

# ------------------------------------------------------------------------------
# Routed stages
# ------------------------------------------------------------------------------

# The bank's tree builder would spend skew on timing without a bound. 20 ps
# keeps the port registers within 12 ps of the mean arrival. It builds
# behind the root clock gate alone; the pin drives the root and the ungated
# branch directly (flow/llr_bank/clock_tree.tcl).
BANK_CTS_SETTINGS := CTS_ARGS='-max_skew 20 -clk_nets clock_root_net'

# The top's tree is bounded the same way and covers the top's registers and
# gates alone; clusters of up to 64 sinks within 60 um took a level off it.
TOP_CTS_SETTINGS  := CTS_ARGS='-max_skew 40 -sink_clustering_size 64 -sink_clustering_max_diameter 60'

FILL_MASTERS := FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ \
                DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_

# $(call extract,database,spef): parasitics of a routed database
define extract
	EXTRACT_DB=$(1) EXTRACT_SPEF=$(2) EXTRACT_RC=$(PLATFORM_DIR)/setRC.tcl \
	EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(PNR) flow/common/extract.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# Hold repair keeps no slack in hand beyond the margin at ends that already
# meet it; without this the routed top took twice the delay cells
ECO_HOLD_ARGS := -hold_missed_only

# $(call eco_settings,level,work folder,sdc,vt list,macro libs,database in,
# database out): the settings that both ECO scripts read
eco_settings = ECO_DB=$(6) ECO_OUT=$(7) ECO_SDC=$(3) ECO_REPORTS=$(2)/eco \
	ECO_SLOW_LIBS='$(call corner_libs,$(4),SS) $(5)' ECO_FAST_LIBS='$(call corner_libs,$(4),FF) $(5)' \
	ECO_RC=$(PLATFORM_DIR)/setRC.tcl ECO_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_DONT_USE='$(DONT_USE)' \
	ECO_SETUP_MARGIN=$(call config_value,$(1),ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(call config_value,$(1),ECO_HOLD_MARGIN) \
	ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)' \
	HOLD_CELLS='$(call config_value,$(1),HOLD_CELLS)' \
	MIN_ROUTING_LAYER=$(call config_value,$(1),MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call config_value,$(1),MAX_ROUTING_LAYER) \
	FILL_CELLS='$(foreach vt,$(4),$(addsuffix $(call vt_tag,$(vt)),$(FILL_MASTERS)))'

# $(call eco,level,work folder,sdc,vt list,macro libs,database in,database out):
# one repair on the extracted layout and one detailed route (flow/LEVEL/eco.tcl)
define eco
	mkdir -p $(2)/eco
	$(call extract,$(6),$(2)/eco/input.spef)
	$(call eco_settings,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) ECO_SPEF=$(2)/eco/input.spef \
	$(PNR) flow/$(1)/eco.tcl > $(2)/eco/eco.log 2>&1 || { tail -30 $(2)/eco/eco.log; exit 1; }
	grep -E 'FLW-096[012]' $(2)/eco/eco.log
endef

# $(call routed_repair,level,work folder,sdc,vt list,macro libs,database in,
# database out): laypnr's own repair of a routed database, round by round,
# with bad rounds undone (tools/routed_repair.tcl)
define routed_repair
	mkdir -p $(2)/eco
	$(call eco_settings,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) \
	ECO_ROUNDS=$(call config_value,$(1),ECO_ROUNDS) \
	ECO_POST_REPAIR=$(call config_value,$(1),ECO_POST_REPAIR) \
	$(PNR) tools/routed_repair.tcl > $(2)/eco/eco.log 2>&1 || { tail -30 $(2)/eco/eco.log; exit 1; }
	grep -E 'FLW-096[0-27]|RCX-091[0-2]' $(2)/eco/eco.log
endef

# ------------------------------------------------------------------------------
# Simulation of netlists and reset
# ------------------------------------------------------------------------------

SIM_EXE        := poppy
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
                    SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v)

# The clock gate of the RTL, and the primitives that its model uses
GATE_MODELS    := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# $(call simulate,log,top,defines,sources,library sources,plusargs): a
# four-state run with timing checks and path delays off, its output in the
# log. It is one shell command, so that a recipe can take its status.
simulate = mkdir -p $(dir $(1)) && $(SIM_EXE) sim --top $(2) --threads $(THREADS) \
             --build-threads $(THREADS) -nospecify $(addprefix -D,$(3)) $(4) \
             $(addprefix -v ,$(5)) $(6) > $(1) 2>&1

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------

# $(call activity,log,saif,top,scope,sources,library sources,plusargs,from ps,to ps):
# a bench run that writes the activity of the scope, arrays included, over a
# window in SAIF. The run is cut at the window's end by the time-out, which
# exits with status 1, so only a status above 1 fails here and the caller
# checks the duration of the SAIF.
activity = mkdir -p $(dir $(1)) && { $(SIM_EXE) sim --top $(3) --threads $(THREADS) \
             --build-threads $(THREADS) -nospecify $(5) $(addprefix -v ,$(6)) $(7) +vcd_arrays \
             --activity $(2) --activity-scope $(4) --activity-from $(8) -timeout $(9) > $(1) 2>&1; \
             test $$? -le 1 || { tail -5 $(1); false; }; }

# $(call power_report,database,libs,sdc,spef or empty,saif,scope,output prefix):
# power of one level at its annotated activity
power_report = POWER_DB=$(1) POWER_LIBS='$(2)' POWER_SDC=$(3) POWER_SPEF='$(4)' POWER_SAIF=$(5) \
               POWER_SCOPE=$(6) POWER_OUT=$(7) POWER_RC=$(PLATFORM_DIR)/setRC.tcl \
               $(PNR) scripts/power_report.tcl > $(7).log 2>&1 || { tail -20 $(7).log; false; }

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# $(call estimate_spef,database,libs,spef): parasitics of a placed database,
# estimated from the placement
estimate_spef = ESTIMATE_DB=$(1) ESTIMATE_LIBS='$(2)' ESTIMATE_SPEF=$(3) ESTIMATE_RC=$(PLATFORM_DIR)/setRC.tcl \
                $(PNR) scripts/estimate_parasitics.tcl > $(3).log 2>&1 || { tail -20 $(3).log; false; }

# $(call flat_timing,mode,corner,libs,sdc,top netlist,top spef,clocks,bank netlist,
# bank instances,instance and spef pairs,view-based report,report folder): one
# session of the top with every bank instance; its lines go to the folder's log
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(3)' FLAT_SDC=$(4) \
              FLAT_TOP_NETLIST=$(5) FLAT_TOP_SPEF=$(6) FLAT_CLOCKS=$(7) FLAT_BANK_NETLIST=$(8) \
              FLAT_BANKS='$(9)' FLAT_BANK_SPEFS='$(10)' FLAT_VIEW_REPORT=$(11) FLAT_REPORTS=$(12) \
              $(PNR) scripts/flat_timing.tcl > $(12).log 2>&1
