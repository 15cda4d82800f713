# ==============================================================================
# paths.mk - worst setup and hold paths of each level at sign-off
# ==============================================================================

.PHONY: worst-paths worst-paths-bad bank-pin-paths

# Sign-off writes each level's reports to its default folder, as make signoff
# runs it. Nothing here starts a sign-off run.
PATHS_SIGNOFF := $(BUILD)/signoff
PATHS_BAD     := $(BUILD)/checks/worst_paths_bad

worst-paths:
	mkdir -p $(RELEASE_WORK)
	for level in $(RELEASE_SIGNOFF); do \
	  python3 scripts/worst_paths.py $(PATHS_SIGNOFF)/$$level/timing $$level > $(RELEASE_WORK)/worst_paths_$$level.rst || exit 1; \
	  echo "$$level:"; cat $(RELEASE_WORK)/worst_paths_$$level.rst; \
	done

# The bank's reports with the first slack line cut out, and a timing folder
# that is not there, must both fail
worst-paths-bad:
	rm -rf $(PATHS_BAD) && mkdir -p $(PATHS_BAD)/cut/timing
	cd $(PATHS_SIGNOFF)/llr_bank/timing && cp --parents */*/setup.rpt */*/hold.rpt $(abspath $(PATHS_BAD))/cut/timing/
	sed -i '0,/slack (/{/slack (/d}' $(PATHS_BAD)/cut/timing/func/SS/setup.rpt
	! cmp -s $(PATHS_SIGNOFF)/llr_bank/timing/func/SS/setup.rpt $(PATHS_BAD)/cut/timing/func/SS/setup.rpt \
	  || { echo "no slack line was cut"; exit 1; }
	python3 scripts/worst_paths.py $(PATHS_BAD)/cut/timing llr_bank > $(PATHS_BAD)/cut.log 2>&1; \
	  status=$$?; cat $(PATHS_BAD)/cut.log; \
	  test $$status -ne 0 && grep -q '^FAIL  llr_bank: .*func/SS/setup.rpt: path 1 (line 1): no slack line' $(PATHS_BAD)/cut.log \
	    || { echo "the list was made from a path without its slack"; exit 1; }
	python3 scripts/worst_paths.py $(PATHS_BAD)/missing/timing llr_bank > $(PATHS_BAD)/missing.log 2>&1; \
	  status=$$?; cat $(PATHS_BAD)/missing.log; \
	  test $$status -ne 0 && grep -q '^FAIL  llr_bank: .*: no timing folder' $(PATHS_BAD)/missing.log \
	    || { echo "the list was made without a timing folder"; exit 1; }
	@echo "the list failed on the cut report and on the missing folder, as it must"

# The top's paths into the bank pins whose budgets moved most between tops:
# the reset and the ingress ready at FF, the die select and the LLR words at SS
bank-pin-paths:
	mkdir -p $(ANALYSIS_WORK)
	$(call pin_paths,FF,$(TOP_FAST_LIBS),$(ANALYSIS_TOP_RES)/6_final.odb,$(ANALYSIS_TOP_RES)/6_final.spef,$(TOP_SDC),min rst_n min in_ready,$(ANALYSIS_WORK)/bank_pin_paths_FF.txt)
	$(call pin_paths,SS,$(TOP_SLOW_LIBS),$(ANALYSIS_TOP_RES)/6_final.odb,$(ANALYSIS_TOP_RES)/6_final.spef,$(TOP_SDC),max cmd_die* max llr_data*,$(ANALYSIS_WORK)/bank_pin_paths_SS.txt)
	grep -hE '^===|^Startpoint|^Endpoint|slack \(' $(ANALYSIS_WORK)/bank_pin_paths_FF.txt $(ANALYSIS_WORK)/bank_pin_paths_SS.txt
