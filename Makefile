SHELL := bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/sim.mk
include tools/sim_checks.mk

.DEFAULT_GOAL := all

TOP := kanyakumari
SYNTH_DIR := build/synth
BUILD := build/flow
NETLIST := $(SYNTH_DIR)/$(TOP).v
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_SDC := constraints/kanyakumari.sdc
COMMON_TCL := flow/settings.tcl flow/helpers.tcl flow/read_constraints.tcl
STAGE_TCL := $(COMMON_TCL) flow/open_design.tcl $(FLOW_SDC)
SIGNOFF_CONFIG := signoff/$(TOP).toml
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

export FLOW_BUILD := $(BUILD)

.PHONY: tools-present all synth synth-hierarchy floorplan place cts global-route route eco finish gds check-floorplan test-check-floorplan \
	equivalence equivalence-final test-equivalence-netlist early function ci ci-flow pictures route-picture clock-picture FORCE

all: place

# a stamp holds the hash of its inputs and changes only with their content,
# so a stage reruns when what it reads has changed, not when it was touched
define stamp
@mkdir -p $(@D)
@{ echo "$(filter-out FORCE,$^)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(SYNTH_DIR)/inputs.stamp: $(RTL_FILES) tools/synth.tcl tools/tools.mk flow/settings.tcl $(FLOW_SDC) FORCE
	@test -n "$(RTL_FILES)" || { echo "no rtl files: design.json lists none"; exit 1; }
	$(stamp)

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	@mkdir -p $(SYNTH_DIR) $(BUILD)
	@date +%s > $(SYNTH_DIR)/synth.start
	SYNTH_OUT=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@echo "synthesis $$(( $$(date +%s) - $$(cat $(SYNTH_DIR)/synth.start) )) s" >> $(BUILD)/stage_times.txt

synth: $(NETLIST)

$(SYNTH_DIR)/hierarchy/$(TOP).v: $(SYNTH_DIR)/inputs.stamp
	@mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_HIERARCHY=1 RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

synth-hierarchy: $(SYNTH_DIR)/hierarchy/$(TOP).v
	python3 scripts/count_units.py $< $(CELL_LIBERTY) > $(SYNTH_DIR)/hierarchy/units.rst
	cat $(SYNTH_DIR)/hierarchy/units.rst

# layout stages, each from the checkpoint of the one before
# $(1) stage, $(2) script, $(3) checkpoint or netlist it starts from
define layout_stage
$(BUILD)/$(1).stamp: $(2) $(STAGE_TCL) $(3) FORCE
	$$(stamp)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@mkdir -p $(BUILD)/logs
	@date +%s > $(BUILD)/logs/$(1).start
	STAGE_IN=$(3) STAGE_OUT=$$@ $$(ROUTER_RUN) $(2) 2>&1 | tee $(BUILD)/logs/$(1).log
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(BUILD)/logs/$(1).start) )) s" >> $(BUILD)/stage_times.txt
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(NETLIST)))
$(eval $(call layout_stage,2_scan_swap,flow/scan_swap.tcl,$(BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,3_pdn,flow/pdn.tcl,$(BUILD)/2_scan_swap.odb))
$(eval $(call layout_stage,4_global_place,flow/place.tcl,$(BUILD)/3_pdn.odb))
$(eval $(call layout_stage,5_scan_stitch,flow/scan_stitch.tcl,$(BUILD)/4_global_place.odb))
$(eval $(call layout_stage,6_place,flow/detail_place.tcl,$(BUILD)/5_scan_stitch.odb))

# clock tree and routing, timed at both corners on more threads
LATE_TCL := $(STAGE_TCL) flow/route_settings.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/extract_corner.tcl flow/open_corners.tcl flow/read_corner_constraints.tcl flow/report_stage.tcl

define late_stage
$(BUILD)/$(1).stamp: $(2) $(LATE_TCL) $(3) FORCE
	$$(stamp)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@mkdir -p $(BUILD)/logs
	@date +%s > $(BUILD)/logs/$(1).start
	STAGE_IN=$(3) STAGE_OUT=$$@ $$(ROUTER_LONG_RUN) $(2) 2>&1 | tee $(BUILD)/logs/$(1).log
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(BUILD)/logs/$(1).start) )) s" >> $(BUILD)/stage_times.txt
endef

$(eval $(call late_stage,7_spares,flow/spares.tcl,$(BUILD)/6_place.odb))
$(eval $(call late_stage,8_cts,flow/cts.tcl,$(BUILD)/7_spares.odb))
$(eval $(call late_stage,9_global_route,flow/global_route.tcl,$(BUILD)/8_cts.odb))
$(eval $(call late_stage,10_route,flow/route.tcl,$(BUILD)/9_global_route.odb))
$(eval $(call late_stage,11_eco,flow/eco.tcl,$(BUILD)/10_route.odb))

# nets that break an antenna rule as sign-off reads the routed layout get a
# diode beside their gate pin
$(BUILD)/11_antenna.stamp: flow/antenna_nets.tcl flow/antenna_eco.tcl $(LATE_TCL) $(BUILD)/11_eco.odb FORCE
	$(stamp)

$(BUILD)/11_antenna.odb: $(BUILD)/11_antenna.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@date +%s > $(BUILD)/logs/11_antenna.start
	ANTENNA_DEF=$(BUILD)/11_eco.def ANTENNA_NETS=$(BUILD)/reports/11_antenna_nets.txt \
	  $(ANTENNA_RUN) flow/antenna_nets.tcl 2>&1 | tee $(BUILD)/logs/11_antenna_nets.log
	STAGE_IN=$(BUILD)/11_eco.odb STAGE_OUT=$@ ANTENNA_NETS=$(BUILD)/reports/11_antenna_nets.txt \
	  $(ROUTER_LONG_RUN) flow/antenna_eco.tcl 2>&1 | tee $(BUILD)/logs/11_antenna.log
	@echo "11_antenna $$(( $$(date +%s) - $$(cat $(BUILD)/logs/11_antenna.start) )) s" >> $(BUILD)/stage_times.txt

$(eval $(call late_stage,12_finish,flow/finish.tcl,$(BUILD)/11_antenna.odb))

floorplan: $(BUILD)/3_pdn.odb

place: $(BUILD)/6_place.odb

cts: $(BUILD)/8_cts.odb

global-route: $(BUILD)/9_global_route.odb

route: $(BUILD)/10_route.odb

eco: $(BUILD)/11_eco.odb

finish: $(BUILD)/12_finish.odb

FORCE:

# floorplan and scan targets: utilization after global placement, the rest
# on the legal placement
check-floorplan: $(BUILD)/5_scan_stitch.odb $(BUILD)/6_place.odb
	CHECK_STAGE=global CHECK_DB=$(BUILD)/5_scan_stitch.odb $(ROUTER_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_global.log
	CHECK_STAGE=legal CHECK_DB=$(BUILD)/6_place.odb $(ROUTER_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_legal.log

# the check must fail on a damaged copy of the placement
test-check-floorplan: $(BUILD)/6_place.odb
	STAGE_IN=$(BUILD)/6_place.odb STAGE_OUT=$(BUILD)/bad_floorplan.odb $(ROUTER_RUN) tests/cases/bad_floorplan.tcl
	if CHECK_STAGE=legal CHECK_DB=$(BUILD)/bad_floorplan.odb $(ROUTER_RUN) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/check_bad.log 2>&1; then echo "the check passed a bad floorplan"; exit 1; fi
	for fault in "macro sb1" "keep-outs" "pin sides" "scan chain 3"; do \
	  grep -q "^FAIL  $$fault" $(BUILD)/logs/check_bad.log || { echo "the check missed: $$fault"; exit 1; }; \
	done
	@echo "floorplan check caught every planted fault"

# equivalence of the placed netlist with the rtl, scan_en low and scan outputs removed
$(BUILD)/6_place_unscanned.v: $(BUILD)/6_place.odb flow/equivalence_netlist.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(ROUTER_RUN) flow/equivalence_netlist.tcl

equivalence: $(BUILD)/6_place_unscanned.v $(NETLIST)
	$(EQUIV_RUN) $(BUILD)/equivalence $< $(SYNTH_DIR)/stages $(CELL_LIBERTY) $(SRAM_LIBERTY) -- $(RTL_FILES)

# the same proof on the routed netlist, spare cells and fill included
$(BUILD)/12_finish_unscanned.v: $(BUILD)/12_finish.odb flow/equivalence_netlist.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(ROUTER_RUN) flow/equivalence_netlist.tcl

equivalence-final: $(BUILD)/12_finish_unscanned.v $(NETLIST)
	$(EQUIV_RUN) $(BUILD)/equivalence_final $< $(SYNTH_DIR)/stages $(CELL_LIBERTY) $(SRAM_LIBERTY) -- $(RTL_FILES)

# the netlist for the proof hangs each clock gate copy's tree back on its
# original, and must refuse a copy on another enable
test-equivalence-netlist: $(BUILD)/12_finish.odb
	@mkdir -p $(BUILD)/logs
	STAGE_IN=$< STAGE_OUT=$(BUILD)/bad_gate_copy.odb $(ROUTER_RUN) tests/cases/bad_gate_copy.tcl
	if STAGE_IN=$(BUILD)/bad_gate_copy.odb STAGE_OUT=$(BUILD)/bad_gate_copy.v $(ROUTER_RUN) flow/equivalence_netlist.tcl \
	    > $(BUILD)/logs/bad_gate_copy.log 2>&1; then echo "the netlist step took a copy on another enable"; exit 1; fi
	grep -q "is not on its original's enable" $(BUILD)/logs/bad_gate_copy.log || { echo "the netlist step failed for another reason"; exit 1; }
	@echo "the netlist step refused the planted copy"

# constraints and taps before routing
early: $(BUILD)/6_place.odb
	@test -f $(SIGNOFF_CONFIG) || { echo "no $(SIGNOFF_CONFIG)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_place.def --out build/signoff/$(TOP).early

ci-flow: place check-floorplan test-check-floorplan early equivalence

# the rtl, its testbench, coverage and mutants, and the locked files
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP).function

tools-present:
	@for tool in $(TOOLS_NEEDED); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

ci: tools-present ci-flow function bench-gating

pictures: $(BUILD)/6_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/6_place.def PICTURE_OUT=$(BUILD)/layout.png $(VIEWER_RUN) flow/picture.tcl

# the routed layout, cells and macros from the kit's GDS, with metal and active fill
$(BUILD)/final/$(TOP).gds: $(BUILD)/12_finish.odb flow/merge_gds.py
	@date +%s > $(BUILD)/logs/gds.start
	GDS_DEF=$(BUILD)/final/$(TOP).def GDS_OUT=$@ klayout -b -r flow/merge_gds.py 2>&1 | tee $(BUILD)/logs/gds.log
	@echo "gds $$(( $$(date +%s) - $$(cat $(BUILD)/logs/gds.start) )) s" >> $(BUILD)/stage_times.txt

gds: $(BUILD)/final/$(TOP).gds

# the core clock's trunk, gates and leaf levels over the floorplan
clock-picture: $(BUILD)/12_finish.odb flow/clock_picture.py
	PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_OUT=$(BUILD)/clock_tree.png $(PYTHON_EXE) flow/clock_picture.py

route-picture: $(BUILD)/12_finish.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_OUT=$(BUILD)/routed.png $(VIEWER_RUN) flow/picture.tcl

# checks of our own on the netlist and layout of one stage, the finished layout
# unless LAYOUT_STAGE names another; they read what is there and never run the flow
.PHONY: own-checks check-scan-shift check-reset check-passthrough check-layout check-fill-timing test-check-fill-timing \
	test-own-checks test-check-scan-shift test-check-reset test-check-passthrough test-check-layout

CHECKS := build/checks
LAYOUT_STAGE ?= 12_finish
CHECK_NETLIST ?= $(BUILD)/$(LAYOUT_STAGE).v
CHECK_DEF ?= $(BUILD)/$(LAYOUT_STAGE).def
LAYOUT_DB ?= $(BUILD)/$(LAYOUT_STAGE).odb
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
CHECK_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
SHIFT_PERIOD_NS := 40.0
OWN_CHECKS := check-scan-shift check-reset check-passthrough check-layout check-fill-timing check-clocks

# a missing input fails the check
define require
	@for file in $(1); do test -f $$file || { echo "FAIL  input missing: $$file"; exit 1; }; done
	@mkdir -p $(CHECKS)
endef

# a log passes only with its closing line and no failure
define closed
	@grep -q '^[0-9][0-9]* passed, 0 failed$$' $(1) || { echo "no closing line of a full pass in $(1)"; exit 1; }
endef

# scan flops of the netlist, spare flops counted only once a change has put them in a chain
SCAN_SHIFT_ARGS = +chains=$(SCAN_CHAINS) +shift_period_ns=$(SHIFT_PERIOD_NS) \
	+flops=$$(( $$(grep '^ *sg13g2_sdfrbp_1 ' $(1) | grep -vc '^ *sg13g2_sdfrbp_1 \\\?spare') + \
	  $$(grep -o 'spare_[0-9]*_flop_[0-9]*' $(SCAN_CHAINS) | sort -u | wc -l) ))

check-scan-shift:
	$(call require,$(CHECK_NETLIST) $(SCAN_CHAINS))
	$(call NETLIST_SIM,kk_scan_shift_check,$(CHECK_NETLIST)) $(call SCAN_SHIFT_ARGS,$(CHECK_NETLIST)) \
	  2>&1 | tee $(CHECKS)/scan_shift.log
	$(call closed,$(CHECKS)/scan_shift.log)

check-reset:
	$(call require,$(CHECK_NETLIST))
	$(call NETLIST_SIM,kk_reset_check,$(CHECK_NETLIST)) 2>&1 | tee $(CHECKS)/reset.log
	$(call closed,$(CHECKS)/reset.log)

check-passthrough:
	$(call require,$(CHECK_NETLIST) $(CHECK_DEF))
	python3 scripts/check_passthrough.py $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_LEF) 2>&1 | tee $(CHECKS)/passthrough.log
	$(call closed,$(CHECKS)/passthrough.log)

# outline, macros and pins by the floorplan check on the layout, its
# utilization reported; the window holds the utilization after global
# placement; then spare cells and decap
GLOBAL_DB ?= $(BUILD)/5_scan_stitch.odb

check-layout:
	$(call require,$(LAYOUT_DB) $(GLOBAL_DB))
	CHECK_STAGE=final CHECK_DB=$(LAYOUT_DB) $(ROUTER_RUN) scripts/check_floorplan.tcl \
	  > $(CHECKS)/layout_floorplan.log 2>&1 || true
	CHECK_STAGE=global CHECK_DB=$(GLOBAL_DB) $(ROUTER_RUN) scripts/check_floorplan.tcl \
	  > $(CHECKS)/layout_global.log 2>&1 || true
	CHECK_DB=$(LAYOUT_DB) $(ROUTER_RUN) scripts/check_layout.tcl > $(CHECKS)/layout_spares.log 2>&1 || true
	@grep -q '^floorplan check: ' $(CHECKS)/layout_floorplan.log || { echo "FAIL  the floorplan check did not finish"; exit 1; }
	@grep -q '^PASS  utilization\|^FAIL  utilization' $(CHECKS)/layout_global.log || { echo "FAIL  no utilization after global placement"; exit 1; }
	@grep -q '^[0-9]* passed, [0-9]* failed$$' $(CHECKS)/layout_spares.log || { echo "FAIL  the spare check did not finish"; exit 1; }
	@grep -h '^NOTE' $(CHECKS)/layout_floorplan.log
	@{ grep -h '^PASS\|^FAIL' $(CHECKS)/layout_floorplan.log; grep -h '^PASS  utilization\|^FAIL  utilization' $(CHECKS)/layout_global.log; \
	  grep -h '^PASS\|^FAIL' $(CHECKS)/layout_spares.log; } > $(CHECKS)/layout.log
	@echo "$$(grep -c '^PASS' $(CHECKS)/layout.log) passed, $$(grep -c '^FAIL' $(CHECKS)/layout.log) failed" >> $(CHECKS)/layout.log
	@cat $(CHECKS)/layout.log
	$(call closed,$(CHECKS)/layout.log)

# timing with the metal fill of the GDS as grounded shapes, against the same
# layout without it, at the slow corner for setup and the fast one for hold
FILL_CHECK := $(CHECKS)/fill
FILL_PATHS := 100

check-fill-timing:
	$(call require,$(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).odb)
	@mkdir -p $(FILL_CHECK)
	FILL_GDS=$(BUILD)/final/$(TOP).gds FILL_SHAPES=$(FILL_CHECK)/fill_shapes.txt python3 scripts/fill_shapes.py
	pids=""; \
	for corner in slow fast; do \
	  EXTRACT_DEF=$(BUILD)/final/$(TOP).def EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(FILL_CHECK)/plain_$$corner.spef \
	    $(EXTRACT_RUN) flow/extract_corner.tcl > $(FILL_CHECK)/plain_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  EXTRACT_FILL=$(FILL_CHECK)/fill_shapes.txt EXTRACT_DEF=$(BUILD)/final/$(TOP).def EXTRACT_CORNER=$$corner \
	    EXTRACT_SPEF=$(FILL_CHECK)/fill_$$corner.spef \
	    $(EXTRACT_RUN) flow/extract_corner.tcl > $(FILL_CHECK)/fill_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || { echo "FAIL  an extraction failed, see $(FILL_CHECK)/*.log"; exit 1; }; done
	STAGE_IN=$(BUILD)/final/$(TOP).odb SHIFT_DIR=$(FILL_CHECK) FLOW_BUILD=$(FILL_CHECK) \
	  $(ROUTER_RUN) scripts/fill_shift.tcl > $(FILL_CHECK)/timing.log 2>&1
	python3 scripts/fill_shift.py $(FILL_CHECK) $(FILL_PATHS) 2>&1 | tee $(CHECKS)/fill_timing.log
	$(call closed,$(CHECKS)/fill_timing.log)

test-check-fill-timing:
	$(call require,$(FILL_CHECK)/fill_setup_slow.rpt)
	@mkdir -p $(CHECKS)/bad_fill
	python3 tests/cases/bad_fill_timing.py $(FILL_CHECK) $(CHECKS)/bad_fill
	if python3 scripts/fill_shift.py $(CHECKS)/bad_fill $(FILL_PATHS) > $(CHECKS)/fill_timing_bad.log 2>&1; then \
	  echo "the fill timing check passed a bad report"; exit 1; fi
	grep -q '^FAIL  setup slack at slow with fill: -0.100' $(CHECKS)/fill_timing_bad.log || { echo "the check missed the planted miss"; exit 1; }
	@echo "fill timing check caught the planted fault"

# every check runs, and the target fails if any of them failed
own-checks:
	@mkdir -p $(CHECKS)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.out 2>&1 || failed="$$failed $$check"; \
	  printf '%-20s %4d s  %s\n' $$check $$(( $$(date +%s) - start )) "$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$|^FAIL  input' $(CHECKS)/$$check.out | tail -1)"; \
	done; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

# each check must fail on a copy with planted faults
test-check-scan-shift:
	$(call require,$(CHECK_NETLIST) $(SCAN_CHAINS))
	python3 tests/cases/bad_scan_chains.py $(CHECK_NETLIST) $(SCAN_CHAINS) $(CHECKS)/bad_scan_chains.v
	if $(call NETLIST_SIM,kk_scan_shift_check,$(CHECKS)/bad_scan_chains.v) \
	    $(call SCAN_SHIFT_ARGS,$(CHECKS)/bad_scan_chains.v) > $(CHECKS)/scan_shift_bad.log 2>&1; then \
	  echo "the scan shift check passed a bad netlist"; exit 1; fi
	for fault in "chain  3" "chain  5" "chain 15"; do \
	  grep -q "^FAIL  scan shift $$fault" $(CHECKS)/scan_shift_bad.log || { echo "the check missed: $$fault"; exit 1; }; \
	done
	test $$(grep -c '^PASS  scan shift chain' $(CHECKS)/scan_shift_bad.log) -eq 13
	@echo "scan shift check caught every planted fault"

test-check-reset:
	$(call require,$(CHECK_NETLIST))
	python3 tests/cases/bad_reset.py $(CHECK_NETLIST) $(CHECKS)/bad_reset.v $(CHECK_LEF)
	if $(call NETLIST_SIM,kk_reset_check,$(CHECKS)/bad_reset.v) > $(CHECKS)/reset_bad.log 2>&1; then \
	  echo "the reset check passed a bad netlist"; exit 1; fi
	grep -q '^FAIL  known after reset  det_valid' $(CHECKS)/reset_bad.log || { echo "the check missed: det_valid"; exit 1; }
	@echo "reset check caught the planted fault"

test-check-passthrough:
	$(call require,$(CHECK_NETLIST) $(CHECK_DEF))
	python3 tests/cases/bad_passthrough.py $(CHECK_NETLIST) $(CHECKS)/bad_passthrough.v $(CHECK_LEF)
	if python3 scripts/check_passthrough.py $(CHECKS)/bad_passthrough.v $(CHECK_DEF) $(CHECK_LEF) \
	    > $(CHECKS)/passthrough_bad.log 2>&1; then echo "the pass-through check passed a bad netlist"; exit 1; fi
	for fault in "7:3 flops" "9:1 flops"; do \
	  grep "^FAIL  pass-through stages" $(CHECKS)/passthrough_bad.log | grep -q "$$fault" \
	    || { echo "the check missed: $$fault"; exit 1; }; \
	done
	python3 tests/cases/bad_port_registers.py $(CHECK_DEF) $(CHECKS)/bad_port_registers.def
	if python3 scripts/check_passthrough.py $(CHECK_NETLIST) $(CHECKS)/bad_port_registers.def $(CHECK_LEF) \
	    > $(CHECKS)/port_registers_bad.log 2>&1; then echo "the pass-through check passed a bad placement"; exit 1; fi
	for fault in "fft inputs near west.*fft_data\[5\]" "det outputs near east.*det_valid"; do \
	  grep -q "^FAIL  $$fault" $(CHECKS)/port_registers_bad.log || { echo "the check missed: $$fault"; exit 1; }; \
	done
	@echo "pass-through check caught every planted fault"

# the layout is first given spare groups and decap, so the check is seen to pass,
# and then damaged
test-check-layout:
	$(call require,$(LAYOUT_DB))
	STAGE_IN=$(LAYOUT_DB) STAGE_OUT=$(CHECKS)/spare_layout.odb $(ROUTER_RUN) tests/cases/spare_layout.tcl
	CHECK_DB=$(CHECKS)/spare_layout.odb $(ROUTER_RUN) scripts/check_layout.tcl > $(CHECKS)/layout_good.log 2>&1 \
	  || { cat $(CHECKS)/layout_good.log; echo "the layout check failed a layout with spares and decap"; exit 1; }
	STAGE_IN=$(CHECKS)/spare_layout.odb STAGE_OUT=$(CHECKS)/bad_layout.odb $(ROUTER_RUN) tests/cases/bad_layout.tcl
	if CHECK_DB=$(CHECKS)/bad_layout.odb $(ROUTER_RUN) scripts/check_layout.tcl > $(CHECKS)/layout_bad.log 2>&1; then \
	  echo "the layout check passed a bad layout"; exit 1; fi
	for fault in "spare share" "spare inputs tied" "spare reach" "decap share"; do \
	  grep -q "^FAIL  $$fault" $(CHECKS)/layout_bad.log || { echo "the check missed: $$fault"; exit 1; }; \
	done
	@echo "layout check caught every planted fault"

test-own-checks: test-check-scan-shift test-check-reset test-check-passthrough test-check-layout test-check-fill-timing \
	test-check-clocks test-cell-classes test-handoff-checks test-handoff-check-pins test-bench-white-box \
	test-bench-gating test-bench-edge test-antenna-strict test-equivalence-netlist

# everything from a clean checkout, then the whole sign-off, the own checks,
# the final netlist's equivalence proof and last the kit's extra DRC rules,
# which take about an hour on one core each; nothing else may run beside it,
# since a second sign-off run does not fit in the machine's memory.
# SIGNOFF_ARGS=--release gives the release run
SIGNOFF_ARGS ?=
EXTRA_DRC_CONFIG := signoff/$(TOP)_extra_rules.toml
EXTRA_DRC_RUN := build/signoff/$(TOP)-extra_rules

signoff: gds handoff
	status=0; \
	start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/$(TOP) || status=1; \
	echo "signoff $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt; \
	start=$$(date +%s); \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff-checks HANDOFF_SIGNOFF=build/signoff/$(TOP)/report.json || status=1; \
	$(MAKE) worst-paths cell-classes || status=1; \
	$(MAKE) equivalence-final || status=1; \
	echo "own checks $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt; \
	$(MAKE) extra-drc || status=1; \
	exit $$status

extra-drc:
	$(call require,$(BUILD)/final/$(TOP).gds)
	start=$$(date +%s); \
	signoff run $(EXTRA_DRC_CONFIG) --only drc --out $(EXTRA_DRC_RUN) 2>&1 | tee $(CHECKS)/extra_drc.log; \
	status=$${PIPESTATUS[0]}; \
	echo "extra drc rules $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt; \
	exit $$status

.PHONY: handoff signoff extra-drc

# the tape-out checklist from the last sign-off run and own checks
CHECKLIST_RUN ?= build/signoff/$(TOP)
# the kit's extra DRC rules, from the run that make signoff ends with
CHECKLIST_EXTRA_DRC ?= $(EXTRA_DRC_RUN)/report.json
# and the stricter antenna deck's summary, from make antenna-strict
CHECKLIST_ANTENNA ?=
CHECKLIST_RELEASE ?= 2.3

checklist:
	python3 scripts/checklist.py --report $(CHECKLIST_RUN)/report.json --checks $(CHECKS) \
	  --handoff build/handoff/logs --pending signoff/pending --commit $$(git rev-parse --short HEAD) \
	  $(if $(CHECKLIST_EXTRA_DRC),--extra-drc $(CHECKLIST_EXTRA_DRC)) --release $(CHECKLIST_RELEASE) \
	  $(if $(CHECKLIST_ANTENNA),--antenna-strict $(CHECKLIST_ANTENNA)) \
	  --pins build/handoff/logs/handoff-check-pins.out \
	  --run $(notdir $(CHECKLIST_RUN)) --out doc/checklist.rst

.PHONY: checklist

# targets of their own: hand-off views, clocks and cell classes
-include mk/*.mk
