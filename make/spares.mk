# ==============================================================================
# spares.mk - spare cell report of both levels
# ==============================================================================

.PHONY: spare-report spare-report-bad

SPARE_WORK   := $(BUILD)/spares
SPARE_LIST   := $(SPARE_WORK)/spare_cells.csv
SPARE_LEVELS ?= llr_bank charr_llr

# A setting of a level's configuration that may run over several lines
config_words = $(shell sed -e ':join' -e '/\\$$/N; s/\\\n//; tjoin' flow/$(1)/config.mk | sed -n 's/^export $(2) *= *//p')

# The spare prefix is shared by both levels and read by the flat timing and
# hold analyses
export SPARE_PREFIX := $(call config_value,llr_bank,SPARE_PREFIX)
ifneq ($(SPARE_PREFIX),$(call config_value,charr_llr,SPARE_PREFIX))
$(error the levels' SPARE_PREFIX settings differ)
endif

SPARE_DEF_llr_bank   := $(BANK_WORK)/final.def
SPARE_LEFS_llr_bank  := $(call cell_lefs,$(BANK_VT)) $(SRAM_LEFS)
SPARE_DEF_charr_llr  := $(TOP_WORK)/final.def
SPARE_LEFS_charr_llr := $(call cell_lefs,$(TOP_VT)) $(BANK_LEF)

# $(call spare_report,level,def,list): the report of one level, its status
# that of the script
spare_report = python3 scripts/spare_report.py --level $(1) --def $(2) $(addprefix --lef ,$(SPARE_LEFS_$(1))) \
                 --prefix $(SPARE_PREFIX) --cells '$(call config_words,$(1),SPARE_CELLS)' \
                 --tie $(call config_value,$(1),SPARE_TIE) --distance $(call config_value,$(1),SPARE_DISTANCE) \
                 --share $(call config_value,$(1),SPARE_SHARE) \
                 --halo $(call config_value,$(1),MACRO_ROWS_HALO_X) $(call config_value,$(1),MACRO_ROWS_HALO_Y) \
                 --list $(3)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# The final layouts as they stand; the report starts no layout run. Every
# level is reported, and the list of all spares is written only if each passes.
spare-report:
	mkdir -p $(SPARE_WORK)
	@status=0; \
	$(foreach level,$(SPARE_LEVELS),\
	  $(call spare_report,$(level),$(SPARE_DEF_$(level)),$(SPARE_WORK)/$(level).csv) \
	    | tee $(SPARE_WORK)/$(level).txt; test $${PIPESTATUS[0]} -eq 0 || status=1;) \
	test $$status -eq 0 || { rm -f $(SPARE_LIST); exit 1; }; \
	{ head -1 $(SPARE_WORK)/$(firstword $(SPARE_LEVELS)).csv; \
	  $(foreach level,$(SPARE_LEVELS),tail -n +2 $(SPARE_WORK)/$(level).csv;) } > $(SPARE_LIST); \
	echo "$$(( $$(wc -l < $(SPARE_LIST)) - 1 )) spare and tie cells listed in $(SPARE_LIST)"

# ------------------------------------------------------------------------------
# Faulty inputs
# ------------------------------------------------------------------------------

# Copies of the bank's final DEF, each with one fault: a group without its
# NOR gate, a spare output that drives a net, a single group, an own cell
# moved to the die point farthest from every spare, and the file cut in two.
# Each must fail with its own message.
SPARE_BAD := $(SPARE_WORK)/bad
SPARE_FAULTS := missing:groups driven:outputs few:count far:distance cut:parse

spare-report-bad:
	rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	python3 scripts/spare_faults.py $(SPARE_DEF_llr_bank) --prefix $(SPARE_PREFIX) --folder $(SPARE_BAD)
	@$(foreach fault,$(SPARE_FAULTS),\
	  name=$(word 1,$(subst :, ,$(fault))); check=$(word 2,$(subst :, ,$(fault))); \
	  $(call spare_report,llr_bank,$(SPARE_BAD)/$$name.def,$(SPARE_BAD)/$$name.csv) > $(SPARE_BAD)/$$name.txt; \
	  status=$$?; grep '^FAIL' $(SPARE_BAD)/$$name.txt | sed "s/^/$$name: /"; \
	  test $$status -ne 0 && grep "^FAIL  llr_bank $$check" $(SPARE_BAD)/$$name.txt \
	    | grep -qF -- "$$(cat $(SPARE_BAD)/$$name.expected)" \
	    || { echo "the report passed the $$name fault, or failed it otherwise"; exit 1; };) \
	echo "the report failed on every fault, as it must"

# ------------------------------------------------------------------------------
# Map of the bank's spares for the documents; committed in doc/images
# ------------------------------------------------------------------------------

doc/images/llr_bank_spares.png: $(BANK_WORK)/final.def flow/common/picture.tcl
	PICTURE_KEEP='^$(SPARE_PREFIX)' $(call picture,$(SPARE_LEFS_llr_bank),$<,$@,0.12,0)
