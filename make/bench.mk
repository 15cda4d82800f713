# ==============================================================================
# bench.mk - runs of the testbenches outside sign-off's list
# ==============================================================================

.PHONY: bank-hold bank-hold-bad hist-stall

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

# A repeated read whose cycle is frozen must be marked as taken, or the
# plane word register loads the macro outputs again when the hold ends. The
# bench writes beats in the frozen cycles between, which change those
# outputs, so with the mark stuck at 0 the words must differ at 16 lanes
# under the hold in every other cycle. Under longer holds the same edit
# marks the read as lost again and stops the emission, which the bench saw
# without the beats, so only the wrong words count here.
BANK_HOLD_BAD_RTL := $(BENCH_WORK)/bank_hold_bad_rtl
BANK_HOLD_BAD_LOG := $(BENCH_WORK)/bank_hold_bad.log

bank-hold-bad:
	rm -rf $(BANK_HOLD_BAD_RTL) && mkdir -p $(BANK_HOLD_BAD_RTL)
	cp $(BANK_RTL) $(BANK_HOLD_BAD_RTL)/
	sed -i "s/if (hold & reread_q) begin/if (1'b0) begin/" $(BANK_HOLD_BAD_RTL)/bank_emit_control.v
	test $$(diff rtl/bank_emit_control.v $(BANK_HOLD_BAD_RTL)/bank_emit_control.v | grep -c '^>') -eq 1 \
	  || { echo "the set condition of read_taken was not found"; exit 1; }
	$(call simulate,$(BANK_HOLD_BAD_LOG),llr_bank_tb,BANK_LANES=16,tb/llr_bank_tb.sv $(addprefix $(BANK_HOLD_BAD_RTL)/,$(notdir $(BANK_RTL))) $(SRAM_MODELS),$(GATE_MODELS),); \
	  status=$$?; grep -E '^(PASS|FAIL)  ' $(BANK_HOLD_BAD_LOG); grep -m 4 'cycle [0-9]*: ' $(BANK_HOLD_BAD_LOG); \
	  test $$status -ne 0 && grep -q '^BENCH FAIL' $(BANK_HOLD_BAD_LOG) \
	    && grep -q '^FAIL  lanes 16, hold in every other cycle' $(BANK_HOLD_BAD_LOG) \
	    && grep -q 'word [0-9]*: llr_data' $(BANK_HOLD_BAD_LOG) \
	    || { echo "the bench sent no wrong word from the repeated read loaded twice"; exit 1; }; \
	  echo "the bench failed on the repeated read loaded twice, as it must"

# The top's bench reads HISTOGRAM while the last words of a slot wait for
# the decoder. Sign-off's bench check takes at most twelve runs, which the
# design's list already holds, so this run is made here. Its coverage and
# mutant draws take the run as another bench.
hist-stall:
	$(call simulate,$(BENCH_WORK)/hist_stall.log,charr_llr_tb,,$(BENCH_SOURCES),$(GATE_MODELS),+test=hist_stall); \
	  status=$$?; grep -m 8 '^ERROR' $(BENCH_WORK)/hist_stall.log; \
	  grep -E 'read FREE|^test |^BENCH' $(BENCH_WORK)/hist_stall.log; \
	  $(call judge,$$status,$(BENCH_WORK)/hist_stall.log,^BENCH PASS)
