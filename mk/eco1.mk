# release 1.1: the sticky detection bit, as a patch to a copy of the rtl and
# testbench, and a metal-only change of release 1.0's routed layout

ECO1 := build/eco1
ECO1_PROJECT := $(ECO1)/project
ECO1_PATCH := eco/detected_bit.patch
ECO1_DESIGN := $(ECO1_PROJECT)/design.json
ECO1_COPIED := $(shell git ls-files rtl tb 2>/dev/null) design.json

.PHONY: eco1-project eco1-bench

$(ECO1)/project.stamp: $(ECO1_PATCH) $(ECO1_COPIED) scripts/eco_project.py FORCE
	$(stamp)

$(ECO1_DESIGN): $(ECO1)/project.stamp
	rm -rf $(ECO1_PROJECT)
	mkdir -p $(ECO1_PROJECT)
	cp --parents $(ECO1_COPIED) $(ECO1_PROJECT)/
	patch -p1 -d $(ECO1_PROJECT) --no-backup-if-mismatch < $(ECO1_PATCH)
	python3 scripts/eco_project.py $(ECO1_PROJECT)

eco1-project: $(ECO1_DESIGN)

# the testbench on the patched rtl
eco1-bench: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO1_DESIGN) BENCH_DIR=$(ECO1)/tb

# synthesis of the patched rtl, which equivalence compares the changed layout with
ECO1_SYNTH := $(ECO1)/synth
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')

$(ECO1_SYNTH)/inputs.stamp: $(ECO1)/project.stamp tools/synth.tcl tools/tools.mk flow/settings.tcl $(FLOW_SDC) FORCE
	$(stamp)

$(ECO1_SYNTH)/$(TOP).v: $(ECO1_SYNTH)/inputs.stamp $(ECO1_DESIGN)
	@mkdir -p $(@D)
	SYNTH_OUT=$(ECO1_SYNTH) RTL_FILES="$(ECO1_RTL)" $(SYNTH_RUN) 2>&1 | tee $(ECO1_SYNTH)/synth.log

# Flat synthesis of the patched rtl restructures logic far from the change,
# so release 1.0's netlist with the changed registers' cones taken from it is
# the netlist the changed layout is compared with, and is itself proved
# equal to the patched rtl. Its proof took from 5 to over 30 minutes, so it
# gets an hour
ECO1_REGISTERS := u_registers.detected u_registers.ack_rdata[6]

$(ECO1_SYNTH)/$(TOP)_patched.v $(ECO1_SYNTH)/$(TOP)_patched_unscanned.v &: $(NETLIST) $(ECO1_SYNTH)/$(TOP).v \
		scripts/eco_synth_patch.py
	python3 scripts/eco_synth_patch.py $(NETLIST) $(ECO1_SYNTH)/$(TOP).v $(ECO1_SYNTH)/$(TOP)_patched.v \
	  --unscanned $(ECO1_SYNTH)/$(TOP)_patched_unscanned.v $(ECO1_REGISTERS)

eco1-synth: $(ECO1_SYNTH)/$(TOP)_patched.v

.PHONY: eco1-synth-equivalence
eco1-synth-equivalence: $(ECO1_SYNTH)/$(TOP)_patched_unscanned.v $(NETLIST) $(ECO1_DESIGN)
	EQUIV_BUDGET_S=3600 $(EQUIV_RUN) $(ECO1)/equivalence_synth $< $(SYNTH_DIR)/stages $(CELL_LIBERTY) $(SRAM_LIBERTY) -- $(ECO1_RTL)

# the change on release 1.0's final layout: spares connected, the changed
# nets routed alone below the grid, then timed and written out
ECO1_FLOW := $(ECO1)/flow
ECO1_START := $(BUILD)/final/$(TOP)
ECO1_TCL := $(STAGE_TCL) flow/route_settings.tcl flow/eco_settings.tcl flow/open_corners.tcl \
	flow/read_corner_constraints.tcl flow/report_stage.tcl flow/extract_corner.tcl

$(ECO1_FLOW)/nets.tcl: $(ECO1_START).v scripts/eco_find_nets.py
	@mkdir -p $(@D)
	python3 scripts/eco_find_nets.py $< $(CELL_LIBERTY) $@

$(ECO1_FLOW)/e1_connect.stamp: flow/eco_detected.tcl $(ECO1_TCL) $(ECO1_FLOW)/nets.tcl $(ECO1_START).odb $(SCAN_CHAINS) FORCE
	$(stamp)

$(ECO1_FLOW)/e1_connect.odb: $(ECO1_FLOW)/e1_connect.stamp
	@mkdir -p $(ECO1_FLOW)/logs
	ECO_NETS=$(ECO1_FLOW)/nets.tcl SCAN_CHAINS=$(SCAN_CHAINS) FLOW_BUILD=$(ECO1_FLOW) STAGE_IN=$(ECO1_START).odb STAGE_OUT=$@ \
	  $(ROUTER_RUN) flow/eco_detected.tcl 2>&1 | tee $(ECO1_FLOW)/logs/e1_connect.log

$(ECO1_FLOW)/e2_route.stamp: flow/eco_route.tcl flow/eco_assemble.tcl scripts/eco_splice_nets.py scripts/eco_changed_nets.py \
	  $(ECO1_TCL) $(ECO1_FLOW)/e1_connect.odb FORCE
	$(stamp)

$(ECO1_FLOW)/e2_route.odb: $(ECO1_FLOW)/e2_route.stamp
	FLOW_BUILD=$(ECO1_FLOW) STAGE_IN=$(ECO1_FLOW)/e1_connect.odb \
	  $(ROUTER_LONG_RUN) flow/eco_route.tcl 2>&1 | tee $(ECO1_FLOW)/logs/e2_route.log
	python3 scripts/eco_splice_nets.py $(ECO1_FLOW)/e1_connect.def $(ECO1_FLOW)/e2_route_scratch.def \
	  $(ECO1_FLOW)/touched_nets.txt $(ECO1_FLOW)/e2_spliced.def
	ECO_DEF=$(ECO1_FLOW)/e2_spliced.def STAGE_OUT=$@ $(ROUTER_RUN) flow/eco_assemble.tcl 2>&1 | tee $(ECO1_FLOW)/logs/e2_assemble.log
	python3 scripts/eco_changed_nets.py $(ECO1_START).def $(ECO1_FLOW)/e2_route.def $(ECO1_FLOW)/touched_nets.txt \
	  $(ECO1_FLOW)/reports/changed_nets.txt

$(ECO1_FLOW)/e3_finish.stamp: flow/eco_finish.tcl $(ECO1_TCL) $(ECO1_FLOW)/e2_route.odb FORCE
	$(stamp)

$(ECO1_FLOW)/e3_finish.odb: $(ECO1_FLOW)/e3_finish.stamp
	FLOW_BUILD=$(ECO1_FLOW) STAGE_IN=$(ECO1_FLOW)/e2_route.odb STAGE_OUT=$@ \
	  $(ROUTER_LONG_RUN) flow/eco_finish.tcl 2>&1 | tee $(ECO1_FLOW)/logs/e3_finish.log

# the filled GDS, merged and filled as release 1.0's
$(ECO1_FLOW)/final/$(TOP).gds: $(ECO1_FLOW)/e3_finish.odb flow/merge_gds.py
	GDS_DEF=$(ECO1_FLOW)/final/$(TOP).def GDS_OUT=$@ klayout -b -r flow/merge_gds.py 2>&1 | tee $(ECO1_FLOW)/logs/gds.log

.PHONY: eco1-synth eco1-layout eco1-gds
eco1-layout: $(ECO1_FLOW)/e3_finish.odb
eco1-gds: $(ECO1_FLOW)/final/$(TOP).gds

# the changed layout's netlist against the patched rtl, scan_en low. The
# netlist is release 1.0's with spares wired, so the hints of release 1.0's
# synthesis fit it: with the patched rtl's own, the proof took five times as long
$(ECO1_FLOW)/e3_finish_unscanned.v: $(ECO1_FLOW)/e3_finish.odb flow/equivalence_netlist.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(ROUTER_RUN) flow/equivalence_netlist.tcl

.PHONY: eco1-equivalence
eco1-equivalence: $(ECO1_FLOW)/e3_finish_unscanned.v $(NETLIST) $(ECO1_DESIGN)
	$(EQUIV_RUN) $(ECO1)/equivalence $< $(SYNTH_DIR)/stages $(CELL_LIBERTY) $(SRAM_LIBERTY) -- $(ECO1_RTL)

# hand-off views of release 1.1, built and checked as release 1.0's
ECO1_HANDOFF := $(ECO1)/handoff
ECO1_SIGNOFF := build/signoff/kanyakumari-eco1
ECO1_HANDOFF_ARGS = HANDOFF=$(ECO1_HANDOFF) HANDOFF_FINAL=$(ECO1_FLOW)/final HANDOFF_RTL=$(ECO1_PROJECT)/rtl/$(TOP).sv \
	HANDOFF_PIN_TABLE=$(ECO1_HANDOFF)/integration_pins.rst HANDOFF_SIGNOFF=$(ECO1_SIGNOFF)/report.json

.PHONY: eco1-handoff eco1-handoff-checks eco1-check-abstract eco1-own-checks eco1-check-masks test-eco1-checks signoff-eco1

eco1-handoff: $(ECO1_FLOW)/final/$(TOP).gds $(ECO1_DESIGN)
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF_ARGS)

eco1-handoff-checks:
	$(MAKE) --no-print-directory handoff-checks $(ECO1_HANDOFF_ARGS)

# the abstract's pins, and the pin table, equal release 1.0's
eco1-check-abstract:
	$(call require,build/handoff/$(TOP).lef $(ECO1_HANDOFF)/$(TOP).lef $(ECO1_HANDOFF)/integration_pins.rst)
	python3 scripts/compare_pins.py build/handoff/$(TOP).lef $(ECO1_HANDOFF)/$(TOP).lef | tee $(ECO1)/checks/abstract_pins.log
	cmp doc/integration_pins.rst $(ECO1_HANDOFF)/integration_pins.rst

# the project's own checks on the changed layout, with its own chain record
eco1-own-checks:
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO1_FLOW) CHECKS=$(ECO1)/checks LAYOUT_STAGE=e3_finish \
	  SCAN_CHAINS=$(ECO1_FLOW)/scan_chains.txt GLOBAL_DB=$(BUILD)/5_scan_stitch.odb \
	  CLOCK_SPEF_SLOW=$(ECO1_HANDOFF)/$(TOP)_slow.spef CLOCK_SPEF_FAST=$(ECO1_HANDOFF)/$(TOP)_fast.spef

# the masks of release 1.1 against release 1.0's
ECO1_MASKS := Metal2,Metal3,Metal4,Via1,Via2,Via3

eco1-check-masks:
	@mkdir -p $(ECO1)/checks
	$(MAKE) --no-print-directory check-masks CHECKS=$(ECO1)/checks MASKS_OLD=$(BUILD)/final/$(TOP).gds \
	  MASKS_NEW=$(ECO1_FLOW)/final/$(TOP).gds MASKS_EXPECT=$(ECO1_MASKS)

# the rerouting check must fail on a net outside the change that moved, and
# the pin comparison on a moved pin
test-eco1-checks:
	$(call require,$(ECO1_FLOW)/e2_route.def $(ECO1_HANDOFF)/$(TOP).lef)
	python3 tests/cases/bad_rerouted_net.py $(ECO1_FLOW)/e2_route.def $(ECO1_FLOW)/touched_nets.txt $(ECO1)/checks/bad_route.def
	if python3 scripts/eco_changed_nets.py $(ECO1_START).def $(ECO1)/checks/bad_route.def $(ECO1_FLOW)/touched_nets.txt \
	    $(ECO1)/checks/changed_nets_bad.txt > /dev/null 2>&1; then echo "the rerouting check passed a moved wire"; exit 1; fi
	grep -q '^FAIL  1 nets outside the change were rerouted' $(ECO1)/checks/changed_nets_bad.txt \
	  || { echo "the rerouting check missed the moved wire"; exit 1; }
	python3 tests/cases/bad_abstract_pin.py $(ECO1_HANDOFF)/$(TOP).lef $(ECO1)/checks/bad_pin.lef
	if python3 scripts/compare_pins.py build/handoff/$(TOP).lef $(ECO1)/checks/bad_pin.lef > $(ECO1)/checks/pins_bad.log 2>&1; then \
	  echo "the pin comparison passed a moved pin"; exit 1; fi
	grep -q '^FAIL  pin det_ready' $(ECO1)/checks/pins_bad.log || { echo "the pin comparison missed det_ready"; exit 1; }
	@echo "release 1.1 checks caught every planted fault"

# release 1.1 from release 1.0's layout: sign-off, then the own checks
signoff-eco1: $(ECO1_FLOW)/final/$(TOP).gds $(ECO1_SYNTH)/$(TOP)_patched.v eco1-handoff
	@mkdir -p $(ECO1)/checks
	status=0; \
	signoff run signoff/kanyakumari_eco1.toml $(SIGNOFF_ARGS) --out $(ECO1_SIGNOFF) || status=1; \
	$(MAKE) eco1-own-checks || status=1; \
	$(MAKE) eco1-handoff-checks || status=1; \
	$(MAKE) eco1-check-abstract || status=1; \
	$(MAKE) eco1-check-masks || status=1; \
	$(MAKE) eco1-equivalence || status=1; \
	$(MAKE) eco1-synth-equivalence || status=1; \
	$(MAKE) test-eco1-checks || status=1; \
	$(MAKE) test-check-masks CHECKS=$(ECO1)/checks || status=1; \
	exit $$status

# release 1.1's locked files, design and testbench on the patched copy, for CI
.PHONY: eco1-function
eco1-function: $(ECO1_DESIGN)
	signoff run signoff/kanyakumari_eco1.toml --only lock,design,bench --out build/signoff/kanyakumari-eco1.function

# the tape-out checklist of release 1.1, beside release 1.0's
ECO1_CHECKLIST_RUN ?= $(ECO1_SIGNOFF)

.PHONY: checklist-eco1
checklist-eco1:
	python3 scripts/checklist.py --report $(ECO1_CHECKLIST_RUN)/report.json --checks $(ECO1)/checks \
	  --handoff $(ECO1_HANDOFF)/logs --pending signoff/pending --commit $$(git rev-parse --short HEAD) \
	  --run $(notdir $(ECO1_CHECKLIST_RUN)) --release 1.1 --masks $(ECO1)/checks/masks.log \
	  --pins $(ECO1)/checks/abstract_pins.log --equivalence $(ECO1)/equivalence/equivalence.log --cells-unchanged \
	  --out doc/checklist_1_1.rst

# the change's wiring and spares over the macros, for the run record
.PHONY: eco1-picture
eco1-picture: $(ECO1_FLOW)/e3_finish.odb flow/eco_picture.py
	PICTURE_NETS=$(ECO1_FLOW)/touched_nets.txt PICTURE_DEF=$(ECO1_FLOW)/final/$(TOP).def PICTURE_OUT=runs/eco1_change.png \
	  $(PYTHON_EXE) flow/eco_picture.py $(CHECK_LEF)
