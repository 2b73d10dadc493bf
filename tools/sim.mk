# testbench runs in poppy and in verilator

BENCH_DIR := build/tb
BENCH_DESIGN ?= design.json
BENCH_TOP := kanyakumari_tb
BENCH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_CELL_MODELS := -v $(BENCH_CELLS)/sg13g2_stdcell.v -v $(BENCH_CELLS)/sg13g2_udp.v
BENCH_MACRO_MODEL := tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print(" ".join(d["files"] + ["$(BENCH_MACRO_MODEL)"] + d["bench"]["files"]))')
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_SEED ?= 1
BENCH_VERILATOR := $(BENCH_DIR)/verilator/$(BENCH_TOP)

# one plusargs entry of design.json a line
$(BENCH_DIR)/runs.txt: $(BENCH_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json; [print(p) for p in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]]' > $@

$(BENCH_DIR)/files.f: $(BENCH_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_SOURCES) > $@

# The bench's tasks become one C++ function of about 10 MB, which takes minutes to optimize.
# Unoptimized, the build takes half a minute and all runs about 25 s.
$(BENCH_VERILATOR): $(BENCH_DIR)/files.f $(BENCH_SOURCES) tools/sim.mk
	verilator --binary --timing --assert -j 4 --x-assign unique --x-initial unique \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY -Wno-ZERODLY \
	  --timescale 1ns/1ps -f $(BENCH_DIR)/files.f $(BENCH_CELL_MODELS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) \
	  > $(BENCH_DIR)/verilator_build.log 2>&1 || { tail -30 $(BENCH_DIR)/verilator_build.log; exit 1; }

# Every run is judged as sign-off judges it, by a last line BENCH PASS and nothing failed.
# A run listed in signoff/pending is a known miss and does not fail the target.
# $(1) label, $(2) command that takes the plusargs
define bench_all
	@mkdir -p $(BENCH_DIR)/logs
	@unlisted=0; total=0; \
	printf '%8s  %-26s %s\n' seconds verdict run; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/logs/$(1)_$$(echo "$$name" | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  rc=0; $(2) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1 || true); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -qE 'BENCH FAIL|BENCH ERROR|%Error|^ERROR|Assertion|\$$error' $$log; then \
	    verdict=pass; \
	  elif grep -q "^kanyakumari:bench:$$name " signoff/pending 2>/dev/null; then \
	    verdict="fail, listed in signoff/pending"; \
	  else \
	    verdict=FAIL; unlisted=$$((unlisted + 1)); \
	  fi; \
	  printf '%8.2f  %-26s %s\n' "$$seconds" "$$verdict" "$$name"; \
	done < $(BENCH_DIR)/runs.txt; \
	printf '%8.2f  %-26s\n' "$$total" total; \
	test $$unlisted -eq 0
endef

.PHONY: bench bench-four-state bench-four-state-random bench-verilator-random bench-one

bench: $(BENCH_VERILATOR) $(BENCH_DIR)/runs.txt
	$(call bench_all,verilator,$(BENCH_VERILATOR))

bench-four-state: $(BENCH_DIR)/files.f $(BENCH_DIR)/runs.txt
	$(call bench_all,poppy,poppy sim -f $(BENCH_DIR)/files.f $(BENCH_CELL_MODELS) --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED))

# the design starts from random state; the bench's resets must clear it
bench-four-state-random: $(BENCH_DIR)/files.f $(BENCH_DIR)/runs.txt
	$(call bench_all,poppy_random,poppy sim -f $(BENCH_DIR)/files.f $(BENCH_CELL_MODELS) --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED) --two-state=random:$(BENCH_SEED) --two-state-module kanyakumari +sram_start=random)

bench-verilator-random: $(BENCH_VERILATOR) $(BENCH_DIR)/runs.txt
	$(call bench_all,verilator_random,$(BENCH_VERILATOR) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED))

# one run: make bench-one RUN="+test=framing +seed=3" [SIMULATOR=poppy]
SIMULATOR ?= verilator
bench-one: $(BENCH_DIR)/files.f $(if $(filter verilator,$(SIMULATOR)),$(BENCH_VERILATOR))
	@test -n "$(RUN)" || { echo 'give RUN="+test=NAME ..."'; exit 1; }
	$(if $(filter poppy,$(SIMULATOR)),poppy sim -f $(BENCH_DIR)/files.f $(BENCH_CELL_MODELS) --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED),$(BENCH_VERILATOR)) $(RUN) +period_ns=$(BENCH_PERIOD)

# white-box runs on the rtl, outside sign-off's bench: DROPPED_RESULTS preset
# near saturation; the run must end with BENCH PASS
WHITE_BOX_RUNS := "+test=saturation +seed=4"

bench-white-box: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/logs
	for args in $(WHITE_BOX_RUNS); do \
	  log=$(BENCH_DIR)/logs/white_box_$$(echo "$$args" | sed 's/^+//; s/ +/_/g; s/=/-/g').log; \
	  poppy sim -f $(BENCH_DIR)/files.f $(BENCH_CELL_MODELS) --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED) \
	    +define+KK_WHITE_BOX +incdir+tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  test "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" || { tail -5 $$log; exit 1; }; \
	  echo "pass  $$args"; \
	done

# the white-box run must fail on a counter that wraps
test-bench-white-box:
	python3 tests/cases/bad_saturation.py $(BENCH_DIR)/bad_saturation
	if $(MAKE) --no-print-directory bench-white-box BENCH_DESIGN=$(BENCH_DIR)/bad_saturation/design.json \
	    BENCH_DIR=$(BENCH_DIR)/bad_saturation/bench > $(BENCH_DIR)/bad_saturation.log 2>&1; then \
	  echo "the white-box run passed a wrapping counter"; exit 1; fi
	@echo "white-box run caught the wrapping counter"

# the gated register banks hold unless loaded: the bench's runs that exercise
# them, with the checks of scripts/kk_gating_check.sv bound in
GATING_RUNS := "+test=workload" "+test=ahb +seed=5" "+test=reset +seed=7" \
	"+test=mbist +seed=6 +sram_fault=nt2 +sram_fault_port=A +sram_fault_bit=5 +sram_fault_session=3 +sram_coupling=sb1-nt3-acc0-fb2"
GATING_FILES ?= $(BENCH_DIR)/files.f

bench-gating: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/logs
	for args in $(GATING_RUNS); do \
	  log=$(BENCH_DIR)/logs/gating_$$(echo "$$args" | sed 's/^+//; s/ +/_/g; s/=/-/g').log; \
	  poppy sim -f $(GATING_FILES) $(BENCH_CELL_MODELS) scripts/kk_gating_check.sv --top $(BENCH_TOP) --timescale 1ns/1ps \
	    --seed $(BENCH_SEED) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || { grep -m3 'GATING CHECK\|ERROR' $$log; tail -3 $$log; exit 1; }; \
	  test "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" || { tail -5 $$log; exit 1; }; \
	  ! grep -q 'GATING CHECK' $$log || { grep -m3 'GATING CHECK' $$log; exit 1; }; \
	  echo "pass  $$args"; \
	done

# the gating checks must fail on each planted gate held open: fault, then the
# check that must report it
GATING_FAULTS := command:u_command_hold load_words:u_load_words_edge write_bank:u_write_bank0_edge

test-bench-gating: $(BENCH_DIR)/files.f
	for entry in $(GATING_FAULTS); do \
	  fault=$${entry%%:*}; check=$${entry#*:}; \
	  python3 tests/cases/bad_gating.py $(BENCH_DIR)/files.f $(BENCH_DIR)/bad_gating_$$fault $$fault; \
	  if $(MAKE) --no-print-directory bench-gating GATING_FILES=$(BENCH_DIR)/bad_gating_$$fault/files.f \
	      BENCH_DIR=$(BENCH_DIR)/bad_gating_$$fault/bench > $(BENCH_DIR)/bad_gating_$$fault.log 2>&1; then \
	    echo "the gating checks passed the $$fault gate held open"; exit 1; fi; \
	  grep -q "GATING CHECK .*$$check" $(BENCH_DIR)/bad_gating_$$fault.log || { echo "the gating checks missed the $$fault gate"; exit 1; }; \
	  echo "gating checks caught the $$fault gate held open"; \
	done

.PHONY: bench-gating test-bench-gating

# the edge bench of tests/, which sign-off runs beside the locked one; its
# runs are the plusargs of its entry in signoff/kanyakumari_common.toml
EDGE_DIR := build/tb/edge
EDGE_TOP := kanyakumari_edge_tb
EDGE_DESIGN ?= design.json
EDGE_BENCH := tests/kanyakumari_edge_tb.sv
EDGE_VERILATOR := $(EDGE_DIR)/verilator/$(EDGE_TOP)

$(EDGE_DIR)/runs.txt: signoff/kanyakumari_common.toml
	@mkdir -p $(@D)
	python3 -c 'import tomllib; [print(p) for b in tomllib.load(open("$<", "rb"))["extra_bench"] if b["top"] == "$(EDGE_TOP)" for p in b["plusargs"]]' > $@
	@test -s $@ || { echo "no runs of $(EDGE_TOP) in $<"; rm -f $@; exit 1; }

# the design's files, then the bench's
EDGE_LIST = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"] + sys.argv[2:]))'
EDGE_BENCH_FILES = $(BENCH_MACRO_MODEL) tb/kk_model_pkg.sv $(EDGE_BENCH)

$(EDGE_DIR)/files.f: $(EDGE_DESIGN) FORCE
	@mkdir -p $(@D)
	$(EDGE_LIST) $(EDGE_DESIGN) $(EDGE_BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EDGE_VERILATOR): $(EDGE_DIR)/files.f $(BENCH_SOURCES) $(EDGE_BENCH) tools/sim.mk
	verilator --binary --timing --assert -j 4 --x-assign unique --x-initial unique \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY -Wno-ZERODLY \
	  --timescale 1ns/1ps -f $(EDGE_DIR)/files.f $(BENCH_CELL_MODELS) \
	  --top-module $(EDGE_TOP) -Mdir $(EDGE_DIR)/verilator -o $(EDGE_TOP) \
	  > $(EDGE_DIR)/verilator_build.log 2>&1 || { tail -30 $(EDGE_DIR)/verilator_build.log; exit 1; }

.PHONY: bench-edge bench-edge-four-state test-bench-edge

bench-edge: BENCH_DIR := $(EDGE_DIR)
bench-edge: $(EDGE_VERILATOR) $(EDGE_DIR)/runs.txt
	$(call bench_all,verilator,$(EDGE_VERILATOR))

bench-edge-four-state: BENCH_DIR := $(EDGE_DIR)
bench-edge-four-state: $(EDGE_DIR)/files.f $(EDGE_DIR)/runs.txt
	$(call bench_all,poppy,poppy sim -f $(EDGE_DIR)/files.f $(BENCH_CELL_MODELS) --top $(EDGE_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED))

# each planted mutant must fail the run of the edge bench that answers it
EDGE_MUTANTS := "energy_power_bit +test=energy_limit +seed=1" \
	"energy_bit_inverted +test=energy_limit +seed=1" \
	"complete_without_beat +test=last_beat_pause +seed=4" \
	"beats_while_disabled +test=last_beat_pause +seed=4" \
	"noise_read_every_cycle +test=last_beat_pause +seed=4" \
	"fb1_port_a_compare +test=mbist_port +seed=2 +sram_fault=macro +sram_fault_port=A" \
	"nt2_port_a_compare +test=mbist_port +seed=2 +sram_fault=macro +sram_fault_port=A" \
	"march_b_reads +test=mbist_port +seed=3 +sram_fault=macro +sram_fault_port=B" \
	"march_elements_turned +test=mbist_coupling +seed=5 +sram_coupling=acc1" \
	"sum_bit28_held +test=detector_full_scale +seed=6" \
	"saturation_never_set +test=detector_full_scale +seed=6" \
	"bist_enable_unheld +test=mbist_reset +seed=7" \
	"handoff_assertion_strict +test=disable_handoff +seed=8" \
	"handoff_assertion_strict +test=disable_handoff +seed=9 +handoff_symbol=16" \
	"latency_check_without_history +test=reenable_result +seed=10"

test-bench-edge: $(EDGE_DIR)/runs.txt
	@for entry in $(EDGE_MUTANTS); do \
	  set -- $$entry; mutant=$$1; shift; \
	  grep -qxF -- "$$*" $(EDGE_DIR)/runs.txt || { echo "$$* is not a run of the edge bench"; exit 1; }; \
	  out=$(EDGE_DIR)/mutant_$$mutant; rm -rf $$out; \
	  python3 tests/cases/plant_mutant.py $$mutant $$out > /dev/null; \
	  $(EDGE_LIST) $$out/design.json $(EDGE_BENCH_FILES) > $$out/files.f; \
	  poppy sim -f $$out/files.f $(BENCH_CELL_MODELS) --top $(EDGE_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED) \
	    $$* +period_ns=$(BENCH_PERIOD) > $$out/run.log 2>&1 || true; \
	  failures='BENCH FAIL|BENCH ERROR|%Error|^ERROR|Assertion|\$$error'; \
	  if [ "$$(grep -v '^- ' $$out/run.log | tail -1)" = "BENCH PASS" ] && ! grep -qE "$$failures" $$out/run.log; then \
	    echo "the edge bench passed mutant $$mutant ($$*)"; exit 1; fi; \
	  echo "caught  $$mutant: $$(grep -m1 -E "$$failures" $$out/run.log | sed 's/^BENCH ERROR at [^:]*: //' | cut -c1-150)"; \
	done
