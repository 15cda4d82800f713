# ==============================================================================
# bench.mk - runs of the testbenches outside sign-off's list
# ==============================================================================

.PHONY: hist-stall

BENCH_WORK := $(BUILD)/bench

# The top's bench reads HISTOGRAM while the last words of a slot wait for
# the decoder. Sign-off takes at most twelve runs of a bench, which the
# design's list already holds, so this run is made here.
hist-stall:
	$(call simulate,$(BENCH_WORK)/hist_stall.log,charr_llr_tb,,$(BENCH_SOURCES),$(GATE_MODELS),+test=hist_stall); \
	  status=$$?; grep -m 8 '^ERROR' $(BENCH_WORK)/hist_stall.log; \
	  grep -E 'read FREE|^test |^BENCH' $(BENCH_WORK)/hist_stall.log; \
	  $(call judge,$$status,$(BENCH_WORK)/hist_stall.log,^BENCH PASS)
