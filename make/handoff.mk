# ==============================================================================
# handoff.mk - views of both levels for chip integration
# ==============================================================================

include tools/handoff.mk

.PHONY: handoff handoff-check handoff-check-bad handoff-compare

HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work

# ------------------------------------------------------------------------------
# Views of the routed top
# ------------------------------------------------------------------------------

# One session a corner, with the bank's view of that corner as the macro's
# library. The corner list is narrowed for these targets alone (private), so
# that a run of the bank's views that they start still writes every corner.
TOP_VIEW_WORK := $(HANDOFF_WORK)/top
TOP_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_WORK)/views/charr_llr_$(corner).lib)

$(TOP_VIEW_LIBS): private VIEW_CORNERS = $*
$(TOP_VIEW_LIBS): $(TOP_VIEW_WORK)/views/charr_llr_%.lib: $(TOP_RES)/6_final.odb $(BANK_WORK)/views/llr_bank_%.lib \
                  flow/common/views.tcl
	$(call views,charr_llr,$(TOP_VIEW_WORK),$(TOP_SDC),$(TOP_VT),$(BANK_WORK)/views/llr_bank_$*.lib,$<)

# ------------------------------------------------------------------------------
# Hand-off folder
# ------------------------------------------------------------------------------

# The abstract and the netlist come from the SS session, with its SPEF
HANDOFF_TOP   := charr_llr.lef charr_llr.v $(foreach corner,$(VIEW_CORNERS),charr_llr_$(corner).lib charr_llr_$(corner).spef)
HANDOFF_BANK  := $(subst charr_llr,llr_bank,$(HANDOFF_TOP))
HANDOFF_SDC   := $(foreach level,charr_llr llr_bank,$(foreach mode,func shift,constraints/$(level).$(mode).sdc)) \
                 constraints/llr_bank.budgets.sdc
HANDOFF_SPARES := spare_cells.csv
HANDOFF_NAMES := charr_llr.gds $(HANDOFF_TOP) $(HANDOFF_BANK) $(HANDOFF_SDC) $(HANDOFF_SPARES)
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(HANDOFF_NAMES))
HANDOFF_MANIFEST := $(HANDOFF)/MANIFEST.json

# The top's GDS already holds the banks
$(HANDOFF)/charr_llr.gds: $(TOP_WORK)/final.gds
	mkdir -p $(dir $@)
	cp $< $@

# Every spare and tie cell of both levels, from the spare report, which
# must pass at both
$(HANDOFF)/$(HANDOFF_SPARES): $(SPARE_DEF_llr_bank) $(SPARE_DEF_charr_llr) scripts/spare_report.py
	$(MAKE) --no-print-directory spare-report SPARE_LEVELS='llr_bank charr_llr'
	mkdir -p $(dir $@)
	cp $(SPARE_LIST) $@

$(addprefix $(HANDOFF)/,$(HANDOFF_TOP)): $(TOP_VIEW_LIBS)
	mkdir -p $(dir $@)
	cp $(TOP_VIEW_WORK)/views/$(notdir $@) $@

$(addprefix $(HANDOFF)/,$(HANDOFF_BANK)): $(BANK_VIEWS)
	mkdir -p $(dir $@)
	cp $(BANK_WORK)/views/$(notdir $@) $@

# Constraints that count port delays from the mean clock arrival name the
# register that the sign-off procedure picks on the routed tree, so that
# they read without it. One timer session per level and mode, over all three
# corners. The modes can pick different registers, so the bank's budgets are
# written into each mode's file, and the budgets file on its own is that of
# func.
SDC_WORK := $(HANDOFF_WORK)/sdc

# $(call handoff_sdc,level,netlist,view folder,libraries by corner (a
# function of the corner),mode sdc,sources,outputs,log)
handoff_sdc = HANDOFF_LEVEL=$(1) HANDOFF_NETLIST=$(2) HANDOFF_MODE_SDC=$(strip $(5)) \
              HANDOFF_SOURCES='$(strip $(6))' HANDOFF_OUTPUTS='$(strip $(7))' \
              $(foreach corner,SS TT FF,HANDOFF_LIBS_$(corner)='$(call $(4),$(corner))' \
                HANDOFF_SPEF_$(corner)=$(3)/$(1)_$(corner).spef) \
              $(TIMER) scripts/handoff_sdc.tcl > $(strip $(8)) 2>&1 \
              || { grep -E '^(FAIL|Error)' $(strip $(8)); tail -3 $(strip $(8)); exit 1; }

bank_sdc_libs = $(call corner_libs,$(BANK_VT),$(1)) $(SRAM_LIBS)
top_sdc_libs  = $(call corner_libs,$(TOP_VT),$(1)) $(BANK_WORK)/views/llr_bank_$(1).lib

$(HANDOFF)/constraints/llr_bank.func.sdc $(HANDOFF)/constraints/llr_bank.budgets.sdc &: \
    constraints/llr_bank.func.sdc constraints/llr_bank.budgets.sdc $(BANK_VIEWS) scripts/handoff_sdc.tcl
	mkdir -p $(SDC_WORK)
	$(call handoff_sdc,llr_bank,$(BANK_WORK)/views/llr_bank.v,$(BANK_WORK)/views,bank_sdc_libs,\
	  constraints/llr_bank.func.sdc,constraints/llr_bank.func.sdc constraints/llr_bank.budgets.sdc,\
	  $(HANDOFF)/constraints/llr_bank.func.sdc $(HANDOFF)/constraints/llr_bank.budgets.sdc,$(SDC_WORK)/llr_bank.func.log)

$(HANDOFF)/constraints/llr_bank.shift.sdc: constraints/llr_bank.shift.sdc constraints/llr_bank.budgets.sdc \
                                           $(BANK_VIEWS) scripts/handoff_sdc.tcl
	mkdir -p $(SDC_WORK)
	$(call handoff_sdc,llr_bank,$(BANK_WORK)/views/llr_bank.v,$(BANK_WORK)/views,bank_sdc_libs,\
	  $<,$<,$@,$(SDC_WORK)/llr_bank.shift.log)

$(HANDOFF)/constraints/charr_llr.%.sdc: constraints/charr_llr.%.sdc $(TOP_VIEW_LIBS) scripts/handoff_sdc.tcl
	mkdir -p $(SDC_WORK)
	$(call handoff_sdc,charr_llr,$(TOP_VIEW_WORK)/views/charr_llr.v,$(TOP_VIEW_WORK)/views,top_sdc_libs,\
	  $<,$<,$@,$(SDC_WORK)/charr_llr.$*.log)

$(HANDOFF_MANIFEST): $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py write --folder $(HANDOFF) --output $@ $(addprefix --file ,$(HANDOFF_NAMES)) \
	  --built-from $(TOP_RES)/6_final.odb --built-from $(BANK_RES)/6_final.odb $(HANDOFF_VERSIONS)

handoff: $(HANDOFF_MANIFEST)

# ------------------------------------------------------------------------------
# Read-back of the hand-off
# ------------------------------------------------------------------------------

# The checks read the folder as it stands and build nothing, so that a file
# changed after the manifest was written is found, not listed anew.
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_VTS   := $(sort $(TOP_VT) $(BANK_VT))
CHECK_TECH    := $(firstword $(call cell_lefs,$(HANDOFF_VTS)))
CHECK_LEFS    := $(wordlist 2,99,$(call cell_lefs,$(HANDOFF_VTS))) $(SRAM_LEFS)
CHECK_PERIOD  := $(shell sed -n 's/^set period //p' $(TOP_SDC))
CHECK_PROGRAMS := timer layout

check_program = $(if $(filter layout,$(1)),$(PNR),$(TIMER))

# $(call check_session,program,level,corner,parts,folder,log)
check_session = $(call readback,$(call check_program,$(1)),$(2),$(3),$(4),$(5),$(HANDOFF_CHECK)/work,$(CHECK_PERIOD),$(CHECK_TECH),$(CHECK_LEFS),\
                  $(call corner_libs,$(HANDOFF_VTS),$(3)) $(SRAM_LIBS),$(6))

define require_handoff
	test -f $(HANDOFF_MANIFEST) || { echo "no $(HANDOFF_MANIFEST): run make handoff first"; exit 1; }
	mkdir -p $(HANDOFF_CHECK)
endef

# Every level, corner, program and part in a session of its own. A session
# passes with status 0, its closing line and no warning about a hand-off
# file, except the black boxes that the timer makes of physical cells. A
# slower corner must give each level a longer clock to output, which a view
# written with another corner's libraries loaded would not.
HANDOFF_PARTS := views netlist
read_warnings = grep -E '(WARNING|Warning).*$(1)/' $(2) | grep -v -E 'module (DECAP|FILLER|TAPCELL)[^ ]* not found'

handoff-check:
	$(require_handoff)
	python3 scripts/handoff_manifest.py check --folder $(HANDOFF) --spares $(HANDOFF_SPARES) \
	  --spare-level llr_bank --spare-level charr_llr > $(HANDOFF_CHECK)/manifest.txt; \
	  status=$$?; grep -E '^FAIL|files listed|spare list' $(HANDOFF_CHECK)/manifest.txt; exit $$status
	@( status=0; \
	  $(foreach program,$(CHECK_PROGRAMS),$(foreach level,charr_llr llr_bank,$(foreach corner,$(VIEW_CORNERS),$(foreach part,$(HANDOFF_PARTS),\
	  log=$(HANDOFF_CHECK)/$(level)_$(corner)_$(part)_$(program).log; \
	  $(call check_session,$(program),$(level),$(corner),$(part),$(HANDOFF),$$log); \
	  code=$$?; grep -E '^FAIL|failures$$' $$log | sed 's/: /, $(part): /'; \
	  warnings=$$($(call read_warnings,$(HANDOFF),$$log) | tee /dev/stderr | wc -l); \
	  test $$warnings -eq 0 || echo "FAIL  $(program) $(level) $(corner), $(part): $$warnings warnings on hand-off files"; \
	  test $$code -eq 0 -a $$warnings -eq 0 && grep -q '^PASS  $(program) $(level) $(corner): 0 failures' $$log || status=1;)))) \
	  $(foreach program,$(CHECK_PROGRAMS),$(foreach level,charr_llr llr_bank,\
	  delays=$$(for corner in $(VIEW_CORNERS); do \
	    sed -n "s/^FIGURE $(program)_clock_to_output_$(level)_$${corner}_ps //p" $(HANDOFF_CHECK)/$(level)_$${corner}_views_$(program).log; \
	  done | xargs); \
	  if echo $$delays | awk '{ exit !(NF == 3 && $$1 > $$2 && $$2 > $$3) }'; then \
	    echo "PASS  $(program) $(level): clock to output falls from SS to FF ($$delays ps)"; \
	  else echo "FAIL  $(program) $(level): clock to output at SS, TT and FF is '$$delays' ps"; status=1; fi;)) \
	  if [ $$status -eq 0 ]; then echo "PASS  read-back of $(HANDOFF)"; else echo "FAIL  read-back of $(HANDOFF)"; fi; \
	  exit $$status ) 2>&1 | tee $(HANDOFF_CHECK)/summary.txt; \
	exit $${PIPESTATUS[0]}

# The top's Liberty against the routed top with its SPEF and the bank's
# view, on a few port paths, at the corners of setup and of hold
COMPARE_CORNERS := SS FF

handoff-compare:
	$(require_handoff)
	@( status=0; \
	  $(foreach corner,$(COMPARE_CORNERS),\
	  log=$(HANDOFF_CHECK)/compare_$(corner).log; \
	  $(call check_session,timer,charr_llr,$(corner),compare,$(HANDOFF),$$log); \
	  code=$$?; echo "$(corner):"; grep -E '^(COMPARE|FAIL)' $$log; \
	  test $$code -eq 0 && grep -q '^PASS  timer charr_llr $(corner): 0 failures' $$log || status=1;) \
	  exit $$status ) | tee $(HANDOFF_CHECK)/compare.txt; \
	exit $${PIPESTATUS[0]}

# Copies of the folder, by links, each with one file spoilt, must fail:
# the top's TT Liberty cut in half (the manifest on that file alone and the
# read-back in both programs), the bank's FF Liberty in place of its SS one,
# the bank's netlist with one flip-flop of a cell that no library has, and
# the top's func constraints as the project keeps them, which source the
# sign-off installation's procedure.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

# $(call bad_copy,folder)
define bad_copy
	rm -rf $(1) && mkdir -p $(1)/constraints
	for name in MANIFEST.json $(HANDOFF_NAMES); do ln -s $(abspath $(HANDOFF))/$$name $(1)/$$name; done
endef

# $(call must_fail,program,level,corner,part,folder,failure)
must_fail = $(call check_session,$(1),$(2),$(3),$(4),$(5),$(5).$(1).log); \
            status=$$?; grep -E '^FAIL' $(5).$(1).log; \
            test $$status -ne 0 && grep -q '^FAIL  $(1) $(2) $(3): $(6)' $(5).$(1).log \
              || { echo "the $(1) passed $(5)"; exit 1; }

handoff-check-bad:
	$(require_handoff)
	$(call bad_copy,$(HANDOFF_BAD)/cut)
	rm $(HANDOFF_BAD)/cut/charr_llr_TT.lib
	head -c $$(( $$(stat -c %s $(HANDOFF)/charr_llr_TT.lib) / 2 )) $(HANDOFF)/charr_llr_TT.lib > $(HANDOFF_BAD)/cut/charr_llr_TT.lib
	python3 scripts/handoff_manifest.py check --folder $(HANDOFF_BAD)/cut > $(HANDOFF_BAD)/cut.manifest.txt; \
	  status=$$?; grep -E '^FAIL' $(HANDOFF_BAD)/cut.manifest.txt; \
	  test $$status -ne 0 && grep -q '^FAIL  charr_llr_TT.lib: sha256' $(HANDOFF_BAD)/cut.manifest.txt \
	    && [ $$(grep -cE '^FAIL  [^ ]*: (sha256|missing|in the folder)' $(HANDOFF_BAD)/cut.manifest.txt) -eq 1 ] \
	    || { echo "the manifest check passed the cut Liberty, or failed another file"; exit 1; }
	@$(foreach program,$(CHECK_PROGRAMS),$(call must_fail,$(program),charr_llr,TT,views,$(HANDOFF_BAD)/cut,Liberty $(HANDOFF_BAD)/cut/charr_llr_TT.lib);)
	$(call bad_copy,$(HANDOFF_BAD)/corner)
	rm $(HANDOFF_BAD)/corner/llr_bank_SS.lib
	cp $(HANDOFF)/llr_bank_FF.lib $(HANDOFF_BAD)/corner/llr_bank_SS.lib
	@$(foreach program,$(CHECK_PROGRAMS),$(call must_fail,$(program),llr_bank,SS,views,$(HANDOFF_BAD)/corner,u_block linked to llr_bank_FF/llr_bank);)
	$(call bad_copy,$(HANDOFF_BAD)/box)
	rm $(HANDOFF_BAD)/box/llr_bank.v
	sed '0,/^ SDFHx1_ASAP7_75t_R /s// SDFHx1_UNKNOWN /' $(HANDOFF)/llr_bank.v > $(HANDOFF_BAD)/box/llr_bank.v
	! cmp -s $(HANDOFF)/llr_bank.v $(HANDOFF_BAD)/box/llr_bank.v || { echo "no flip-flop was renamed"; exit 1; }
	@$(call must_fail,timer,llr_bank,SS,netlist,$(HANDOFF_BAD)/box,[0-9]* cells with a timing view$(comma) 1 without)
	@$(call must_fail,layout,llr_bank,SS,netlist,$(HANDOFF_BAD)/box,\(netlist\|[0-9]* cells with a timing view$(comma) 1 without\))
	$(call bad_copy,$(HANDOFF_BAD)/helper)
	rm $(HANDOFF_BAD)/helper/constraints/charr_llr.func.sdc
	cp constraints/charr_llr.func.sdc $(HANDOFF_BAD)/helper/constraints/charr_llr.func.sdc
	@$(foreach program,$(CHECK_PROGRAMS),$(call must_fail,$(program),charr_llr,SS,netlist,$(HANDOFF_BAD)/helper,SDC .*sources .*outside the hand-off folder);)
	@echo "the checks failed on the cut Liberty, the swapped corner, the unknown cell and the constraints that need the sign-off installation, as they must"
