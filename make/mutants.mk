# ==============================================================================
# mutants.mk - proofs of unreachable mutants and their assumptions
# ==============================================================================

.PHONY: mutant-proofs mutant-proofs-bad

MUTANT_WORK  ?= $(BUILD)/mutant_proofs
MUTANT_TESTS := tests/mutants

# Files of each proof job, the mutants it builds and the module each comes from
MUTANT_JOBS        := sequencer ingress emit config
sequencer_sources  := rtl/clock_gate.v rtl/reg_file.v rtl/slot_sequencer.v \
                      $(addprefix $(MUTANT_TESTS)/,cell_models.v sequencer_miter.sv sequencer.sby)
sequencer_mutants  := m29:rtl/slot_sequencer.v
ingress_sources    := rtl/clock_gate.v rtl/bank_ingress.v \
                      $(addprefix $(MUTANT_TESTS)/,cell_models.v ingress_miter.sv ingress_probes.ys ingress.sby)
ingress_mutants    := m0:rtl/bank_ingress.v m97:rtl/bank_ingress.v
emit_sources       := rtl/clock_gate.v rtl/bank_emit_control.v \
                      $(addprefix $(MUTANT_TESTS)/,cell_models.v emit_miter.sv emit_probes.ys emit.sby)
emit_mutants       := m107:rtl/bank_emit_control.v
config_sources     := rtl/clock_gate.v rtl/sram_128x64.v rtl/bank_config.v \
                      $(addprefix $(MUTANT_TESTS)/,cell_models.v config_miter.sv config_probes.ys config.sby)
config_mutants     := m15:rtl/bank_config.v m91:rtl/bank_config.v m95:rtl/bank_config.v

# Tasks as job:task. The proofs must pass. Each bad task keeps a proof's
# assumptions and claims something false, or drops the assumption that the
# proof needs, and must fail with a trace.
MUTANT_PROOFS := sequencer:m29 sequencer:clear_gap ingress:m0 ingress:fill_south ingress:fill_north \
                 ingress:m97_south ingress:m97_north emit:reads_apart emit:m107 \
                 config:m15 config:m91 config:m95
MUTANT_BAD    := sequencer:m29_witness sequencer:m29_bad sequencer:clear_gap_bad ingress:m0_witness ingress:m0_bad \
                 ingress:fill_bad ingress:m97_south_witness ingress:m97_north_witness ingress:m97_bad \
                 emit:m107_witness emit:m107_bad emit:reads_apart_bad \
                 config:m15_witness config:m15_bad config:m91_bad

# $(call mutant_prepare,folder): a folder for each job. Each mutant is a
# copy of its module, renamed, with exactly one line edited.
mutant_name   = $(word 1,$(subst :, ,$(1)))
mutant_source = $(word 2,$(subst :, ,$(1)))

define mutant_prepare
	rm -rf $(1) && mkdir -p $(1)
	$(foreach job,$(MUTANT_JOBS),mkdir -p $(1)/$(job) && cp $($(job)_sources) $(1)/$(job)/;)
	$(foreach job,$(MUTANT_JOBS),$(foreach mutant,$($(job)_mutants),\
	  sed -f $(MUTANT_TESTS)/$(call mutant_name,$(mutant)).sed $(call mutant_source,$(mutant)) \
	    > $(1)/$(job)/$(call mutant_name,$(mutant)).v; \
	  test $$(diff $(call mutant_source,$(mutant)) $(1)/$(job)/$(call mutant_name,$(mutant)).v | grep -c '^>') -eq 2 \
	    || { echo "FAIL  $(mutant): the edit did not apply to exactly one line"; exit 1; };))
endef

# $(call mutant_tasks,folder,tasks,exit status wanted,verdict wanted): SBY
# exits with 0 for a proof and 2 for a trace, and with other codes for an
# error or a time-out, which never count
define mutant_tasks
	( status=0; for item in $(2); do \
	  job=$${item%%:*}; task=$${item#*:}; \
	  start=$$(date +%s); \
	  ( cd $(1)/$$job && sby -f -j 1 $$job.sby $$task > $$task.log 2>&1 ); code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$code -eq $(3) ]; then \
	    echo "PASS  $$job $$task: $(4) in $$seconds s"; \
	  else \
	    echo "FAIL  $$job $$task: exit $$code, want $(3) ($(4)); see $(1)/$$job/$$task.log"; status=1; \
	  fi; \
	done; exit $$status )
endef

mutant-proofs:
	$(call mutant_prepare,$(MUTANT_WORK)/proofs)
	$(call mutant_tasks,$(MUTANT_WORK)/proofs,$(MUTANT_PROOFS),0,proved) | tee $(MUTANT_WORK)/proofs/summary.txt; \
	  exit $${PIPESTATUS[0]}

mutant-proofs-bad:
	$(call mutant_prepare,$(MUTANT_WORK)/bad)
	$(call mutant_tasks,$(MUTANT_WORK)/bad,$(MUTANT_BAD),2,trace found) | tee $(MUTANT_WORK)/bad/summary.txt; \
	  exit $${PIPESTATUS[0]}

# ------------------------------------------------------------------------------
# Bank port assumptions in the bench
# ------------------------------------------------------------------------------

.PHONY: mutant-constraints mutant-constraints-bad

# Every run of the bench on the RTL, inside a monitor that checks at each
# bank the assumptions that the proofs make at its ports: no beat before the
# first clear after reset, no start into busy emission stages, and no beat
# without the ready four cycles earlier (five for a north bank)
CONSTRAINT_RUNS := workload idle overlap stall late_ready commands reset config collide valley dies drop_rate \
                   hist_stall

# $(call constraint_runs,folder,defines)
define constraint_runs
	rm -rf $(1) && mkdir -p $(1)
	( status=0; for run in $(CONSTRAINT_RUNS); do \
	  $(call simulate,$(1)/$$run.log,constraint_monitor,$(2),tb/charr_llr_tb.sv $(MUTANT_TESTS)/constraint_monitor.sv $(TOP_SIM_RTL),$(GATE_MODELS),+test=$$run); \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^PASS bank port assumptions' $(1)/$$run.log; then \
	    echo "PASS  $$run: $$(grep -c '^bank [0-9]*: ' $(1)/$$run.log) banks watched"; \
	  else \
	    echo "FAIL  $$run: exit $$code"; grep -E 'FAIL bank port|BENCH FAIL' $(1)/$$run.log; status=1; \
	  fi; \
	done; exit $$status )
endef

mutant-constraints:
	$(call constraint_runs,$(MUTANT_WORK)/constraints) | tee $(MUTANT_WORK)/constraints.txt; exit $${PIPESTATUS[0]}

# The ready taken one cycle short of the arbiter's delay must be broken
mutant-constraints-bad:
	$(call constraint_runs,$(MUTANT_WORK)/constraints_bad,SHORT_DELAY) > $(MUTANT_WORK)/constraints_bad.txt; \
	  status=$$?; cat $(MUTANT_WORK)/constraints_bad.txt; \
	  test $$status -ne 0 && grep -q '^FAIL  collide' $(MUTANT_WORK)/constraints_bad.txt \
	    && grep -q 'without the ready' $(MUTANT_WORK)/constraints_bad/collide.log \
	    || { echo "the check passed beats taken one cycle short"; exit 1; }; \
	  echo "the check failed on the short delay, as it must"

# ------------------------------------------------------------------------------
# Bank port assumptions at the top
# ------------------------------------------------------------------------------

.PHONY: mutant-assumptions mutant-assumptions-bad

ASSUMPTION_WORK ?= $(BUILD)/mutant_assumptions

# The top's job reads the top's RTL with the bank's submodules as black
# boxes, whose outputs are free. The bank's job proves the one fact about a
# bank that the top's emission proof takes for granted. The clear job runs
# the bank's write buffer against mutant 103 across clears of a slot.
ASSUMPTION_JOBS   := top_ports top_bank top_clear
top_ports_sources := $(addprefix rtl/,clock_gate.v reset_sync.v port_reset_sync.v channel_skid.v \
                       crossbar_arbiter.v crossbar_gap.v reg_file.v slot_sequencer.v command_broadcast.v \
                       llr_gather.v llr_out_buffer.v hist_reduce.v valley_finder.v proposal_table.v \
                       llr_bank.v charr_llr.v bank_ingress.v bank_emit_control.v bank_config.v bank_lane.v \
                       bank_histogram.v sram_256x64.v) \
                     $(addprefix $(MUTANT_TESTS)/,cell_models.v top_emission_tracker.sv top_ports.sv \
                       top_probes.ys top_port_probes.ys top_ports.sby)
top_bank_sources  := $(addprefix rtl/,clock_gate.v bank_emit_control.v llr_bank.v bank_ingress.v \
                       bank_config.v bank_lane.v bank_histogram.v sram_256x64.v) \
                     $(addprefix $(MUTANT_TESTS)/,cell_models.v top_emission_tracker.sv top_bank_idle.sv \
                       top_bank_probes.ys top_bank.sby)
top_clear_sources := $(addprefix rtl/,clock_gate.v bank_ingress.v) \
                     $(addprefix $(MUTANT_TESTS)/,cell_models.v top_clear_miter.sv top_clear_probes.ys \
                       top_clear.sby)

# Mutant 104 of the top's second draw (103 on the RTL of the first review),
# the clear no longer dropping the buffer entries of its slot
clear_mutant_edit := -e 's/^module bank_ingress (/module bank_ingress_mutant (/' \
                     -e "s/end else if (clear & (entry_slot\[2\*entry +: 2\] == clear_slot)) begin/end else if (1'b0) begin/"

# Tasks as job:task, the bank's first, since the top's emission proof
# rests on it. Every bad task must fail with a trace.
ASSUMPTION_PROOFS := top_bank:idle top_ports:m29 top_ports:m0 top_ports:m97 top_ports:m107 \
                     top_ports:table top_ports:table_apart top_clear:kept_gone top_clear:kept_gone_ten
ASSUMPTION_BAD    := top_bank:idle_short top_bank:idle_one_word top_bank:idle_unreset \
                     top_ports:m29_witness top_ports:m29_bad top_ports:m0_witness top_ports:m0_bad \
                     top_ports:m97_bad top_ports:m107_witness top_ports:m107_bad \
                     top_ports:table_witness top_ports:table_bad \
                     top_clear:kept_witness top_clear:kept_bad top_clear:ready_bad top_clear:fill_bad \
                     top_ports:clear_gap_witness top_ports:clear_gap_bad

# $(call assumption_prepare,folder)
define assumption_prepare
	rm -rf $(1) && mkdir -p $(1)
	$(foreach job,$(ASSUMPTION_JOBS),mkdir -p $(1)/$(job) && cp $($(job)_sources) $(1)/$(job)/;)
	sed $(clear_mutant_edit) rtl/bank_ingress.v > $(1)/top_clear/bank_ingress_mutant.v
	test $$(diff rtl/bank_ingress.v $(1)/top_clear/bank_ingress_mutant.v | grep -c '^>') -eq 2 \
	  || { echo "FAIL  mutant 103: the edit did not apply to exactly one line"; exit 1; }
endef

mutant-assumptions:
	$(call assumption_prepare,$(ASSUMPTION_WORK)/proofs)
	$(call mutant_tasks,$(ASSUMPTION_WORK)/proofs,$(ASSUMPTION_PROOFS),0,proved) | tee $(ASSUMPTION_WORK)/proofs/summary.txt; \
	  exit $${PIPESTATUS[0]}

mutant-assumptions-bad:
	$(call assumption_prepare,$(ASSUMPTION_WORK)/bad)
	$(call mutant_tasks,$(ASSUMPTION_WORK)/bad,$(ASSUMPTION_BAD),2,trace found) | tee $(ASSUMPTION_WORK)/bad/summary.txt; \
	  exit $${PIPESTATUS[0]}

# ------------------------------------------------------------------------------
# Plane memory reads in the bench
# ------------------------------------------------------------------------------

.PHONY: plane-reads-bad

PLANE_READS_RTL := $(MUTANT_WORK)/plane_reads_rtl

# The plane memory model fails a read in the cycle after another. With the
# chip enable of every plane memory held high, as mutant 96 of the bank's
# second draw holds that of plane memory 1, the idle run must fail on it.
plane-reads-bad:
	rm -rf $(PLANE_READS_RTL) && mkdir -p $(PLANE_READS_RTL)
	cp rtl/*.v $(PLANE_READS_RTL)/
	sed -i "s/assign macro_enable = chip_enable & ~scan_en;/assign macro_enable = 1'b1 \& ~scan_en;/" $(PLANE_READS_RTL)/sram_256x64.v
	test $$(diff rtl/sram_256x64.v $(PLANE_READS_RTL)/sram_256x64.v | grep -c '^>') -eq 1 \
	  || { echo "the chip enable was not held"; exit 1; }
	$(call simulate,$(MUTANT_WORK)/plane_reads_bad.log,charr_llr_tb,,tb/charr_llr_tb.sv $(PLANE_READS_RTL)/*.v $(SRAM_MODELS),$(GATE_MODELS),+test=idle); \
	  status=$$?; grep -m 2 'plane memory read' $(MUTANT_WORK)/plane_reads_bad.log; \
	  test $$status -ne 0 && grep -q 'plane memory read in two consecutive cycles' $(MUTANT_WORK)/plane_reads_bad.log \
	    || { echo "the bench passed plane memories enabled in every cycle"; exit 1; }; \
	  echo "the bench failed on the held chip enable, as it must"

# ------------------------------------------------------------------------------
# Unknown lanes in the bench
# ------------------------------------------------------------------------------

.PHONY: unknown-lanes-bad

UNKNOWN_LANES_RTL := $(MUTANT_WORK)/unknown_lanes_rtl

# The bench compares every LLR word bit for bit. With every lane's table
# select moved past the table, as mutant 21 of the bank's second draw moves
# that of lane 14, a four-state run of workload must fail on unknown lanes.
unknown-lanes-bad:
	rm -rf $(UNKNOWN_LANES_RTL) && mkdir -p $(UNKNOWN_LANES_RTL)
	cp rtl/*.v $(UNKNOWN_LANES_RTL)/
	sed -i "s/assign llr_next = llr_table\[4\*region +: 4\];/assign llr_next = llr_table[4*region + 128 +: 4];/" $(UNKNOWN_LANES_RTL)/bank_lane.v
	test $$(diff rtl/bank_lane.v $(UNKNOWN_LANES_RTL)/bank_lane.v | grep -c '^>') -eq 1 \
	  || { echo "the table select was not moved"; exit 1; }
	$(call simulate,$(MUTANT_WORK)/unknown_lanes_bad.log,charr_llr_tb,,tb/charr_llr_tb.sv $(UNKNOWN_LANES_RTL)/*.v $(SRAM_MODELS),$(GATE_MODELS),+test=workload); \
	  status=$$?; grep -m 1 'lanes differ' $(MUTANT_WORK)/unknown_lanes_bad.log; \
	  test $$status -ne 0 && grep -q 'word 0: .* got x want' $(MUTANT_WORK)/unknown_lanes_bad.log \
	    || { echo "the bench passed unknown lanes"; exit 1; }; \
	  echo "the bench failed on unknown lanes, as it must"
