# the bin power over all 2^32 pairs (I, Q), with and without survivor 3 of
# seed 2; ci does not run it
.PHONY: check-bin-power test-check-bin-power

EXHAUSTIVE := build/exhaustive
EXHAUSTIVE_THREADS ?= 4

$(EXHAUSTIVE)/bin_power: tests/exhaustive/bin_power.c
	@mkdir -p $(@D)
	gcc -O2 -Wall -Wextra -pthread -o $@ $<

check-bin-power: $(EXHAUSTIVE)/bin_power
	$< --threads $(EXHAUSTIVE_THREADS) 2>&1 | tee $(EXHAUSTIVE)/bin_power.log
	$(call closed,$(EXHAUSTIVE)/bin_power.log)

# the planted change must fail with differing powers, and not for another reason
test-check-bin-power: $(EXHAUSTIVE)/bin_power
	status=0; $< --plant --threads $(EXHAUSTIVE_THREADS) > $(EXHAUSTIVE)/bin_power_planted.log 2>&1 || status=$$?; \
	  cat $(EXHAUSTIVE)/bin_power_planted.log; \
	  test $$status -eq 1 || { echo "the check exited with $$status on the planted change, not 1"; exit 1; }
	grep -q '^FAIL  planted power *[1-9][0-9]* pairs differ' $(EXHAUSTIVE)/bin_power_planted.log \
	  || { echo "the check did not report the planted change's powers"; exit 1; }
	grep -q '^PASS  rtl model ' $(EXHAUSTIVE)/bin_power_planted.log \
	  || { echo "the rtl model failed on the planted run"; exit 1; }
	grep -q '^3 passed, 1 failed$$' $(EXHAUSTIVE)/bin_power_planted.log \
	  || { echo "no closing line with the one planted failure"; exit 1; }
	@echo "bin power check caught the planted change"
