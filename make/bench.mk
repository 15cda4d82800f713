# ==============================================================================
# bench.mk - runs of the testbenches outside sign-off's list
# ==============================================================================

.PHONY: bank-hold hist-stall

BENCH_WORK := $(BUILD)/bench

# The bank's testbench at both lane counts, each run through every hold
# pattern after a start
BANK_HOLD_LANES   := 16 8
BANK_HOLD_SOURCES := tb/llr_bank_tb.sv $(BANK_RTL) $(SRAM_MODELS)

bank-hold:
	rm -rf $(BENCH_WORK)/bank_hold && mkdir -p $(BENCH_WORK)/bank_hold
	( status=0; for lanes in $(BANK_HOLD_LANES); do \
	  log=$(BENCH_WORK)/bank_hold/lanes_$$lanes.log; \
	  $(call simulate,$(BENCH_WORK)/bank_hold/lanes_$$lanes.log,llr_bank_tb,BANK_LANES=$$lanes,$(BANK_HOLD_SOURCES),$(GATE_MODELS),); \
	  code=$$?; grep -E '^(PASS|FAIL)  ' $$log; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^FAIL' $$log; then \
	    echo "PASS  bank hold at $$lanes lanes"; \
	  else \
	    echo "FAIL  bank hold at $$lanes lanes: exit $$code, see $$log"; status=1; \
	  fi; \
	done; exit $$status ) | tee $(BENCH_WORK)/bank_hold/summary.txt; exit $${PIPESTATUS[0]}

# The top's bench reads HISTOGRAM while the last words of a slot wait for
# the decoder. Sign-off takes at most twelve runs of a bench, which the
# design's list already holds, so this run is made here.
hist-stall:
	$(call simulate,$(BENCH_WORK)/hist_stall.log,charr_llr_tb,,$(BENCH_SOURCES),$(GATE_MODELS),+test=hist_stall); \
	  status=$$?; grep -m 8 '^ERROR' $(BENCH_WORK)/hist_stall.log; \
	  grep -E 'read FREE|^test |^BENCH' $(BENCH_WORK)/hist_stall.log; \
	  $(call judge,$$status,$(BENCH_WORK)/hist_stall.log,^BENCH PASS)
