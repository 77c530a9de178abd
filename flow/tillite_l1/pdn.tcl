# CORE STRAPS
# Rails and M5 straps serve the top's own rows, as in the bank. M8 and M9 run
# over the whole die and carry the supply from the feed points.
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width \
  -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] -pitch $m8_strap_pitch \
  -offset [expr {$m8_strap_pitch / 4}] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width \
  -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] -pitch $m9_strap_pitch \
  -offset [expr {$m9_strap_pitch / 4}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M6 and M7 pieces of an M5 to M8 stack span the cut rows; the deck
# allows M6 640 nm across its direction, and a full M8 strap's width of rows
# (1.57 um) broke that 697 times (top route 2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SAMPLER MACROS
define_pdn_grid -name samplers -macro -cells $sampler_macro -halo [lrepeat 4 $macro_halo] \
  -voltage_domains CORE
add_pdn_connect -grid samplers -layers {M4 M5}

# BANK GRIDS
# Over a bank the top has only M7 and the reserved third of the M6 tracks. M7
# straps stand on the nearest M7 track over each M5 supply pin of the bank.
# pdngen builds no via on a 32 nm M6 wire, so the M6 stripes on reserved
# tracks and the vias down to the pins are added after the grid.
foreach orient {R0 MY} {
  set instances {}
  foreach index {0 1 2 3} {
    if {[[bank_of $index] getOrient] eq $orient} {
      lappend instances [bank_of $index]
    }
  }
  set bank [lindex $instances 0]

  # Supply pin centres across the bank, west to east, each strap once, since
  # the abstract writes a strap in segments.
  set pins {}
  foreach net {VDD VSS} {
    foreach shape [[$bank findITerm $net] getGeometries] {
      lassign $shape layer box
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $net]
    }
  }
  set pins [lsort -unique -integer -index 0 $pins]
  lassign [lindex $pins 0] first_x first_net
  set strap_pitch [expr {[lindex $pins 2 0] - $first_x}]
  set pair_step [expr {[lindex $pins 1 0] - $first_x}]
  set first_track [um [nearest_track M7 x [dbu_to_um $first_x]]]
  set starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]

  define_pdn_grid -name banks_$orient -macro -instances [lmap inst $instances {$inst getName}] \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid banks_$orient -layer M7 -width $m7_strap_width \
    -spacing [dbu_to_um [expr {$pair_step - [um $m7_strap_width]}]] \
    -pitch [dbu_to_um $strap_pitch] \
    -offset [dbu_to_um [expr {$first_track - [[$bank getBBox] xMin]}]] -starts_with $starts_with
  add_pdn_connect -grid banks_$orient -layers {M7 M8}
}
