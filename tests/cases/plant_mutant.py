#!/usr/bin/env python3
"""deliberate test fault: a copy of the RTL with one mutant planted by hand,
and a design file that names the copy.
Usage: plant_mutant.py NAME OUT_DIR"""

import json
import os
import sys

# each edit is (file, text, replacement), and the text must occur exactly once
MUTANTS = {
    # bit 7 of the lane-1 q_high square in the spectrum input's bin power stuck at 1
    "energy_power_bit": [
        ("rtl/kk_bin_power.sv",
         "module kk_bin_power (",
         "module kk_bin_power #(\n  parameter bit STUCK = 1'b0\n) ("),
        ("rtl/kk_bin_power.sv",
         "17'(q_high) * 17'(q_high);",
         "(17'(q_high) * 17'(q_high) | (STUCK ? 17'h80 : 17'h0));"),
        ("rtl/kk_spectrum_input.sv",
         "kk_bin_power u_power (",
         "kk_bin_power #(.STUCK(k == 1)) u_power ("),
    ],
    # bit 13 of the symbol energy register inverted
    "energy_bit_inverted": [
        ("rtl/kk_spectrum_input.sv",
         "  logic [24:0] energy;\n",
         "  logic [24:0] energy_q;\n  logic [24:0] energy;\n\n  assign energy = energy_q ^ 25'h2000;\n"),
        ("rtl/kk_spectrum_input.sv",
         "      energy <= (energy_restart[3] ? 25'd0 : energy) + 25'(beat_energy);",
         "      energy_q <= (energy_restart[3] ? 25'd0 : energy) + 25'(beat_energy);"),
    ],
    # fb1's comparator blind to port A
    "fb1_port_a_compare": [
        ("rtl/kk_sram_2p.sv",
         "module kk_sram_2p (",
         "module kk_sram_2p #(\n  parameter bit BLIND_A = 1'b0\n) ("),
        ("rtl/kk_sram_2p.sv",
         "assign mismatch = (bist_check_a && (a_q != bist_expect))",
         "assign mismatch = (!BLIND_A && bist_check_a && (a_q != bist_expect))"),
        ("rtl/kanyakumari.sv",
         "kk_sram_2p fb1 (",
         "kk_sram_2p #(.BLIND_A(1'b1)) fb1 ("),
    ],
    # a symbol completed at index 127 without its last beat
    "complete_without_beat": [
        ("rtl/kk_spectrum_input.sv",
         "assign complete = beat && !port_sos && symbol_open && (beat_index == 7'd127);",
         "assign complete = symbol_open && (beat_index == 7'd127);"),
    ],
    # beats taken while ENABLE is low
    "beats_while_disabled": [
        ("rtl/kk_spectrum_input.sv",
         "assign beat     = port_valid && enable && !mbist_busy;",
         "assign beat     = port_valid && !mbist_busy;"),
    ],
    # noise macros read on port B in every enabled cycle, in every lane
    "noise_read_every_cycle": [
        ("rtl/kk_whitening_lane.sv",
         "nt_b_ren <= (stage_valid[3] && enable) || reg_nt_ren;",
         "nt_b_ren <= enable || reg_nt_ren;"),
    ],
    # the first read-write element of March C- downward, the third upward
    "march_elements_turned": [
        ("rtl/kk_mbist.sv",
         "3'd3: begin\n        march_pair  = 1'b1;\n        march_down  = 1'b1;",
         "3'd3: begin\n        march_pair  = 1'b1;"),
        ("rtl/kk_mbist.sv",
         "3'd1: begin\n        march_pair  = 1'b1;",
         "3'd1: begin\n        march_pair  = 1'b1;\n        march_down  = 1'b1;"),
    ],
    # nt2's comparator blind to port A
    "nt2_port_a_compare": [
        ("rtl/kk_sram_2p.sv",
         "module kk_sram_2p (",
         "module kk_sram_2p #(\n  parameter bit BLIND_A = 1'b0\n) ("),
        ("rtl/kk_sram_2p.sv",
         "assign mismatch = (bist_check_a && (a_q != bist_expect))",
         "assign mismatch = (!BLIND_A && bist_check_a && (a_q != bist_expect))"),
        ("rtl/kanyakumari.sv",
         "kk_sram_2p nt2 (",
         "kk_sram_2p #(.BLIND_A(1'b1)) nt2 ("),
    ],
    # port B's march without reads
    "march_b_reads": [
        ("rtl/kk_mbist.sv",
         "((phase == PHASE_MARCH) && port_b && march_read)",
         "((phase != PHASE_MARCH) && port_b && march_read)"),
    ],
    # bit 28 of the detector's sum cleared at every edge that holds the sum
    "sum_bit28_held": [
        ("rtl/kk_detector.sv",
         "      end\n    end\n  end\n\n  // floor and saturation tests",
         "      end\n    end else begin\n      sum[28] <= 1'b0;\n    end\n  end\n\n  // floor and saturation tests"),
    ],
    # the detector's saturation never set
    # BIST_EN without the register that holds it past a core reset
    "bist_enable_unheld": [
        ("rtl/kk_mbist.sv",
         "assign bist_en = bist_en_run || bist_en_held;",
         "assign bist_en = bist_en_run;"),
    ],
    # the hand-off assertion without the cycle after ENABLE falls
    "handoff_assertion_strict": [
        ("rtl/kk_spectrum_input.sv",
         "sym_valid |-> enable || $past(enable)",
         "sym_valid |-> enable"),
    ],
    # the result latency check without the history of ENABLE
    "latency_check_without_history": [
        ("rtl/kk_detector.sv",
         "$past(in_valid && in_last && enable, RESULT_LATENCY - 1) && &enable_history |-> finishing",
         "$past(in_valid && in_last && enable, RESULT_LATENCY - 1) |-> finishing"),
    ],
    "saturation_never_set": [
        ("rtl/kk_detector.sv",
         "saturated   <= {8'd0, peak[30:8]} >= mean;",
         "saturated   <= 1'b0;"),
    ],
    # bit 30 of the divider's remainder cleared but at its load; argued
    # equivalent, so not a mutant of the edge bench
    "remainder_bit30": [
        ("rtl/kk_detector.sv",
         "        remainder <= shifted[30:0];\n      end\n    end\n",
         "        remainder <= shifted[30:0];\n      end\n    end\n    if (!complete) begin\n      remainder[30] <= 1'b0;\n    end\n"),
    ],
    # clock gates held open
    "load_words_gate_open": [
        ("rtl/kk_lane_control.sv",
         ".enable  (returning[2]),",
         ".enable  (1'b1),"),
    ],
    "command_gate_open": [
        ("rtl/kk_registers.sv",
         ".enable  (accept || !rst_n),",
         ".enable  (1'b1),"),
    ],
}

name, out = sys.argv[1:3]
if name not in MUTANTS:
    sys.exit(f"unknown mutant {name}; known: {' '.join(sorted(MUTANTS))}")

design = json.load(open("design.json"))
texts = {path: open(path).read() for path in design["files"]}
for path, old, new in MUTANTS[name]:
    if texts[path].count(old) != 1:
        sys.exit(f"'{old}' is not found exactly once in {path}")
    texts[path] = texts[path].replace(old, new)

files = []
for path in design["files"]:
    copy = os.path.join(out, path)
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(texts[path])
    files.append(copy)
design["files"] = files
with open(os.path.join(out, "design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
print(f"{name} planted in {out}")
