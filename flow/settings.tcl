# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list $tech_lef $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set rc_file $platform_dir/setRC.tcl
set site CoreSite
set row_height 3.78
set site_width 0.48

# design
set top kanyakumari
set flow_sdc constraints/kanyakumari.sdc

# synthesis
set synth_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# floorplan
# the core of the first revision, which the chip's floorplan holds; cells and
# macros must not fill more of it than the utilization limit
set core_size {2918.4 1825.74}
set utilization 0.52
# bottom, top, left and right, on the row and site grids
set core_margin {7.56 7.56 9.6 9.6}
set macro_halo 20.0
# channel Q gets one row between the macro faces without pins, at least this
# far from each, for the spare cells that must reach its middle
set macro_halo_y 17.0
# channels between the macro columns, west and east; the east one also
# carries the load path from the accumulators down to the inverse FFT
set macro_gaps {100.0 140.0}
set channel_density 30
# fixed bands from north to south; the logic bands A, B and C share the rest
set fixed_bands {north 50 P 60 Q 40 south 50}
set logic_band_share {A 230 B 230 C 210}
set macro_rows {
  row1 R0 {sb0 nt0 acc0}
  row2 MX {sb1 nt1 acc1}
  row3 R0 {sb2 nt2 acc2}
  row4 MX {sb3 nt3 acc3}
  row5 R0 {{} fb0 fb1}
  row6 MX {{} fb2 fb3}
}
set band_order {north row1 A row2 P row3 B row4 Q row5 C row6 south}
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_length 1.0
set pin_inset 10.0

# scan
set scan_master sg13g2_sdfrbp_1
set scan_chains 16
set scan_chain_limit 600

# power grid
set rail_width 0.44
set rail_stack_cuts 4
set topmetal_width 10.0
set topmetal_pitch 30.0
set metal5_width 5.0
set metal5_pitch 20.0
# a Metal5 strap over every fourth rail of a net in the logic bands
set band_strap_rails 4
set band_strap_width 4.0
set supply_pin_length 10.0

# placement
set place_density 0.70
# registers fixed beside the edge of their pins before global placement, by
# side and instance name, their centres within edge_reach of the die edge;
# slots lie two flop widths apart so that buffers fit between them
set edge_reach 150.0
set edge_margin 10.0
set edge_slot_pitch 2
set edge_registers {
  west {^u_passthrough\.west_stage\[}
  west {^u_spectrum_input\.port_(valid|sos|data\[)}
  east {^u_passthrough\.pass_out\[}
  east {^u_detector\.det_(valid|flag|lag\[|metric\[)}
}
set signal_layers Metal2-Metal5
set flow_dont_use {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
