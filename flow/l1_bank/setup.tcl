set design_top l1_bank
set macro_names {fakeram_256x128 fakeram7_64x28}
set hard_blocks {}
set hard_block_macros {}
set clock_port core_clk

# SYNTHESIS
# The first flavour gives the flops. ABC sees no macro or flop delay, so its
# target is the period less the fakeram read (218 ps plus 10%) and the flop.
set synth_vt_tags {L R SL}
set abc_delay_ps 700
set abc_load_ff 3.9  ;# four buffer inputs
set slvt_limit_pct 35

# FLOORPLAN
set target_utilization 0.53
set data_macro fakeram_256x128
set tag_macro fakeram7_64x28
set channel_width 14.0
set macro_halo 2.0
set channel_max_density 30
# The outline is sized for the cell area that the routed partition holds:
# 3,052 um2 of cells and taps in the fourth whole run (55.4% on an outline
# sized for the 2,440 um2 of the first synthesis), plus the spare cells.
set sized_cell_area 3090.0  ;# um2
set data_macro_regexp {^u_data(\d)\.u_(low|high)$}
set tag_macro_regexp {^u_tag(\d)\.u_tag$}

# PINS
set pin_layer M5
set pin_pitch_tracks 2

# POWER
# M5 strap centres sit on M5 tracks, since M5 takes wires only on grid. The
# M4 straps run in bands of three empty rows, because a wide M4 strap over a
# row blocks the via stacks from the M2 rails of the other net. Offsets run
# from the core edge to the first strap's centre, and the first strap is VSS.
set supply_pin_layer M5
set m5_strap_width 0.120
set m5_strap_spacing 0.456
set m5_strap_pitch 5.760
set m5_strap_offset 1.344
set m4_strap_width 0.120
set m4_strap_spacing 0.168
set m4_band_first_row 40
set m4_band_pitch_rows 80
set m4_band_rows 3

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set reserved_layer M6
set reserved_track_period 3

# SCAN
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set case_free_ports {scan_en}
set case_free_cycles 10  ;# shift period over functional period
set synchronizer_first_stages {}

# PLACEMENT
set place_density 0.60

# MACROS BY NAME
proc data_macro_of {way half} {
  return [macro_by_name $::data_macro $::data_macro_regexp [list $way $half]]
}

proc tag_macro_of {way} {
  return [macro_by_name $::tag_macro $::tag_macro_regexp [list $way]]
}
