# ==============================================================================
# release.mk - both levels built, signed off and checked in one run
# ==============================================================================

.PHONY: signoff signoff-steps release-open-bad

RELEASE_WORK := $(BUILD)/release

# The layouts repeat exactly at a fixed thread count, and the signed-off ones
# were built at 8
RELEASE_THREADS := 8

# Sign-off of each level, then the project's own checks on the final layouts
RELEASE_SIGNOFF := llr_bank charr_llr
RELEASE_CHECKS  := scan-shift-bank scan-shift-top reset-check-top check-floorplan check-floorplan-top \
                   vt-share idle-power ir-total flat-timing clock-arrival latency-routed hold-classes \
                   budgets-met budgets-met-bad bank-pin-paths worst-paths worst-paths-bad spare-report spare-report-bad \
                   mutant-constraints mutant-constraints-bad

# An own check whose miss a row of signoff/pending covers under an own key
# counts as OPEN, as sign-off counts its own pending items: the row must be
# there, every FAIL line of the check must be the one that the row covers,
# and the check's other items must all pass. Only the top's mean register
# arrival is covered, not the banks' offsets against it.
OPEN_clock-arrival := --key charr_llr_clock_arrival \
                      --covers '^FAIL  func SS: top registers clocked at' \
                      --requires '^PASS  func SS: u_bank[0-7] registers' --count 8
open_step = python3 scripts/pending_step.py --pending $(2) --log $(1) $(OPEN_$(3))

# The whole run under a timer, whose wall time and peak memory of the largest
# process go into the release record
signoff:
	mkdir -p $(RELEASE_WORK)
	/usr/bin/time -v -o $(RELEASE_WORK)/time.txt $(MAKE) --no-print-directory signoff-steps; \
	  status=$$?; grep -E 'Elapsed|Maximum resident' $(RELEASE_WORK)/time.txt; exit $$status

# Every step runs even when one before it failed, and the summary gives one
# line a step. A step passes on status 0, and a sign-off step only on
# SIGNOFF PASS; a failed step shows its first FAIL line.
signoff-steps:
	rm -f $(RELEASE_WORK)/summary.txt
	$(MAKE) --no-print-directory THREADS=$(RELEASE_THREADS) final-bank bank-views final-top > $(RELEASE_WORK)/build.log 2>&1; \
	  if [ $$? -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	  printf '%-5s %-20s %s\n' $$result build "both levels to GDS, ECOs and bank views included" >> $(RELEASE_WORK)/summary.txt
	for level in $(RELEASE_SIGNOFF); do \
	  log=$(RELEASE_WORK)/signoff_$$level.log; \
	  signoff run signoff/$$level.toml --record > $$log 2>&1; \
	  if tail -n 1 $$log | grep -q '^SIGNOFF PASS'; then result=PASS; else result=FAIL; fi; \
	  printf '%-5s %-20s %s\n' $$result signoff-$$level "$$(tail -n 1 $$log)" >> $(RELEASE_WORK)/summary.txt; \
	done
	for check in $(RELEASE_CHECKS); do \
	  log=$(RELEASE_WORK)/$$check.log; \
	  $(MAKE) --no-print-directory THREADS=$(RELEASE_THREADS) $$check > $$log 2>&1; \
	  if [ $$? -eq 0 ]; then result=PASS; line="$$(grep -E '^(PASS|FAIL|FIGURE)' $$log | tail -n 1)"; \
	  else result=FAIL; line="$$(grep -E '^FAIL' $$log | head -n 1)"; fi; \
	  if [ $$result = FAIL ] && [ $$check = clock-arrival ] \
	     && open=$$($(call open_step,$$log,signoff/pending,clock-arrival)); then result=OPEN; line="$$open"; fi; \
	  printf '%-5s %-20s %s\n' $$result $$check "$$line" >> $(RELEASE_WORK)/summary.txt; \
	done
	cat $(RELEASE_WORK)/summary.txt
	! grep -q '^FAIL' $(RELEASE_WORK)/summary.txt

# The judge of open steps must refuse a bank that misses its offset, a log
# whose top passes, and a pending list without the row, and must take the
# top's miss alone with the row there.
RELEASE_BAD := $(BUILD)/checks/release_open_bad

release-open-bad:
	mkdir -p $(RELEASE_BAD)
	{ echo 'FAIL  func SS: top registers clocked at 491.6 ps on the mean, at most 400 ps'; \
	  for bank in 0 1 2 3 4 5 6 7; do echo "PASS  func SS: u_bank$$bank registers -1.0 ps from the top's on the mean, at most 25 ps"; done; \
	} > $(RELEASE_BAD)/top.log
	sed 's/^PASS  func SS: u_bank3 registers -1.0/FAIL  func SS: u_bank3 registers -31.0/' $(RELEASE_BAD)/top.log > $(RELEASE_BAD)/bank.log
	grep -v '^FAIL' $(RELEASE_BAD)/top.log > $(RELEASE_BAD)/none.log
	printf 'charr_llr_other    some other item\n' > $(RELEASE_BAD)/pending
	$(call open_step,$(RELEASE_BAD)/top.log,signoff/pending,clock-arrival) \
	  || { echo "the judge refused the covered miss"; exit 1; }
	! $(call open_step,$(RELEASE_BAD)/bank.log,signoff/pending,clock-arrival) \
	  || { echo "the judge took a bank's miss as open"; exit 1; }
	! $(call open_step,$(RELEASE_BAD)/none.log,signoff/pending,clock-arrival) \
	  || { echo "the judge took a log without a miss as open"; exit 1; }
	! $(call open_step,$(RELEASE_BAD)/top.log,$(RELEASE_BAD)/pending,clock-arrival) \
	  || { echo "the judge took a miss without its row as open"; exit 1; }
	@echo "the judge refused the bank's miss, the log without a miss and the list without the row, as it must"
