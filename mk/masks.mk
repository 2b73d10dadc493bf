# masks changed from one release GDS to the next, layer by layer: a metal-only
# change must leave every layer below Metal1 identical. MASKS_EXPECT can name
# the metal and via masks that may change, e.g. Metal2,Via2,Metal3
.PHONY: check-masks test-check-masks

MASKS_OLD ?= build/flow/final/$(TOP).gds
MASKS_NEW ?= build/eco1/final/$(TOP).gds
MASKS_EXPECT ?=
MASKS_COMPARE = $(PYTHON_EXE) scripts/compare_masks.py --top $(TOP)

check-masks:
	$(call require,$(MASKS_OLD) $(MASKS_NEW))
	$(MASKS_COMPARE) $(MASKS_OLD) $(MASKS_NEW) $(if $(MASKS_EXPECT),--expect $(MASKS_EXPECT)) 2>&1 | tee $(CHECKS)/masks.log
	@grep -q '^PASS  masks: ' $(CHECKS)/masks.log || { echo "FAIL  no verdict in $(CHECKS)/masks.log"; exit 1; }

# the release against itself must pass with nothing changed, and a Metal2
# rectangle alone must pass as one Metal2 change; a cell moved by one site and
# a missing active fill shape must fail on their base layers
MASKS_TEST = $(CHECKS)/bad_masks

test-check-masks:
	$(call require,$(MASKS_OLD))
	mkdir -p $(MASKS_TEST)
	$(PYTHON_EXE) tests/cases/bad_masks.py $(MASKS_OLD) $(TOP) $(MASKS_TEST)
	$(MASKS_COMPARE) $(MASKS_OLD) $(MASKS_OLD) > $(CHECKS)/masks_same.log 2>&1 \
	  || { cat $(CHECKS)/masks_same.log; echo "the mask check failed a GDS against itself"; exit 1; }
	grep -q '^changed masks: none$$' $(CHECKS)/masks_same.log || { echo "the mask check saw a change in a GDS against itself"; exit 1; }
	$(MASKS_COMPARE) $(MASKS_OLD) $(MASKS_TEST)/extra_metal2.gds > $(CHECKS)/masks_metal2.log 2>&1 \
	  || { cat $(CHECKS)/masks_metal2.log; echo "the mask check failed a metal-only change"; exit 1; }
	grep -Eq '^Metal2\.drawing +10/0 +metal +[0-9]+ +[0-9]+ +1$$' $(CHECKS)/masks_metal2.log \
	  && grep -q '^changed masks: Metal2$$' $(CHECKS)/masks_metal2.log || { echo "the mask check missed the Metal2 rectangle"; exit 1; }
	if $(MASKS_COMPARE) $(MASKS_OLD) $(MASKS_TEST)/moved_cell.gds > $(CHECKS)/masks_moved_cell.log 2>&1; then \
	  echo "the mask check passed a moved cell"; exit 1; fi
	for layer in Activ.drawing GatPoly.drawing Cont.drawing pSD.drawing; do \
	  grep -q "^FAIL  base layer changed: .*$$layer" $(CHECKS)/masks_moved_cell.log || { echo "the check missed: $$layer"; exit 1; }; \
	done
	if $(MASKS_COMPARE) $(MASKS_OLD) $(MASKS_TEST)/active_fill.gds > $(CHECKS)/masks_active_fill.log 2>&1; then \
	  echo "the mask check passed changed active fill"; exit 1; fi
	grep -q '^FAIL  base layer changed: Activ.filler 1/22 (1)$$' $(CHECKS)/masks_active_fill.log \
	  || { echo "the check missed: Activ.filler"; exit 1; }
	rm -f $(MASKS_TEST)/*.gds
	@echo "mask check caught every planted fault"
