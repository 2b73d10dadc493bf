# hand-off views from the final layout, each checked against it
HANDOFF ?= build/handoff
HANDOFF_TOP := kanyakumari
HANDOFF_FINAL := build/flow/final
HANDOFF_DEF := $(HANDOFF_FINAL)/$(HANDOFF_TOP).def
HANDOFF_DB := $(HANDOFF_FINAL)/$(HANDOFF_TOP).odb
HANDOFF_GDS := $(HANDOFF_FINAL)/$(HANDOFF_TOP).gds
HANDOFF_RTL := rtl/$(HANDOFF_TOP).sv
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_CELL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
HANDOFF_PIN_TABLE := doc/integration_pins.rst
HANDOFF_SESSION := flow/handoff_open.tcl flow/settings.tcl flow/route_settings.tcl

# sign-off's figures on the same layout, from its slack check
HANDOFF_SIGNOFF ?= $(HANDOFF)/signoff/report.json

# figures where the timing model is known to differ from the flat block:
# rst_n keeps only a clocked setup arc in place of its set_max_delay bound, and
# det_metric[15] and scan_out[14] share one net, which a model can't state.
# the model's input checks are taken with every output at the top of its load
# table, and hreadyout also drives the address-phase logic from its port net,
# so these setup times hold for 1.2 pF on hreadyout and are 0.08 to 0.15 ns
# (slow) and 0.03 to 0.05 ns (fast) above the flat figures at 15 fF. hwrite
# is one of those address-phase inputs, and det_ready meets det_valid's own
# port net in the hold term of det_valid, so its setup also follows the load
# on det_valid (release 2.1: 0.057 and 0.018 ns above the flat figures). they
# are checked again with the flat block under the same loads
HANDOFF_LOAD_LIMITS := hsel:setup hready:setup htrans[1]:setup hwrite:setup det_ready:setup \
	$(foreach bit,2 3 4 5 6 7 8 9 10 11,haddr[$(bit)]:setup) $(foreach bit,0 1 2,hsize[$(bit)]:setup)
HANDOFF_MODEL_LIMITS := rst_n:setup det_metric[15]:late scan_out[14]:late $(HANDOFF_LOAD_LIMITS)

HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(mode)_$(corner).sdc))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF)/$(HANDOFF_TOP).lef \
	$(HANDOFF)/$(HANDOFF_TOP).v $(HANDOFF)/$(HANDOFF_TOP)_lvs.v $(HANDOFF)/$(HANDOFF_TOP).gds

.PHONY: handoff handoff-views handoff-checks handoff-check-sdc handoff-check-liberty handoff-check-lef \
	handoff-check-spef handoff-pin-table handoff-signoff-slack test-handoff-checks

handoff: $(HANDOFF_VIEWS) handoff-pin-table

handoff-views: $(HANDOFF_VIEWS) handoff-pin-table
	$(MAKE) --no-print-directory HANDOFF=$(HANDOFF) handoff-checks

# parasitics, one extraction a corner
$(HANDOFF)/$(HANDOFF_TOP)_%.spef: $(HANDOFF_DEF) flow/extract_corner.tcl flow/settings.tcl flow/route_settings.tcl
	@mkdir -p $(HANDOFF_LOGS)
	EXTRACT_DEF=$< EXTRACT_CORNER=$* EXTRACT_SPEF=$@ $(EXTRACT_RUN) flow/extract_corner.tcl > $(HANDOFF_LOGS)/extract_$*.log 2>&1

# constraints of each mode as sign-off's timer holds them on the final layout,
# one file a corner because the port budgets take the register clock pin
# nearest the corner's mean arrival, written as plain numbers
$(HANDOFF_SDCS): $(HANDOFF)/%.sdc: $(HANDOFF_DEF) $(HANDOFF_SPEFS) constraints/func.sdc constraints/shift.sdc \
		constraints/kanyakumari.sdc flow/handoff_sdc.tcl $(HANDOFF_SESSION)
	@mkdir -p $(HANDOFF_LOGS)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_TOP)_$$corner.spef \
	  HANDOFF_MODE_SDC=constraints/$$mode.sdc HANDOFF_SDC=$@ $(TIMER_RUN) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1

# timing model of the functional mode, one session a corner, without driving cells
$(HANDOFF)/$(HANDOFF_TOP)_%.lib: $(HANDOFF)/func_%.sdc $(HANDOFF)/$(HANDOFF_TOP)_%.spef flow/handoff_view.tcl $(HANDOFF_SESSION)
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	grep -v '^set_driving_cell' $< > $(HANDOFF_WORK)/liberty_$*.sdc
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_TOP)_$*.spef \
	  HANDOFF_MODE_SDC=$(HANDOFF_WORK)/liberty_$*.sdc HANDOFF_LIBERTY=$@ $(ROUTER_RUN) flow/handoff_view.tcl \
	  > $(HANDOFF_LOGS)/liberty_$*.log 2>&1

# abstract and netlists
$(HANDOFF_WORK)/$(HANDOFF_TOP)_router.lef $(HANDOFF)/$(HANDOFF_TOP).v $(HANDOFF)/$(HANDOFF_TOP)_lvs.v &: \
		$(HANDOFF_DB) flow/handoff_abstract.tcl flow/settings.tcl flow/route_settings.tcl
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) $(ROUTER_RUN) flow/handoff_abstract.tcl \
	  > $(HANDOFF_LOGS)/abstract.log 2>&1

$(HANDOFF)/$(HANDOFF_TOP).lef: $(HANDOFF_WORK)/$(HANDOFF_TOP)_router.lef $(HANDOFF_DEF) $(HANDOFF_RTL) \
		scripts/handoff_lef.py scripts/handoff_layout.py
	python3 scripts/handoff_lef.py $< $(HANDOFF_DEF) $(HANDOFF_RTL) $(HANDOFF_TOP) $@ $(HANDOFF_CELL_LEFS)

# the filled layout, which must be streamed from the present final DEF
$(HANDOFF)/$(HANDOFF_TOP).gds: FORCE
	@test -f $(HANDOFF_GDS) || { echo "FAIL  input missing: $(HANDOFF_GDS)"; exit 1; }
	@test $(HANDOFF_GDS) -nt $(HANDOFF_DEF) || { echo "FAIL  $(HANDOFF_GDS) is older than $(HANDOFF_DEF)"; exit 1; }
	cmp -s $(HANDOFF_GDS) $@ || cp $(HANDOFF_GDS) $@

# pin table of the integration notes, committed with its generator
handoff-pin-table: $(HANDOFF_DEF) $(HANDOFF_RTL) scripts/handoff_pin_table.py scripts/handoff_layout.py
	python3 scripts/handoff_pin_table.py $(HANDOFF_DEF) $(HANDOFF_RTL) $(HANDOFF_TOP) $(HANDOFF_PIN_TABLE)

# the chip's floorplan holds release 1.1's pins: every row of the pin table,
# name, order, edge, layer and offset, must equal that release's
PINS_REFERENCE := tests/reference/pins_release_1_1.rst

define compare_pins
	@diff <(tail -n +2 $(PINS_REFERENCE)) <(tail -n +2 $(1)) > $(2) \
	  && echo "PASS  pins equal release 1.1's: $$(grep -c '^[0-9]' $(PINS_REFERENCE)) rows" \
	  || { echo "FAIL  pins differ from release 1.1's:"; head -20 $(2); exit 1; }
endef

.PHONY: handoff-check-pins test-handoff-check-pins

handoff-check-pins: $(HANDOFF_PIN_TABLE)
	@mkdir -p $(HANDOFF_LOGS)
	$(call compare_pins,$(HANDOFF_PIN_TABLE),$(HANDOFF_LOGS)/pins.diff)

# a copy with one offset moved by a track must fail
test-handoff-check-pins: $(HANDOFF_PIN_TABLE)
	@mkdir -p $(HANDOFF_WORK)
	sed '0,/``det_ready``/s/\(``det_ready`` *[a-z]* *Metal[0-9]* *\)\([0-9.]*\)/\1999.99/' $(HANDOFF_PIN_TABLE) > $(HANDOFF_WORK)/bad_pins.rst
	! cmp -s $(HANDOFF_PIN_TABLE) $(HANDOFF_WORK)/bad_pins.rst || { echo "the planted fault did not change the table"; exit 1; }
	if $(MAKE) --no-print-directory HANDOFF_PIN_TABLE=$(HANDOFF_WORK)/bad_pins.rst handoff-check-pins > $(HANDOFF_LOGS)/pins_bad.log 2>&1; then \
	  echo "the pin check passed a moved pin"; exit 1; fi
	grep -q '^FAIL  pins differ' $(HANDOFF_LOGS)/pins_bad.log || { echo "the pin check gave no verdict"; exit 1; }
	@echo "pin check caught the moved pin"

# every check runs, and the target fails if any of them failed
handoff-checks:
	@failed=""; \
	for check in handoff-check-sdc handoff-check-liberty handoff-check-lef handoff-check-spef handoff-check-pins; do \
	  $(MAKE) --no-print-directory HANDOFF=$(HANDOFF) $$check > $(HANDOFF_LOGS)/$$check.out 2>&1 || failed="$$failed $$check"; \
	  verdict="$$(grep -E '^[0-9]+ passed|^(PASS|FAIL)  pins' $(HANDOFF_LOGS)/$$check.out | tr '\n' ' ')"; \
	  printf '%-24s %s\n' $$check "$${verdict:-no verdict line, see $(HANDOFF_LOGS)/$$check.out}"; \
	done; \
	test -z "$$failed" || { echo "hand-off checks failed:$$failed"; exit 1; }

# plain constraints, and the same slack when they are read back
handoff-check-sdc: $(HANDOFF_SDCS) flow/handoff_timing.tcl
	python3 scripts/handoff_check_sdc.py $(HANDOFF_SDCS)
	for sdc in $(basename $(notdir $(HANDOFF_SDCS))); do \
	  corner=$${sdc#*_}; \
	  HANDOFF_LABEL=written HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_TOP)_$$corner.spef \
	    HANDOFF_MODE_SDC=$(HANDOFF)/$$sdc.sdc $(TIMER_RUN) flow/handoff_timing.tcl > $(HANDOFF_LOGS)/reread_$$sdc.log 2>&1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  echo "mode $$mode"; \
	  python3 scripts/handoff_check_slack.py same $(HANDOFF_LOGS)/sdc_$${mode}_*.log $(HANDOFF_LOGS)/reread_$${mode}_*.log || exit 1; \
	done

# the model inside a wrapper against the flat block, port by port, at each corner
handoff-check-liberty: $(HANDOFF_LIBS) $(HANDOFF)/$(HANDOFF_TOP).v scripts/handoff_model.py flow/handoff_ports.tcl
	python3 scripts/handoff_model.py wrapper $(HANDOFF)/$(HANDOFF_TOP).v $(HANDOFF_WORK)/$(HANDOFF_TOP)_model.v
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/handoff_model.py sdc $(HANDOFF_WORK)/liberty_$$corner.sdc $(HANDOFF_WORK)/model_$$corner.sdc; \
	  HANDOFF_DB=$(HANDOFF_DB) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_TOP)_$$corner.spef \
	    HANDOFF_MODE_SDC=$(HANDOFF_WORK)/model_$$corner.sdc $(ROUTER_RUN) flow/handoff_ports.tcl > $(HANDOFF_LOGS)/ports_flat_$$corner.log 2>&1; \
	  HANDOFF_MODEL=$(HANDOFF)/$(HANDOFF_TOP)_$$corner.lib HANDOFF_NETLIST=$(HANDOFF_WORK)/$(HANDOFF_TOP)_model.v HANDOFF_CORNER=$$corner \
	    HANDOFF_MODE_SDC=$(HANDOFF_WORK)/model_$$corner.sdc $(ROUTER_RUN) flow/handoff_ports.tcl > $(HANDOFF_LOGS)/ports_model_$$corner.log 2>&1; \
	  echo "corner $$corner"; \
	  python3 scripts/handoff_model.py compare $(HANDOFF_WORK)/model_$$corner.sdc $(HANDOFF_LOGS)/ports_flat_$$corner.log \
	    $(HANDOFF_LOGS)/ports_model_$$corner.log $(HANDOFF_MODEL_LIMITS) | tee $(HANDOFF_LOGS)/liberty_compare_$$corner.txt || status=1; \
	  python3 scripts/handoff_model.py loaded $(HANDOFF)/$(HANDOFF_TOP)_$$corner.lib $(HANDOFF_WORK)/model_$$corner.sdc \
	    $(HANDOFF_WORK)/model_loaded_$$corner.sdc; \
	  HANDOFF_DB=$(HANDOFF_DB) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_TOP)_$$corner.spef \
	    HANDOFF_MODE_SDC=$(HANDOFF_WORK)/model_loaded_$$corner.sdc $(ROUTER_RUN) flow/handoff_ports.tcl > $(HANDOFF_LOGS)/ports_loaded_$$corner.log 2>&1; \
	  echo "corner $$corner, inputs with the outputs at the model's top load"; \
	  python3 scripts/handoff_model.py compare --inputs $(HANDOFF_WORK)/model_$$corner.sdc $(HANDOFF_LOGS)/ports_loaded_$$corner.log \
	    $(HANDOFF_LOGS)/ports_model_$$corner.log $(filter-out $(HANDOFF_LOAD_LIMITS),$(HANDOFF_MODEL_LIMITS)) \
	    | tee $(HANDOFF_LOGS)/liberty_loaded_$$corner.txt || status=1; \
	done; \
	exit $$status

handoff-check-lef: $(HANDOFF)/$(HANDOFF_TOP).lef scripts/handoff_check_lef.py scripts/handoff_layout.py
	python3 scripts/handoff_check_lef.py $< $(HANDOFF_DEF) $(HANDOFF_RTL) $(HANDOFF_TOP) $(HANDOFF_CELL_LEFS)

# the final netlist on the hand-off parasitics and constraints, in the
# router's timer: setup and hold into registers and into output ports of the
# functional mode at each corner, each against sign-off's own figure
handoff-check-spef: $(HANDOFF)/$(HANDOFF_TOP).v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) flow/handoff_timing.tcl
	@test -f $(HANDOFF_SIGNOFF) || { echo "FAIL  no sign-off figures: $(HANDOFF_SIGNOFF) (make handoff-signoff-slack)"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_LABEL=netlist HANDOFF_NETLIST=$(HANDOFF)/$(HANDOFF_TOP).v HANDOFF_CORNER=$$corner \
	    HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_TOP)_$$corner.spef HANDOFF_MODE_SDC=$(HANDOFF)/func_$$corner.sdc \
	    $(ROUTER_RUN) flow/handoff_timing.tcl > $(HANDOFF_LOGS)/netlist_$$corner.log 2>&1; \
	done
	python3 scripts/handoff_check_slack.py signoff $(HANDOFF_SIGNOFF) $(HANDOFF_LOGS)/netlist_*.log

handoff-signoff-slack:
	signoff run signoff/$(HANDOFF_TOP).toml --only slack --out $(dir $(HANDOFF_SIGNOFF))

# each check must fail on a copy with planted faults
test-handoff-checks: $(HANDOFF)/$(HANDOFF_TOP).lef $(HANDOFF)/func_slow.sdc
	@mkdir -p $(HANDOFF_WORK)
	python3 tests/cases/bad_handoff_lef.py $(HANDOFF)/$(HANDOFF_TOP).lef $(HANDOFF_WORK)/bad.lef
	if python3 scripts/handoff_check_lef.py $(HANDOFF_WORK)/bad.lef $(HANDOFF_DEF) $(HANDOFF_RTL) $(HANDOFF_TOP) \
	    $(HANDOFF_CELL_LEFS) > $(HANDOFF_LOGS)/lef_bad.log 2>&1; then echo "the abstract check passed a bad abstract"; exit 1; fi
	for fault in "ports present" "port order" "pin shapes" "supply pins" "antenna data" "obstructions"; do \
	  grep -q "^FAIL  $$fault" $(HANDOFF_LOGS)/lef_bad.log || { echo "the check missed: $$fault"; exit 1; }; \
	done
	python3 tests/cases/bad_handoff_sdc.py $(HANDOFF)/func_slow.sdc $(HANDOFF_WORK)/bad.sdc
	if python3 scripts/handoff_check_sdc.py $(HANDOFF_WORK)/bad.sdc > $(HANDOFF_LOGS)/sdc_bad.log 2>&1; then \
	  echo "the constraints check passed a bad file"; exit 1; fi
	for fault in "helper call" "machine path" "variable or expression"; do \
	  grep -q "bad.sdc:[0-9]*: $$fault" $(HANDOFF_LOGS)/sdc_bad.log || { echo "the check missed: $$fault"; exit 1; }; \
	done
	python3 tests/cases/bad_handoff_timing.py $(HANDOFF_LOGS)/reread_func_slow.log $(HANDOFF_LOGS)/netlist_slow.log \
	  $(HANDOFF_LOGS)/netlist_fast.log $(HANDOFF_LOGS)/ports_model_slow.log $(HANDOFF_WORK)
	if python3 scripts/handoff_check_slack.py same $(HANDOFF_LOGS)/sdc_func_*.log $(HANDOFF_WORK)/bad_reread.log \
	    $(HANDOFF_LOGS)/reread_func_fast.log > $(HANDOFF_LOGS)/same_bad.log 2>&1; then echo "the read-back check passed"; exit 1; fi
	for figure in setup hold output_setup output_hold; do \
	  grep -q "^FAIL  slow $$figure:" $(HANDOFF_LOGS)/same_bad.log || { echo "the check missed: slow $$figure read back"; exit 1; }; \
	done
	if python3 scripts/handoff_check_slack.py signoff $(HANDOFF_SIGNOFF) $(HANDOFF_WORK)/bad_netlist_slow.log \
	    $(HANDOFF_WORK)/bad_netlist_fast.log > $(HANDOFF_LOGS)/spef_bad.log 2>&1; then echo "the sign-off comparison passed"; exit 1; fi
	for corner in slow fast; do \
	  for figure in setup hold output_setup output_hold; do \
	    grep -q "^FAIL  $$corner $$figure:" $(HANDOFF_LOGS)/spef_bad.log || { echo "the check missed: $$corner $$figure"; exit 1; }; \
	  done; \
	done
	if python3 scripts/handoff_model.py compare $(HANDOFF_WORK)/model_slow.sdc $(HANDOFF_LOGS)/ports_flat_slow.log \
	    $(HANDOFF_WORK)/bad_ports.log $(HANDOFF_MODEL_LIMITS) > $(HANDOFF_LOGS)/liberty_bad.log 2>&1; then \
	  echo "the model comparison passed"; exit 1; fi
	grep -q "^FAIL  fft_sos clk setup" $(HANDOFF_LOGS)/liberty_bad.log || { echo "the check missed: fft_sos setup"; exit 1; }
	if python3 scripts/handoff_model.py compare --inputs $(HANDOFF_WORK)/model_slow.sdc $(HANDOFF_LOGS)/ports_loaded_slow.log \
	    $(HANDOFF_WORK)/bad_ports.log $(filter-out $(HANDOFF_LOAD_LIMITS),$(HANDOFF_MODEL_LIMITS)) \
	    > $(HANDOFF_LOGS)/liberty_loaded_bad.log 2>&1; then echo "the model comparison at the top load passed"; exit 1; fi
	grep -q "^FAIL  fft_sos clk setup" $(HANDOFF_LOGS)/liberty_loaded_bad.log || { echo "the check missed: fft_sos setup at the top load"; exit 1; }
	@echo "hand-off checks caught every planted fault"
