# the kit's antenna deck made stricter: a driver joined only by a higher metal
# no longer counts as a diode, so nets across a macro's or a diode's edge show
# up in the GDS; the deck is rewritten at run time into the build folder
.PHONY: antenna-strict test-antenna-strict

ANTENNA_GDS ?= $(BUILD)/final/$(TOP).gds
ANTENNA_DIR ?= $(CHECKS)/antenna_strict
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 8

antenna-strict:
	$(call require,$(ANTENNA_GDS) $(ANTENNA_DECKS)/antenna.drc)
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	! cmp -s $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc || { echo "FAIL  the deck was not rewritten"; exit 1; }
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(TOP) \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/klayout.log 2>&1
	python3 scripts/antenna_summary.py $(ANTENNA_DIR)/antenna.lyrdb | tee $(ANTENNA_DIR)/summary.log

# a report with one violation must fail the summary
test-antenna-strict:
	@mkdir -p $(CHECKS)
	if python3 scripts/antenna_summary.py tests/cases/bad_antenna.lyrdb > $(CHECKS)/antenna_bad.log 2>&1; then \
	  echo "the antenna summary passed a violation"; exit 1; fi
	grep -q '^FAIL  Ant.b_Metal3  1' $(CHECKS)/antenna_bad.log || { echo "the antenna summary did not name the rule"; exit 1; }
	@echo "antenna summary caught the planted violation"
