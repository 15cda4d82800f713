# ==============================================================================
# release.mk - both levels built, signed off and checked in one run
# ==============================================================================

.PHONY: signoff signoff-steps

RELEASE_WORK := $(BUILD)/release

# The layouts repeat exactly at a fixed thread count, and the signed-off ones
# were built at 8
RELEASE_THREADS := 8

# Sign-off of each level, then the project's own checks on the final layouts
RELEASE_SIGNOFF := llr_bank charr_llr
RELEASE_CHECKS  := scan-shift-bank scan-shift-top reset-check-top check-floorplan check-floorplan-top \
                   vt-share idle-power ir-total flat-timing clock-arrival latency-routed hold-classes

# The whole run under a timer, whose wall time and peak memory of the largest
# process go into the release record
signoff:
	mkdir -p $(RELEASE_WORK)
	/usr/bin/time -v -o $(RELEASE_WORK)/time.txt $(MAKE) --no-print-directory signoff-steps; \
	  status=$$?; grep -E 'Elapsed|Maximum resident' $(RELEASE_WORK)/time.txt; exit $$status

# Every step runs even when one before it failed, and the summary gives one
# line a step. A step passes on status 0, and a sign-off step only on
# SIGNOFF PASS.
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
	  if [ $$? -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	  printf '%-5s %-20s %s\n' $$result $$check "$$(grep -E '^(PASS|FAIL|FIGURE)' $$log | tail -n 1)" >> $(RELEASE_WORK)/summary.txt; \
	done
	cat $(RELEASE_WORK)/summary.txt
	! grep -q '^FAIL' $(RELEASE_WORK)/summary.txt
