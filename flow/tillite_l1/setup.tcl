set design_top tillite_l1
set macro_names {fakeram7_64x256}
set hard_blocks {l1_bank}
set hard_block_macros {fakeram_256x128 fakeram7_64x28}  ;# read only to elaborate the blocks' RTL
set clock_port core_clk

# SYNTHESIS
# The sampler macro's read (218 ps plus 10%) starts the longest paths here too.
set synth_vt_tags {L R SL}
set abc_delay_ps 700
set abc_load_ff 3.9  ;# four buffer inputs
set slvt_limit_pct 35

# SCAN
# Each reset synchronizer keeps its first stage ahead of its second in a chain.
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set case_free_ports {scan_en}
set case_free_cycles 10  ;# shift period over functional period
set synchronizer_first_stages {*_sync.first_q_reg}

# BANK VIEWS
# Synthesis reads the bank's RTL as a black box. The layout stages read its
# abstract and timing views from the view folder like a macro's, so it joins
# the macro list only outside Yosys.
set view_dir build/views
if {[info commands yosys] eq ""} {
  lappend macro_names l1_bank
}
rename macro_lef kit_macro_lef
rename macro_liberty kit_macro_liberty

proc macro_lef {name} {
  if {$name eq "l1_bank"} {
    return $::view_dir/l1_bank.lef
  }
  return [kit_macro_lef $name]
}

# The shared corner loader names no corner, so a bank view follows the
# loader's own corner tag and falls back to SS outside it.
proc macro_liberty {name {corner ""}} {
  if {$name ne "l1_bank"} {
    return [kit_macro_liberty $name]
  }
  if {$corner eq "" && [uplevel 1 {info exists tag}]} {
    set corner [uplevel 1 {set tag}]
  }
  if {$corner eq ""} {
    set corner SS
  }
  return $::view_dir/l1_bank_$corner.lib
}

# FLOORPLAN
set bank_macro l1_bank
set sampler_macro fakeram7_64x256
set bank_regexp {^u_bank(\d)$}
set sampler_regexp {^g_sampler\[(\d)\]\.u_sampler\.u_ram\.u_ram$}
set aspect_ratio 1.2
set north_strip_height 16.0
set bank_channel_width 11.5
set west_margin 6.0
set core_margin 0.540
set macro_halo 2.0

# The south strip's height follows from the horizontal wires through its
# middle. Each port on one half takes a response (266 bits after the column
# select) from the other half's column, and each port's request (50 bits)
# reaches the other column. M4 and M6 give 36 horizontal tracks per um, of
# which half are taken as free for through wires after power, pin access and
# the strip's own logic. The 54 um strip of top route 2 had 970 such tracks
# for about 2,100 wires and did not route within a session.
set response_bits 266
set request_bits 50
set middle_cut_wires [expr {4 * $response_bits + 4 * $request_bits}]
set through_tracks_per_um 18.0
set south_strip_height [expr {ceil($middle_cut_wires / $through_tracks_per_um)}]

# PINS
set south_pin_layer M5
set north_pin_layer M5
set east_pin_layer M6
set pin_pitch_tracks 2

# POWER
# The top's own rows get M5 straps like the bank's. M7 straps stand over the
# bank's M5 supply pins, and M6 stripes on reserved tracks join the two, one
# pair in every m6_stripe_period reserved tracks. M8 and M9 run over the
# whole die.
set supply_pin_layer M9
set m5_strap_width 0.120
set m5_strap_spacing 0.456
set m5_strap_pitch 5.760
set m5_strap_offset 1.344
set m6_stripe_width 0.032
set m6_stripe_period 30
set m7_strap_width 0.416
set m8_strap_width 1.600
set m8_strap_pitch 10.000
set m9_strap_width 1.600
set m9_strap_pitch 10.000

# POWER FEED
# The parent grid's bumps are taken as 50 um apart on each rail, VSS bumps
# halfway between VDD bumps, with 16 um pads on the M9 straps.
set bump_pitch 50.0
set bump_pad_size 16.0
set feed_point_step 2.0

# CLOCK TREE
# The builder's slew target is for SS. It is set so that the clock pins stay
# under 60 ps at TT, where the clock slew is judged. Leaves of up to 30 sinks
# over 60 um, each on a BUFx8, left 339 clock pins over that at TT on the
# routed top (114.5 ps, top route 2); with 15 sinks over 30 um, 4 pins are
# over at global route (66.0 ps), for 845 clock buffers against 570.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_slew 80
set cluster_diameter 30
set cluster_size 15

# A tap is a buffer beside its sink, fed from the nearby tree net whose
# arrival plus the tap's own stage comes closest to the sink's target. A
# branch runs from the clock port to a sink due well ahead of the registers,
# and a trim is a chain of delay buffers in front of a sink reached early.
set tap_master BUFx8_ASAP7_75t_L
set tap_stage_ps 28.0
set tap_wire_ps_per_um 0.45
set trim_master BUFx4_ASAP7_75t_L
set trim_stage_ps 18.0
set port_flop_lead_ps 20.0  ;# within the port skew limit of 30 ps
set tap_radius_um 80.0
set branch_master BUFx12_ASAP7_75t_L
set branch_step_um 120.0
set branch_strip_offset_um 6.0

# REPAIR
# Each corner is repaired in a session of its own, because with two corners
# loaded the divided clock takes the other corner's latency up to its divider.
set setup_margin 10
set hold_margin 10
set hold_buffer_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT
set place_density 0.60
set port_cell_inset 2.0
set landing_region_height 8.1  ;# 30 rows
set port_region_height 13.5    ;# 50 rows
set miss_region_height 5.4     ;# 20 rows
set sampler_pin_clearance 6.0
set axi_cell_column 6.0
set east_logic_width 26.0  ;# sampler units, histogram, search and registers
# The port regions hold only their registers. With three levels of their
# input gates, 100 OA222 cells of the response multiplexer were stacked at
# port_0's edge, where the router left 127 of its 144 markers (top route 2).
set region_cone_levels 0

# BANK PIN CELLS
set bank_input_buffer BUFx4_ASAP7_75t_R
set bank_output_buffer BUFx6f_ASAP7_75t_R
set channel_repeater BUFx6f_ASAP7_75t_R

proc bank_of {index} {
  return [macro_by_name $::bank_macro $::bank_regexp [list $index]]
}

proc sampler_macro_of {index} {
  return [macro_by_name $::sampler_macro $::sampler_regexp [list $index]]
}
