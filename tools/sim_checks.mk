# netlist simulations of the scan and reset checks: four states from X,
# the kit's cell and memory models, no specify paths or timing checks
CHECK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_MODELS := -v $(CHECK_CELLS)/sg13g2_stdcell.v -v $(CHECK_CELLS)/sg13g2_udp.v \
	-v $(CHECK_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	-v $(CHECK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(1) testbench module in scripts/, $(2) netlist; plusargs follow
NETLIST_SIM = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) $(CHECK_MODELS) \
	scripts/$(1).sv $(2) --top $(1)
