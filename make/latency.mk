# ==============================================================================
# latency.mk - emission latency on the routed netlists
# ==============================================================================

.PHONY: latency-routed latency-routed-bad

LATENCY_WORK  := $(BUILD)/latency
LATENCY_TOP   := $(TOP_RES)/6_final.v
LATENCY_BANK  := $(BANK_RES)/6_final.v
LATENCY_LIMIT := 10

# Every run of the bench that emits a slot. The idle run emits none and is
# left out.
LATENCY_RUNS  := workload overlap stall late_ready commands reset config collide valley dies drop_rate \
                 hist_stall

# The routed netlists are never prerequisites here, so these checks start no
# layout run
define latency_inputs
	for netlist in $(LATENCY_TOP) $(LATENCY_BANK); do \
	  test -s $$netlist || { echo "FAIL  no routed netlist $$netlist"; exit 1; }; \
	done
endef

# $(call latency_runs,folder,bank netlist): the bench on the routed top, with
# every bank instance taken from the given netlist. Scan inputs are held low
# by the bench, and cells run without delays.
define latency_runs
	rm -rf $(1) && mkdir -p $(1)
	for run in $(LATENCY_RUNS); do \
	  $(call simulate,$(1)/$$run.log,charr_llr_tb,,tb/charr_llr_tb.sv $(LATENCY_TOP) $(2) $(SRAM_MODELS),$(NETLIST_MODELS),+test=$$run); \
	  echo "$$run: exit $$?" >> $(1)/status; \
	done
endef

latency_summary = python3 tests/latency/latency_summary.py --folder $(1) --runs $(LATENCY_RUNS) \
                    --banks $(words $(BANKS)) --limit $(LATENCY_LIMIT)

latency-routed: $(VT_MODELS)
	$(latency_inputs)
	$(call latency_runs,$(LATENCY_WORK)/routed,$(LATENCY_BANK))
	$(call latency_summary,$(LATENCY_WORK)/routed) | tee $(LATENCY_WORK)/routed/summary.txt; \
	  exit $${PIPESTATUS[0]}

# A single extra output register gives 9 cycles, within the limit, so the bad
# bank holds its LLR outputs for three more cycles and must give 11
LATENCY_BAD := $(LATENCY_WORK)/bad/llr_bank_late.v

latency-routed-bad: $(VT_MODELS)
	$(latency_inputs)
	mkdir -p $(dir $(LATENCY_BAD))
	python3 tests/latency/late_bank.py $(LATENCY_BANK) --stages 3 --output $(LATENCY_BAD)
	$(call latency_runs,$(LATENCY_WORK)/bad/runs,$(LATENCY_BAD))
	$(call latency_summary,$(LATENCY_WORK)/bad/runs) > $(LATENCY_WORK)/bad/summary.txt; \
	  status=$$?; grep -E '^(FIGURE|FAIL)' $(LATENCY_WORK)/bad/summary.txt; \
	  test $$status -ne 0 && grep -q '^FAIL  bank [0-9] emit latency [0-9]* cycles' $(LATENCY_WORK)/bad/summary.txt \
	    || { echo "the check passed a bank whose LLR outputs are three cycles late"; exit 1; }; \
	  echo "the check failed on the late bank, as it must"
