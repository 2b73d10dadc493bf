SHELL := bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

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

.PHONY: tools-present all synth synth-hierarchy floorplan place check-floorplan test-check-floorplan \
	equivalence early function ci ci-flow pictures FORCE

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
	@mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log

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
	STAGE_IN=$(3) STAGE_OUT=$$@ $$(ROUTER_RUN) $(2) 2>&1 | tee $(BUILD)/logs/$(1).log
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(NETLIST)))
$(eval $(call layout_stage,2_scan_swap,flow/scan_swap.tcl,$(BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,3_pdn,flow/pdn.tcl,$(BUILD)/2_scan_swap.odb))
$(eval $(call layout_stage,4_global_place,flow/place.tcl,$(BUILD)/3_pdn.odb))
$(eval $(call layout_stage,5_scan_stitch,flow/scan_stitch.tcl,$(BUILD)/4_global_place.odb))
$(eval $(call layout_stage,6_place,flow/detail_place.tcl,$(BUILD)/5_scan_stitch.odb))

floorplan: $(BUILD)/3_pdn.odb

place: $(BUILD)/6_place.odb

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

# constraints and taps before routing
early: $(BUILD)/6_place.odb
	@test -f $(SIGNOFF_CONFIG) || { echo "no $(SIGNOFF_CONFIG)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_place.def --out build/signoff/$(TOP).early

ci-flow: place check-floorplan test-check-floorplan early equivalence

# the rtl, its testbench and the locked files
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

tools-present:
	@for tool in $(TOOLS_NEEDED); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

ci: tools-present ci-flow function

pictures: $(BUILD)/6_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/6_place.def PICTURE_OUT=$(BUILD)/layout.png $(VIEWER_RUN) flow/picture.tcl
