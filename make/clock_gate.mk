# ==============================================================================
# clock_gate.mk - proofs of the bank's root clock gate
# ==============================================================================

.PHONY: clock-gate-proof clock-gate-proof-bad

CLOCK_GATE_WORK  ?= $(BUILD)/clock_gate_proof
CLOCK_GATE_TESTS := tests/clock_gate

CLOCK_GATE_SOURCES := $(BANK_RTL) sim/fakeram_256x64.v sim/fakeram7_128x64.v tests/mutants/cell_models.v \
                      $(addprefix $(CLOCK_GATE_TESTS)/,root_gate_check.sv root_gate_probes.ys root_gate.sby)

# Failing cases as name:file. Each is the bank with one line of the file
# changed by the case's sed script, and its proof runs under the case's name.
CLOCK_GATE_CASES := in_gate_under_root:llr_bank.v without_table_low_write:bank_config.v \
                    without_root_scan:llr_bank.v with_hold_term:llr_bank.v

# Tasks as job:task, run as the mutant proofs are: an exit of 0 is a proof,
# 2 a trace, and any other an error or a time-out
CLOCK_GATE_PROOFS := root_gate:leaves root_gate:ports
CLOCK_GATE_BAD    := in_gate_under_root:ports without_table_low_write:leaves without_root_scan:ports \
                     with_hold_term:leaves

clock-gate-proof:
	rm -rf $(CLOCK_GATE_WORK)/proofs && mkdir -p $(CLOCK_GATE_WORK)/proofs/root_gate
	cp $(CLOCK_GATE_SOURCES) $(CLOCK_GATE_WORK)/proofs/root_gate/
	$(call mutant_tasks,$(CLOCK_GATE_WORK)/proofs,$(CLOCK_GATE_PROOFS),0,proved) \
	  | tee $(CLOCK_GATE_WORK)/proofs/summary.txt; exit $${PIPESTATUS[0]}

clock-gate-proof-bad:
	rm -rf $(CLOCK_GATE_WORK)/bad
	for item in $(CLOCK_GATE_CASES); do \
	  name=$${item%%:*}; file=$${item#*:}; folder=$(CLOCK_GATE_WORK)/bad/$$name; \
	  mkdir -p $$folder && cp $(CLOCK_GATE_SOURCES) $$folder/ && mv $$folder/root_gate.sby $$folder/$$name.sby; \
	  sed -f $(CLOCK_GATE_TESTS)/$$name.sed rtl/$$file > $$folder/$$file; \
	  test $$(diff rtl/$$file $$folder/$$file | grep -c '^>') -eq 1 \
	    || { echo "FAIL  $$name: the edit did not apply to exactly one line"; exit 1; }; \
	done
	$(call mutant_tasks,$(CLOCK_GATE_WORK)/bad,$(CLOCK_GATE_BAD),2,trace found) \
	  | tee $(CLOCK_GATE_WORK)/bad/summary.txt; exit $${PIPESTATUS[0]}
