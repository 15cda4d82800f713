# ==============================================================================
# analysis.mk - hold buffers by path class and bank port budgets
# ==============================================================================

include tools/analysis.mk

.PHONY: hold-classes hold-classes-bad port-budgets port-budgets-bad budget-contract budgets-met budgets-met-bad

ANALYSIS_WORK := $(BUILD)/analysis

# The routed layouts, unless copies are named instead. The stage files are
# never prerequisites here, so these analyses start no layout run.
ANALYSIS_BANK_RES   ?= $(BANK_RES)
ANALYSIS_TOP_RES    ?= $(TOP_RES)
ANALYSIS_BANK_VIEWS ?= $(BANK_WORK)/views

# ------------------------------------------------------------------------------
# Hold buffers by path class
# ------------------------------------------------------------------------------

# A hold buffer belongs to the first of these stages that holds its name, and
# to the ECO if none does
HOLD_STAGES := placement:3_place clock_tree:4_cts routing:5_3_fillcell
HOLD_WORK   := $(ANALYSIS_WORK)/hold

stage_label = $(word 1,$(subst :, ,$(1)))
stage_db    = $(word 2,$(subst :, ,$(1))).odb
stage_names = $(HOLD_WORK)/$(2)_$(call stage_label,$(1)).txt
stage_pairs = $(foreach stage,$(HOLD_STAGES),$(call stage_label,$(stage)) $(call stage_names,$(stage),$(1)))

# $(call hold_level,level,results folder,libs,sdc): one level at FF
define hold_level
	mkdir -p $(HOLD_WORK)
	$(foreach stage,$(HOLD_STAGES),$(call hold_names,$(1),$(2)/$(call stage_db,$(stage)),$(call stage_names,$(stage),$(1))) || exit 1;)
	$(call hold_classes,$(1),$(2)/6_final.odb,$(3),$(4),$(2)/6_final.spef,$(call stage_pairs,$(1)),$(ANALYSIS_WORK)/hold_classes_$(1).txt)
	cat $(ANALYSIS_WORK)/hold_classes_$(1).txt
endef

BANK_FAST_LIBS := $(call corner_libs,$(BANK_VT),FF) $(SRAM_LIBS)
TOP_FAST_LIBS  := $(call corner_libs,$(TOP_VT),FF) $(ANALYSIS_BANK_VIEWS)/llr_bank_FF.lib

hold-classes:
	$(call hold_level,llr_bank,$(ANALYSIS_BANK_RES),$(BANK_FAST_LIBS),$(BANK_SDC))
	$(call hold_level,charr_llr,$(ANALYSIS_TOP_RES),$(TOP_FAST_LIBS),$(TOP_SDC))

# The bank read with the top's parasitics must fail the annotation
hold-classes-bad:
	mkdir -p $(HOLD_WORK)/bad
	$(call hold_classes,llr_bank,$(ANALYSIS_BANK_RES)/6_final.odb,$(BANK_FAST_LIBS),$(BANK_SDC),$(ANALYSIS_TOP_RES)/6_final.spef,,$(HOLD_WORK)/bad/spef.txt); \
	  status=$$?; grep '^FAIL' $(HOLD_WORK)/bad/spef.txt.log; \
	  test $$status -ne 0 && grep -q '^FAIL  llr_bank: [0-9]* drivers with loads have no parasitics' $(HOLD_WORK)/bad/spef.txt.log \
	    || { echo "the analysis took the bank with the top's parasitics"; exit 1; }; \
	  echo "the analysis failed on the wrong parasitics, as it must"

# ------------------------------------------------------------------------------
# Bank port budgets from the top's routed timing
# ------------------------------------------------------------------------------

# Sign-off read release 1.0's top 10.6 ps worse in setup than its ECO, and
# flat timing was within 9 ps of the views, so 15 ps on the maximum side.
# More left the bank's ingress data too narrow a window to mend its hold
# under a minimum of -20 ps (bank-route-17).
BUDGET_MARGIN := 15

# The minimum side keeps the top's ECO hold margin of 7 ps and adds 6.1 ps,
# the largest gap between flat and view-based hold in release 1.0, so 15 ps
# after rounding up.
BUDGET_HOLD_MARGIN := 15
BUDGET_WORK        := $(ANALYSIS_WORK)/budgets
ANALYSIS_RUN       ?= the layouts read

BANK_SLOW_LIBS := $(call corner_libs,$(BANK_VT),SS) $(SRAM_LIBS)
TOP_SLOW_LIBS  := $(call corner_libs,$(TOP_VT),SS) $(ANALYSIS_BANK_VIEWS)/llr_bank_SS.lib
BANK_LIBS_SS   := $(BANK_SLOW_LIBS)
BANK_LIBS_FF   := $(BANK_FAST_LIBS)
TOP_LIBS_SS    := $(TOP_SLOW_LIBS)
TOP_LIBS_FF    := $(TOP_FAST_LIBS)

# Each corner is timed in a session of its own.
# $(call bank_ports,corner,output[,budgets])
bank_ports = BUDGET_CORNER=$(1) $(call port_timing,llr_bank,$(ANALYSIS_BANK_RES)/6_final.odb,$(BANK_LIBS_$(1)),$(BANK_SDC),$(ANALYSIS_BANK_RES)/6_final.spef,$(2),$(3))
# $(call top_pins,corner,output)
top_pins   = BUDGET_CORNER=$(1) $(call port_timing,charr_llr,$(ANALYSIS_TOP_RES)/6_final.odb,$(TOP_LIBS_$(1)),$(TOP_SDC),$(ANALYSIS_TOP_RES)/6_final.spef,$(2))

# $(call budget_drafts,abstract,slow view,fast view,folder)
budget_drafts = python3 scripts/port_budgets.py budgets --lef $(1) --view $(2) --fast-view $(3) \
                  --top $(BUDGET_WORK)/top_pins_SS.tsv --fast-top $(BUDGET_WORK)/top_pins_FF.tsv \
                  --bank $(BUDGET_WORK)/bank_room_SS.txt --fast-bank $(BUDGET_WORK)/bank_room_FF.txt \
                  --config signoff/llr_bank.toml --margin $(BUDGET_MARGIN) --hold-margin $(BUDGET_HOLD_MARGIN) \
                  --json $(4)/budgets.json --sdc $(4)/llr_bank.budgets.sdc --toml $(4)/llr_bank.budgets.toml \
                  --run '$(ANALYSIS_RUN)'

# $(call budget_report,slow trial,fast trial,report,table)
budget_report = python3 scripts/port_budgets.py report --json $(BUDGET_WORK)/budgets.json \
                  --bank $(BUDGET_WORK)/bank_room_SS.txt --fast-bank $(BUDGET_WORK)/bank_room_FF.txt \
                  --check $(1) --fast-check $(2) --report $(3) --rst $(4)

# The bank is timed at SS and FF, once without port delays and once under the drafts
port-budgets:
	mkdir -p $(BUDGET_WORK)
	$(call bank_ports,SS,$(BUDGET_WORK)/bank_room_SS.txt)
	$(call bank_ports,FF,$(BUDGET_WORK)/bank_room_FF.txt)
	$(call top_pins,SS,$(BUDGET_WORK)/top_pins_SS.tsv)
	$(call top_pins,FF,$(BUDGET_WORK)/top_pins_FF.tsv)
	$(call budget_drafts,$(ANALYSIS_BANK_VIEWS)/llr_bank.lef,$(ANALYSIS_BANK_VIEWS)/llr_bank_SS.lib,$(ANALYSIS_BANK_VIEWS)/llr_bank_FF.lib,$(BUDGET_WORK))
	$(call bank_ports,SS,$(BUDGET_WORK)/bank_trial_SS.txt,$(BUDGET_WORK)/llr_bank.budgets.sdc)
	$(call bank_ports,FF,$(BUDGET_WORK)/bank_trial_FF.txt,$(BUDGET_WORK)/llr_bank.budgets.sdc)
	$(call budget_report,$(BUDGET_WORK)/bank_trial_SS.txt,$(BUDGET_WORK)/bank_trial_FF.txt,$(ANALYSIS_WORK)/port_budgets.txt,$(BUDGET_WORK)/llr_bank.budgets.rst)

# An abstract with a pin that the top lacks, the fast view in place of the
# slow one, a trial with one maximum budget 5 ps above the drafts', a trial
# with one minimum budget above what the top gives, fast cell libraries with
# the slow view and the bank read with the top's parasitics must all fail
port-budgets-bad: port-budgets
	mkdir -p $(BUDGET_WORK)/bad
	sed 's/^\( *\)\(PIN\|END\) in_valid$$/\1\2 in_valid_spare/' $(ANALYSIS_BANK_VIEWS)/llr_bank.lef > $(BUDGET_WORK)/bad/llr_bank.lef
	test $$(grep -c 'in_valid_spare$$' $(BUDGET_WORK)/bad/llr_bank.lef) -eq 2 || { echo "no pin was renamed"; exit 1; }
	$(call budget_drafts,$(BUDGET_WORK)/bad/llr_bank.lef,$(ANALYSIS_BANK_VIEWS)/llr_bank_SS.lib,$(ANALYSIS_BANK_VIEWS)/llr_bank_FF.lib,$(BUDGET_WORK)/bad) \
	  > $(BUDGET_WORK)/bad/pin.log 2>&1; status=$$?; cat $(BUDGET_WORK)/bad/pin.log; \
	  test $$status -ne 0 && grep -q '^FAIL  u_bank0/in_valid_spare of the abstract is not timed' $(BUDGET_WORK)/bad/pin.log \
	    || { echo "the analysis took an abstract with a pin that the top lacks"; exit 1; }
	$(call budget_drafts,$(ANALYSIS_BANK_VIEWS)/llr_bank.lef,$(ANALYSIS_BANK_VIEWS)/llr_bank_FF.lib,$(ANALYSIS_BANK_VIEWS)/llr_bank_FF.lib,$(BUDGET_WORK)/bad) \
	  > $(BUDGET_WORK)/bad/view.log 2>&1; status=$$?; cat $(BUDGET_WORK)/bad/view.log; \
	  test $$status -ne 0 && grep -q '^FAIL  mean register latency .* the view is not of this layout' $(BUDGET_WORK)/bad/view.log \
	    || { echo "the analysis took the fast view for the slow one"; exit 1; }

	awk '!done && match($$0, /-max [0-9]+/) { value = substr($$0, RSTART + 5, RLENGTH - 5); \
	  $$0 = substr($$0, 1, RSTART + 4) (value + 5) substr($$0, RSTART + RLENGTH); done = 1 } 1' \
	  $(BUDGET_WORK)/llr_bank.budgets.sdc > $(BUDGET_WORK)/bad/llr_bank.budgets.sdc
	! cmp -s $(BUDGET_WORK)/llr_bank.budgets.sdc $(BUDGET_WORK)/bad/llr_bank.budgets.sdc || { echo "no budget was changed"; exit 1; }
	$(call bank_ports,SS,$(BUDGET_WORK)/bad/bank_trial_SS.txt,$(BUDGET_WORK)/bad/llr_bank.budgets.sdc)
	$(call budget_report,$(BUDGET_WORK)/bad/bank_trial_SS.txt,$(BUDGET_WORK)/bank_trial_FF.txt,$(BUDGET_WORK)/bad/port_budgets.txt,$(BUDGET_WORK)/bad/llr_bank.budgets.rst) \
	  > $(BUDGET_WORK)/bad/trial.log 2>&1; status=$$?; cat $(BUDGET_WORK)/bad/trial.log; \
	  test $$status -ne 0 && grep -q '^FAIL  .* its room less its budget is' $(BUDGET_WORK)/bad/trial.log \
	    || { echo "the analysis took a trial under other budgets"; exit 1; }

# The first minimum budget raised by its margin and 5 ps more lies above the
# top's earliest arrival at the corner that set it
	awk '!done && match($$0, /-min -?[0-9]+/) { value = substr($$0, RSTART + 5, RLENGTH - 5); \
	  $$0 = substr($$0, 1, RSTART + 4) (value + $(BUDGET_HOLD_MARGIN) + 5) substr($$0, RSTART + RLENGTH); done = 1 } 1' \
	  $(BUDGET_WORK)/llr_bank.budgets.sdc > $(BUDGET_WORK)/bad/llr_bank.min.sdc
	! cmp -s $(BUDGET_WORK)/llr_bank.budgets.sdc $(BUDGET_WORK)/bad/llr_bank.min.sdc || { echo "no budget was changed"; exit 1; }
	$(call bank_ports,SS,$(BUDGET_WORK)/bad/bank_min_SS.txt,$(BUDGET_WORK)/bad/llr_bank.min.sdc)
	$(call bank_ports,FF,$(BUDGET_WORK)/bad/bank_min_FF.txt,$(BUDGET_WORK)/bad/llr_bank.min.sdc)
	$(call budget_report,$(BUDGET_WORK)/bad/bank_min_SS.txt,$(BUDGET_WORK)/bad/bank_min_FF.txt,$(BUDGET_WORK)/bad/port_budgets_min.txt,$(BUDGET_WORK)/bad/llr_bank.budgets_min.rst) \
	  > $(BUDGET_WORK)/bad/min.log 2>&1; status=$$?; cat $(BUDGET_WORK)/bad/min.log; \
	  test $$status -ne 0 && grep -q '^FAIL  .* with a minimum delay of .* above the .* that the top gives' $(BUDGET_WORK)/bad/min.log \
	    || { echo "the analysis took a minimum budget above the top's earliest arrival"; exit 1; }

	BUDGET_CORNER=FF $(call port_timing,charr_llr,$(ANALYSIS_TOP_RES)/6_final.odb,$(call corner_libs,$(TOP_VT),FF) $(ANALYSIS_BANK_VIEWS)/llr_bank_SS.lib,$(TOP_SDC),$(ANALYSIS_TOP_RES)/6_final.spef,$(BUDGET_WORK)/bad/corner.tsv); \
	  status=$$?; test $$status -ne 0 && grep -q '^FAIL  charr_llr: .*llr_bank_SS.lib is not of the corner FF' $(BUDGET_WORK)/bad/corner.tsv.log \
	    || { echo "the analysis took the slow view among fast libraries"; exit 1; }
	BUDGET_CORNER=SS $(call port_timing,llr_bank,$(ANALYSIS_BANK_RES)/6_final.odb,$(BANK_SLOW_LIBS),$(BANK_SDC),$(ANALYSIS_TOP_RES)/6_final.spef,$(BUDGET_WORK)/bad/spef.txt); \
	  status=$$?; test $$status -ne 0 && grep -q '^FAIL  llr_bank: [0-9]* drivers with loads have no parasitics' $(BUDGET_WORK)/bad/spef.txt.log \
	    || { echo "the analysis took the bank with the top's parasitics"; exit 1; }
	@echo "the analysis failed on the renamed pin, the wrong view, both changed trials, the mixed corners and the wrong parasitics, as it must"

# ------------------------------------------------------------------------------
# Budgets in force
# ------------------------------------------------------------------------------

# Fixed once for release 1.3, before the bank is hardened: for each bus the
# higher maximum and the lower minimum of release 1.2's budgets and of the
# drafts of its final top, both of which the 1.2 layouts met but for rst_n's
# minimum at the bank (2.8 ps at FF), which the bank's own hold repair mends.
# The ingress data keeps its budget of release 1.2: the bank had 4.9 ps of
# room above its maximum and 2.8 ps below the draft's minimum at FF, and the
# draft's lower maximum crowded the top's crossbar (top-route-61).
# Both inputs are kept as written (constraints/budgets/).
BUDGET_CONTRACT_IN   := constraints/budgets/llr_bank.budgets-1.2.sdc
BUDGET_CONTRACT_TOP  := constraints/budgets/llr_bank.drafts-top-route-60.json
BUDGET_CONTRACT_RUN  := top-route-51 and top-route-52 (the budgets of release 1.2) and of top-route-60 on bank-route-31 (release 1.2), the looser of each pair but for the ingress data, which keeps release 1.2's

budget-contract:
	mkdir -p $(BUDGET_WORK)
	python3 scripts/port_budgets.py contract --in-force $(BUDGET_CONTRACT_IN) --drafts $(BUDGET_CONTRACT_TOP) \
	  --config signoff/llr_bank.toml --json $(BUDGET_WORK)/contract.json --sdc constraints/llr_bank.budgets.sdc \
	  --toml $(BUDGET_WORK)/contract.toml --run "$(BUDGET_CONTRACT_RUN)" --keep in_data

# ------------------------------------------------------------------------------
# The bank against the budgets derived from the final top
# ------------------------------------------------------------------------------

# The report's last two notes judge the bank's own timing under the drafts
budgets_met = grep -q '^NOTE  the bank meets every budget$$' $(1) \
                && grep -q '^NOTE  the bank meets every minimum budget in hold$$' $(1) \
                && echo "PASS  the bank meets every maximum and minimum budget derived from the layouts read" \
                || { grep '^NOTE  the bank misses' $(1); echo "FAIL  the bank misses budgets derived from the layouts read"; false; }

# The top's side of each bank pin: its arrivals and requirements at SS and FF,
# in both modes, against the budgets in force less the margins. In scan shift
# the bank's maximum budgets give way to one share of the shift period.
TOP_SHIFT_SDC     := constraints/charr_llr.shift.sdc
BANK_SHIFT_SHARE   = $(shell sed -n 's/^set shift_part \([0-9]*\)$$/\1/p' constraints/llr_bank.shift.sdc)
BANK_SCAN_IN_SHARE = $(shell sed -n 's/^set scan_in_part \([0-9]*\)$$/\1/p' constraints/llr_bank.shift.sdc)
top_shift_pins     = BUDGET_CORNER=$(1) $(call port_timing,charr_llr,$(ANALYSIS_TOP_RES)/6_final.odb,$(TOP_LIBS_$(1)),$(TOP_SHIFT_SDC),$(ANALYSIS_TOP_RES)/6_final.spef,$(2))

# $(call top_side,budgets,report[,sessions left out])
top_side = python3 scripts/port_budgets.py top-side --budgets $(1) --shift-max $(BANK_SHIFT_SHARE) \
             --shift-max-for 'scan_in*=$(BANK_SCAN_IN_SHARE)' \
             --margin $(BUDGET_MARGIN) --hold-margin $(BUDGET_HOLD_MARGIN) --report $(2) \
             $(foreach session,$(filter-out $(3),func,SS func,FF shift,SS shift,FF),--session $(session),$(if $(filter func,$(word 1,$(subst $(comma), ,$(session)))),$(BUDGET_WORK)/top_pins_$(lastword $(subst $(comma), ,$(session))).tsv,$(BUDGET_WORK)/top_shift_$(lastword $(subst $(comma), ,$(session))).tsv),$(BUDGET_WORK)/bank_room_$(lastword $(subst $(comma), ,$(session))).txt)

budgets-met: port-budgets
	test -n "$(BANK_SHIFT_SHARE)" -a -n "$(BANK_SCAN_IN_SHARE)" || { echo "FAIL  no shift shares in constraints/llr_bank.shift.sdc"; exit 1; }
	$(call top_shift_pins,SS,$(BUDGET_WORK)/top_shift_SS.tsv)
	$(call top_shift_pins,FF,$(BUDGET_WORK)/top_shift_FF.tsv)
	$(call top_side,constraints/llr_bank.budgets.sdc,$(ANALYSIS_WORK)/budgets_top_side.txt)
	$(call budgets_met,$(ANALYSIS_WORK)/port_budgets.txt)

# A report whose bank misses a minimum, and no report at all, must both fail
budgets-met-bad:
	mkdir -p $(BUDGET_WORK)/bad
	{ grep -v '^NOTE  the bank m' $(ANALYSIS_WORK)/port_budgets.txt; echo 'NOTE  the bank meets every budget'; \
	  echo 'NOTE  the bank misses the minimum budgets of in_data at FF'; } > $(BUDGET_WORK)/bad/port_budgets_miss.txt
	grep -q '^Minimum side' $(BUDGET_WORK)/bad/port_budgets_miss.txt || { echo "no report to change"; exit 1; }
	! { $(call budgets_met,$(BUDGET_WORK)/bad/port_budgets_miss.txt); } || { echo "the check took a bank that misses a minimum"; exit 1; }
	! { $(call budgets_met,$(BUDGET_WORK)/bad/no_report.txt); } || { echo "the check passed without a report"; exit 1; }
	sed 's/-max [0-9]* *\(\[get_ports {in_data\*}\]\)/-max 100 \1/; s/-min -\{0,1\}[0-9]* *\(\[get_ports {rst_n}\]\)/-min 500 \1/' \
	  constraints/llr_bank.budgets.sdc > $(BUDGET_WORK)/bad/tight.sdc
	test $$(diff constraints/llr_bank.budgets.sdc $(BUDGET_WORK)/bad/tight.sdc | grep -c '^>') -eq 2 || { echo "no budget was changed"; exit 1; }
	! $(call top_side,$(BUDGET_WORK)/bad/tight.sdc,$(BUDGET_WORK)/bad/top_side_tight.txt) > $(BUDGET_WORK)/bad/tight.log 2>&1 \
	  || { echo "the top's side passed under budgets that it misses"; exit 1; }
	grep -q '^FAIL  in_data at SS in func: .* above the budget less the margin' $(BUDGET_WORK)/bad/tight.log \
	  && grep -q '^FAIL  rst_n at FF in func: .* below the budget plus the margin' $(BUDGET_WORK)/bad/tight.log \
	  || { cat $(BUDGET_WORK)/bad/tight.log; echo "the top's side did not name both misses"; exit 1; }
	! $(call top_side,constraints/llr_bank.budgets.sdc,$(BUDGET_WORK)/bad/top_side_lost.txt,func$(comma)FF) > $(BUDGET_WORK)/bad/lost.log 2>&1 \
	  || { echo "the top's side passed without the fast functional session"; exit 1; }
	grep -q '^FAIL  no session of func at FF' $(BUDGET_WORK)/bad/lost.log || { cat $(BUDGET_WORK)/bad/lost.log; exit 1; }
	@echo "the check failed on the missed minimum, the missing report, both missed windows at the top and the missing session, as it must"
