[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# the energy gate at its limit, a pause before a symbol's last beat, beats
# while disabled, the MBIST fail flag within the element that must find a
# fault, the detector at full scale, a core reset inside MBIST runs, a clear
# of ENABLE at each clk edge around a symbol's hand-off, inside a block and at
# its last symbol, and a clear and set of ENABLE within the result latency
[[extra_bench]]
top = "kanyakumari_edge_tb"
files = ["tb/kk_model_pkg.sv", "tests/kanyakumari_edge_tb.sv"]
plusargs = [
  "+test=energy_limit +seed=1",
  "+test=last_beat_pause +seed=4",
  "+test=mbist_port +seed=2 +sram_fault=macro +sram_fault_port=A",
  "+test=mbist_port +seed=3 +sram_fault=macro +sram_fault_port=B",
  "+test=mbist_coupling +seed=5 +sram_coupling=acc1",
  "+test=detector_full_scale +seed=6",
  "+test=mbist_reset +seed=7",
  "+test=disable_handoff +seed=8",
  "+test=disable_handoff +seed=9 +handoff_symbol=16",
  "+test=reenable_result +seed=10",
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# reset release
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released by a two-flop synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that scan controls the core reset"

# bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req"]
reason = "four-phase request from the AHB slave, two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack", "u_registers.core_running"]
reason = "acknowledge and core-running status from the core, two flops on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_write", "u_ahb_slave.req_word", "u_ahb_slave.req_wdata"]
reason = "held by the slave while its request is high, taken by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ack_rdata", "u_registers.ack_error"]
reason = "held by the core while its acknowledge is high, taken by the slave after the synchronized acknowledge"

# ports the locked limits leave open
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "hclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

# the fabric deasserts hresetn on an hclk edge, so it takes the ahb budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 7.2]
driver = "sg13g2_buf_2"

# production test access, half a clk period outside
[[timing.port]]
name = "mbist_*"
modes = ["func"]
input_ns = [0.0, 3.521]
output_ns = [0.0, 3.521]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.76]
output_ns = [0.0, 1.76]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 15

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "the slave takes word transfers only, so the byte address is not read, and it treats NONSEQ and SEQ alike"
