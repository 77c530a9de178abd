lassign [master_size $bank_macro] bank_width bank_height
lassign [master_size $sampler_macro] sampler_width sampler_height

# Smallest value at or above a target that lies on origin plus a multiple of step.
proc grid_up {value origin step} {
  set steps [expr {ceil(($value - $origin) / $step - 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

# OUTLINE
# Height from the strips and two bank rows, width from the aspect ratio.
# Bank rows start on M6 tracks, so the die is measured in M6 pitches and the
# width in M5 pitches. Track offsets are added once the tracks exist.
set m6_pitch [[[ord::get_db_tech] findLayer M6] getPitch]
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set m6_pitch [dbu_to_um $m6_pitch]
set m5_pitch [dbu_to_um $m5_pitch]
set lower_row_y [snap_up $south_strip_height $m6_pitch]
set upper_row_y [snap_up [expr {$lower_row_y + $bank_height + $bank_channel_width}] $m6_pitch]
set die_height [snap_up [expr {$upper_row_y + $bank_height + $north_strip_height}] $m6_pitch]
set die_width [snap_up [expr {$aspect_ratio * $die_height}] $m5_pitch]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
    [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set top_block [ord::get_db_block]
set core [$top_block getCoreArea]
set core_left [dbu_to_um [$core xMin]]
set core_right [dbu_to_um [$core xMax]]
set core_bottom [dbu_to_um [$core yMin]]
set core_top [dbu_to_um [$core yMax]]

# BANKS
# The bank was built on the kit's own tracks, so a copy lines up with the top
# when its local origin falls on the top's track origin less the bank's. For
# R0 that is a whole number of pitches from zero. A copy mirrored about y has
# its local origin at its east edge, so that edge lies on twice the track
# offset plus whole pitches.
lassign [track_grid M5 x] m5_origin m5_step
lassign [track_grid M6 y] m6_origin m6_step
set west_x [grid_up $west_margin 0 $m5_step]
set east_edge [grid_up [expr {$west_x + 2 * $bank_width + $bank_channel_width}] \
  [expr {2 * $m5_origin}] $m5_step]
set east_x [expr {$east_edge - $bank_width}]
set lower_row_y [grid_up $lower_row_y 0 $m6_step]
set upper_row_y [grid_up $upper_row_y 0 $m6_step]

place_macro_at [bank_of 0] $west_x $lower_row_y R0
place_macro_at [bank_of 1] $east_x $lower_row_y MY
place_macro_at [bank_of 2] $west_x $upper_row_y R0
place_macro_at [bank_of 3] $east_x $upper_row_y MY

set east_column [expr {$die_width - $east_edge}]
set east_column_need [expr {2 * $macro_halo + $sampler_width + $sampler_pin_clearance + $east_logic_width}]
if {$east_column < $east_column_need} {
  error [format "east column %.1f um is narrower than the %.1f um it needs" $east_column $east_column_need]
}
set vertical_channel [expr {$east_x - $west_x - $bank_width}]
set horizontal_channel [expr {$upper_row_y - $lower_row_y - $bank_height}]
puts [format "floorplan: die %.3f x %.3f um, channels %.3f and %.3f um" \
  $die_width $die_height $vertical_channel $horizontal_channel]

# BANK TRACK CHECK
# Every bank signal pin must sit on a top M5 track and every reserved M6 gap
# of the abstract on a top M6 track.
set bank_master [[ord::get_db] findMaster $bank_macro]
set reserved_gaps {}
set bars {}
foreach obstruction [$bank_master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "M6"} {
    lappend bars [list [$obstruction yMin] [$obstruction yMax]]
  }
}
set bars [lsort -integer -index 0 $bars]
for {set i 1} {$i < [llength $bars]} {incr i} {
  set gap_bottom [lindex $bars [expr {$i - 1}] 1]
  set gap_top [lindex $bars $i 0]
  lappend reserved_gaps [expr {($gap_bottom + $gap_top) / 2}]
}
set off_track 0
foreach index {0 1 2 3} {
  set bank [bank_of $index]
  foreach iterm [$bank getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($centre - [um $m5_origin]) % [um $m5_step] != 0} {
      incr off_track
    }
  }
  set bank_y [lindex [$bank getLocation] 1]
  foreach gap $reserved_gaps {
    if {($bank_y + $gap - [um $m6_origin]) % [um $m6_step] != 0} {
      incr off_track
    }
  }
}
if {$off_track > 0} {
  error "$off_track bank pins or reserved tracks are off the top's tracks"
}
puts "floorplan: [llength $reserved_gaps] reserved M6 tracks a bank, all on track"

# SAMPLER MACROS
# In the east column beside the banks, out of the crossbar's span, pins
# facing east toward the sampler units, histogram, search and registers at
# the east edge. Macro 0 (banks 0 and 1) stands above the south strip and
# macro 1 (banks 2 and 3) above the channel, next to its banks' sample pins.
set sampler_x [legal_macro_x [expr {$east_edge + 2 * $macro_halo}]]
set sampler_zero_y [legal_macro_y [expr {$lower_row_y + 2.16}] $sampler_macro]
set sampler_one_y [legal_macro_y [expr {$upper_row_y + 2.16}] $sampler_macro]
place_macro_at [sampler_macro_of 0] $sampler_x $sampler_zero_y MY
place_macro_at [sampler_macro_of 1] $sampler_x $sampler_one_y MY

# ROWS BY THE MACROS
# The rows stop a row further from a macro's top and bottom than its halo.
# The rail of the row next to the halo can lie within 0.05 um of it, where
# the grid puts no via to the M5 straps: two such VDD rails, under and over
# the upper banks, were fed only along themselves, 200 um between straps,
# and read a 16% drop (top route 2). The tap step cuts again at the halo.
cut_rows -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + $row_height}]

# PLACEMENT BLOCKAGES
# Rows under the banks go with the tap step. These blockages keep the top's
# cells off the banks and their halos in every later legalization too.
foreach index {0 1 2 3} {
  set box [[bank_of $index] getBBox]
  create_blockage -region [list \
    [expr {[dbu_to_um [$box xMin]] - $macro_halo}] [expr {[dbu_to_um [$box yMin]] - $macro_halo}] \
    [expr {[dbu_to_um [$box xMax]] + $macro_halo}] [expr {[dbu_to_um [$box yMax]] + $macro_halo}]]
}

# PINS
# South edge: port p in quarter p, request first, then response, with the
# clock, resets and scan at the centre. North edge: fill data halves around
# the fill control and miss port. Pins keep clear of the M5 straps.
set straps [strap_centres $m5_strap_offset $m5_strap_width $m5_strap_spacing $m5_strap_pitch]
set keep_out 0.140
set bank_span [expr {$east_edge - $west_x}]
set quarter [expr {$bank_span / 4}]
set centre_ports [concat [port_bits scan_in*] [port_bits scan_mode] [port_bits scan_en] \
  rst_core_n $clock_port rst_axi_n [port_bits scan_out*]]
set centre_half [expr {[llength $centre_ports] * $pin_pitch_tracks * $m5_step}]
set die_middle [expr {$west_x + $bank_span / 2}]
foreach port {0 1 2 3} {
  set ports [concat [port_bits req${port}_valid] [port_bits req${port}_addr*] \
    [port_bits req${port}_id*] [port_bits req${port}_op*] [port_bits req${port}_ready] \
    [port_bits rsp${port}_valid] [port_bits rsp${port}_id*] [port_bits rsp${port}_status*] \
    [port_bits rsp${port}_ready] [port_bits rsp${port}_data*]]
  set start [expr {$west_x + $port * $quarter + 1.0}]
  set end [expr {$west_x + ($port + 1) * $quarter - 1.0}]
  if {$port == 1} {
    set end [expr {$die_middle - $centre_half - 1.0}]
  } elseif {$port == 2} {
    set start [expr {$die_middle + $centre_half + 1.0}]
  }
  place_pin_row $ports bottom $start $end $south_pin_layer $pin_pitch_tracks $straps $keep_out
}
place_pin_row $centre_ports bottom [expr {$die_middle - $centre_half}] \
  [expr {$die_middle + $centre_half}] $south_pin_layer $pin_pitch_tracks $straps $keep_out

set fill_data [port_bits fill_data*]
set north_ports [concat [lrange $fill_data 0 127] [port_bits fill_valid] [port_bits fill_id*] \
  [port_bits fill_ready] [port_bits miss_valid] [port_bits miss_line*] [port_bits miss_id*] \
  [port_bits miss_ready] [lrange $fill_data 128 255]]
place_pin_row $north_ports top [expr {$west_x + $quarter}] [expr {$west_x + 3 * $quarter}] \
  $north_pin_layer $pin_pitch_tracks $straps $keep_out

# East edge, on M6 tracks between the two sampler macros, beside the
# register block.
set axi_ports [concat [port_bits axi_aclken] [port_bits axi_aw*] [port_bits axi_w*] \
  [port_bits axi_b*] [port_bits axi_ar*] [port_bits axi_r*]]
set axi_bottom [grid_up [expr {$sampler_zero_y + $sampler_height + 2 * $macro_halo}] $m6_origin $m6_step]
set axi_top [expr {$sampler_one_y - 2 * $macro_halo}]
set axi_slots [expr {int(($axi_top - $axi_bottom) / $m6_step)}]
set axi_count [llength $axi_ports]
if {$axi_slots < $axi_count * $pin_pitch_tracks} {
  error "$axi_count AXI pins do not fit on the east edge between the sampler macros"
}
set pin_depth 0.192
set east_layer_width [dbu_to_um [[[ord::get_db_tech] findLayer $east_pin_layer] getWidth]]
for {set i 0} {$i < $axi_count} {incr i} {
  set slot [expr {round(double($i) * ($axi_slots - 1) / ($axi_count - 1))}]
  set y [expr {$axi_bottom + $slot * $m6_step}]
  place_pin -pin_name [lindex $axi_ports $i] -layer $east_pin_layer \
    -location [list [expr {$die_width - $pin_depth / 2}] $y] \
    -pin_size [list $pin_depth $east_layer_width] -placed_status
}

set unplaced 0
foreach bterm [$top_block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    incr unplaced
    puts "floorplan: no pin for [$bterm getName]"
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no pin"
}
