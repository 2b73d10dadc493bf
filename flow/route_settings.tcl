# corners
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
# the rules are nominal; the slow corner takes 12% more wire capacitance and
# the fast one 12% less, resistance as drawn
set corner_capacitance {slow 1.12 fast 0.88}

# clock tree: trunk and taps placed by query, leaves by the tree builder
set clock_band_height 150.0
set clock_root_cell sg13g2_buf_16
set clock_trunk_cell sg13g2_buf_16
set clock_tap_cell sg13g2_buf_16
set clock_trunk_spacing *2
set clock_trunk_width *2
# the tree builder's cells below the taps and gates are inverters alone: given
# buffers too, it took sg13g2_buf_8 for 264 of 1,838, and the repairs after
# the tree took about 2,000 more buffers (release 2.2's power trials: 231.23 mW
# with buffers, 227.94 mW with inverters alone)
set clock_leaf_cells {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set clock_gate_cell sg13g2_slgcp_1
set clock_macro_cell sg13g2_buf_4
set clock_feeder_cell sg13g2_buf_16
set clock_feeder_fanout 8
# branches are balanced to within this of the latest, a delay cell a round,
# the cell chosen by the deficit in ns
set clock_balance_tolerance 0.04
# a gate is copied into each tap region that holds at least this many of its
# registers
set clock_split_least 8
# and a smaller cluster gets one too where it lies further than this from
# the centre of the nearest cluster that has a copy, in um (Manhattan)
set clock_split_reach 600.0
set clock_balance_rounds 8
# branches aimed off the latest on purpose, by pattern and ns; none at
# present. The register file's answer gate was aimed 0.08 ns early until
# release 2.2, but on its layouts every setup pair into the answer registers
# had negative skew and every hold pair out of them positive, and with the
# far load_words registers on copies of their own the pairs from lane 2's
# tap reached -0.39 ns. A lag of 0.15 ns on the inverse FFT's datapath helped
# its multiplier paths but took its pairs with the detector beyond the skew
# target
set clock_branch_lag {}
# a delay cell of the balance on the extracted wires may stand at most this
# far from its branch's root after legalization, in um
set clock_delay_reach 50.0
set clock_delay_cells {0.62 sg13g2_dlygate4sd3_1 0.24 sg13g2_dlygate4sd1_1 0.0 sg13g2_buf_2}
# the kit's fanout limit of 8 holds on clock nets too
set cts_cluster_size 8
set cts_max_skew 0.15
# edge at the slow corner above which a tree buffer is replaced
set cts_buffer_slew 0.3
set cts_strong_buffer sg13g2_buf_4
set cts_strong_inverter sg13g2_inv_4
# the srams' four clock pins run early, for their read paths and for hold into them
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set sram_clock_lead 0.75
set port_buffer sg13g2_buf_2

# repair after the tree and at global route
set setup_margin 0.05
set hold_margin 0.1

# spare cells, one group in each tile of the core
set spare_pitch 180.0
set spare_reach 150.0
set reach_grid 10.0
set spare_group {
  nand sg13g2_nand2_2 2
  nor sg13g2_nor2_2 2
  inv sg13g2_inv_2 2
  buf sg13g2_buf_2 1
  mux sg13g2_mux2_1 1
  flop sg13g2_sdfrbp_1 1
}
set spare_clock_reach 100.0
set spare_clock_buffer sg13g2_buf_4

# decap, as a share of the standard-cell area
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.06

# global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 15
set diode_cell sg13g2_antennanp

# detailed route
set route_bottom_layer Metal2
set route_top_layer Metal5
set route_time_limit 3000

# timing repair on the routed design; a third round takes up what the
# clock round before it moves (release 2.2 trial: +0.217 ns after two)
set eco_rounds 3
# extraction is at the corners, so the setup margin stands for the metal fill
# alone, which lies in the GDS only; grounded fill took up to 0.23 ns from the
# 100 worst paths of the first layout at the slow corner
set eco_setup_margin 0.25
# the mbist compare registers end the broadcast wires that cross the die, and
# grounded fill took up to 0.39 ns from their paths in release 2.3's build
# (0.30 ns at acc0, which failed with fill), so the repair times them with
# 0.35 ns of clock uncertainty in place of the constraints' 0.2 ns
set eco_compare_clock_pins {*.bist_fail$_DFF_P_/CLK}
set eco_compare_uncertainty 0.35
# extraction matches sign-off's and the fill moves hold by under 0.02 ns, so
# 0.05 ns is kept; 0.1 ns took 1,659 hold buffers for 155 endpoints
set eco_hold_margin 0.05
set eco_limit_margin 10

# finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
