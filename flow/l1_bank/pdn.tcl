# CORE STRAPS
# Straps are centred on their layer's tracks. M5 carries the supply pins that
# the top's M7 straps land on. M6 is left to signals and the top.
set core_bottom [dbu_to_um [[[ord::get_db_block] getCoreArea] yMin]]
set band_bottom [expr {$core_bottom + $m4_band_first_row * $row_height}]
set band_middle [expr {$band_bottom + $m4_band_rows * $row_height / 2}]
set m4_strap_pair_centre [expr {($m4_strap_width + $m4_strap_spacing) / 2}]
set m4_strap_offset [expr {[nearest_track M4 y [expr {$band_middle - $m4_strap_pair_centre}]] - $core_bottom}]
add_pdn_stripe -grid core -layer M4 -width $m4_strap_width -spacing $m4_strap_spacing \
  -pitch [expr {$m4_band_pitch_rows * $row_height}] -offset $m4_strap_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# MACRO GRID
# The fakeram supply pins are M4 bars across the whole macro. The core M5
# straps pass over them, so a connection alone joins every macro.
define_pdn_grid -name macros -macro -cells $macro_names -halo [lrepeat 4 $macro_halo] \
  -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
