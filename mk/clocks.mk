# clock insertion delay and skew on shared paths, and the worst paths, on the
# final layout with the hand-off parasitics of each corner
.PHONY: check-clocks check-clocks-stage test-check-clocks worst-paths

CLOCK_DEF ?= $(BUILD)/final/$(TOP).def
CLOCK_SPEF_SLOW ?= build/handoff/$(TOP)_slow.spef
CLOCK_SPEF_FAST ?= build/handoff/$(TOP)_fast.spef
CLOCK_DIR = $(CHECKS)/clocks

# targets of the second base-mask revision at the slow corner, reported at
# the fast corner too: latest register insertion, skew between the launch and
# capture registers of every timed pair (sram clock pins against their designed
# lead), and the clock edge at every register and sram pin within the
# constraints' transition limit
CLOCK_INSERTION_LIMIT ?= 2.4
CLOCK_SKEW_LIMIT ?= 0.35
CLOCK_SLEW_LIMIT = $(shell sed -n 's/^set_max_transition \([0-9.]*\) .*/\1/p' $(FLOW_SDC))
CLOCK_SRAM_LEAD = $(shell sed -n 's/^set sram_clock_lead //p' flow/route_settings.tcl)
CLOCK_MACRO = $(shell sed -n 's/^set sram_master //p' flow/settings.tcl)

# one timer session for each corner, into a fresh folder
# $(1) folder, $(2) slow parasitics, $(3) fast parasitics
define clock_sessions
	rm -rf $(1)
	mkdir -p $(1)
	CLOCK_CORNER=slow CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(2) CLOCK_OUT=$(1) \
	  $(ROUTER_RUN) scripts/check_clocks.tcl > $(1)/session_slow.log 2>&1 || true
	CLOCK_CORNER=fast CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(3) CLOCK_OUT=$(1) \
	  $(ROUTER_RUN) scripts/check_clocks.tcl > $(1)/session_fast.log 2>&1 || true
endef

CLOCK_JUDGE = python3 scripts/check_clocks.py --skew-limit $(CLOCK_SKEW_LIMIT) --slew-limit $(CLOCK_SLEW_LIMIT) \
	--insertion-limit $(CLOCK_INSERTION_LIMIT) --sram-lead $(CLOCK_SRAM_LEAD)

check-clocks:
	$(call require,$(CLOCK_DEF) $(CLOCK_SPEF_SLOW) $(CLOCK_SPEF_FAST))
	$(call clock_sessions,$(CLOCK_DIR),$(CLOCK_SPEF_SLOW),$(CLOCK_SPEF_FAST))
	$(CLOCK_JUDGE) $(CLOCK_DIR) 2>&1 | tee $(CHECKS)/clocks.log || true
	$(call closed,$(CHECKS)/clocks.log)

# the same figures on a stage's checkpoint before routing, on estimated wires,
# to judge a tree before it is routed (make check-clocks-stage, the global
# route by default). The limits keep room for what routing moved in the trial
# layouts of release 2.2 between the global routes and extraction: under 0.01 ns
# on the latest register and 0.02 ns on the worst pairs. The placement
# estimate drifted by up to 0.3 ns on a branch and is not judged
CLOCK_STAGE ?= 9_global_route
CLOCK_STAGE_DIR = $(CHECKS)/clocks_$(CLOCK_STAGE)
CLOCK_STAGE_ESTIMATE = $(if $(filter 8_cts,$(CLOCK_STAGE)),placement,global_routing)
CLOCK_STAGE_SKEW_LIMIT ?= 0.32
CLOCK_STAGE_INSERTION_LIMIT ?= 2.35

check-clocks-stage:
	$(call require,$(BUILD)/$(CLOCK_STAGE).odb)
	rm -rf $(CLOCK_STAGE_DIR)
	mkdir -p $(CLOCK_STAGE_DIR)
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(BUILD)/$(CLOCK_STAGE).odb CLOCK_ESTIMATE=$(CLOCK_STAGE_ESTIMATE) CLOCK_OUT=$(CLOCK_STAGE_DIR) \
	    $(ROUTER_RUN) scripts/check_clocks.tcl > $(CLOCK_STAGE_DIR)/session_$$corner.log 2>&1 || true; \
	done
	$(CLOCK_JUDGE) $(CLOCK_STAGE_DIR) --skew-limit $(CLOCK_STAGE_SKEW_LIMIT) --insertion-limit $(CLOCK_STAGE_INSERTION_LIMIT) \
	  2>&1 | tee $(CHECKS)/clocks_$(CLOCK_STAGE).log || true
	$(call closed,$(CHECKS)/clocks_$(CLOCK_STAGE).log)

# one leaf clock net given 3 pF more at the slow corner must be named in a
# failed skew line, and a session without its parasitics must fail
BAD_CLOCK_NET ?= $(shell grep -m1 -o 'clknet_leaf_[0-9]*_clock_tap_B_east_net' $(CLOCK_SPEF_SLOW) 2>/dev/null)
BAD_CLOCK_LEAF ?= $(subst clknet,clkbuf,$(BAD_CLOCK_NET))
BAD_CLOCK_DIR = $(CHECKS)/bad_clocks

test-check-clocks:
	$(call require,$(CLOCK_DEF) $(CLOCK_SPEF_SLOW) $(CLOCK_SPEF_FAST))
	@test -n "$(BAD_CLOCK_NET)" || { echo "no leaf net of tap B east in $(CLOCK_SPEF_SLOW)"; exit 1; }
	mkdir -p $(BAD_CLOCK_DIR)
	python3 tests/cases/bad_clocks.py $(CLOCK_SPEF_SLOW) $(BAD_CLOCK_DIR)/bad_slow.spef $(BAD_CLOCK_NET) 3.0
	$(call clock_sessions,$(BAD_CLOCK_DIR)/leaf,$(BAD_CLOCK_DIR)/bad_slow.spef,$(CLOCK_SPEF_FAST))
	if $(CLOCK_JUDGE) $(BAD_CLOCK_DIR)/leaf --corners slow > $(BAD_CLOCK_DIR)/leaf.log 2>&1; then \
	  echo "the clock check passed a late leaf"; exit 1; fi
	grep -q "^FAIL  skew clk slow setup .*$(BAD_CLOCK_LEAF)" $(BAD_CLOCK_DIR)/leaf.log \
	  || { echo "the check missed: $(BAD_CLOCK_LEAF)"; exit 1; }
	$(call clock_sessions,$(BAD_CLOCK_DIR)/missing,$(BAD_CLOCK_DIR)/no_such.spef,$(CLOCK_SPEF_FAST))
	if $(CLOCK_JUDGE) $(BAD_CLOCK_DIR)/missing > $(BAD_CLOCK_DIR)/missing.log 2>&1; then \
	  echo "the clock check passed without parasitics"; exit 1; fi
	grep -q "^FAIL  session slow" $(BAD_CLOCK_DIR)/missing.log || { echo "the check missed: no parasitics"; exit 1; }
	@echo "clock check caught every planted fault"

# ten worst setup paths at the slow corner and ten worst hold paths at the
# fast one, a row for each endpoint
WORST_DIR = $(CHECKS)/worst_paths
WORST_SKEW ?= 0.15
WORST_WIRE_SHARE ?= 0.3

worst-paths:
	$(call require,$(CLOCK_DEF) $(CLOCK_SPEF_SLOW) $(CLOCK_SPEF_FAST))
	rm -rf $(WORST_DIR)
	mkdir -p $(WORST_DIR)
	WORST_CORNER=slow WORST_CHECK=max WORST_DEF=$(CLOCK_DEF) WORST_SPEF=$(CLOCK_SPEF_SLOW) WORST_OUT=$(WORST_DIR) \
	  $(ROUTER_RUN) scripts/worst_paths.tcl > $(WORST_DIR)/session_slow.log 2>&1
	WORST_CORNER=fast WORST_CHECK=min WORST_DEF=$(CLOCK_DEF) WORST_SPEF=$(CLOCK_SPEF_FAST) WORST_OUT=$(WORST_DIR) \
	  $(ROUTER_RUN) scripts/worst_paths.tcl > $(WORST_DIR)/session_fast.log 2>&1
	python3 scripts/worst_paths.py $(WORST_DIR)/max_slow.rpt $(WORST_DIR)/min_fast.rpt \
	  --skew $(WORST_SKEW) --wire-share $(WORST_WIRE_SHARE) --macro $(CLOCK_MACRO) --layout $(CLOCK_DEF) \
	  --parasitics $(CLOCK_SPEF_SLOW) $(CLOCK_SPEF_FAST) > $(WORST_DIR)/worst_paths.rst
	mv $(WORST_DIR)/worst_paths.rst $(CHECKS)/worst_paths.rst
	cat $(CHECKS)/worst_paths.rst
