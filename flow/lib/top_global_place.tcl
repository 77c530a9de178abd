source flow/lib/util.tcl
source flow/lib/scan.tcl
source flow/lib/top_scan.tcl
load_stage 2_floorplan
read_constraints
set_dont_use_cells
set top_block [ord::get_db_block]

# REGIONS
source flow/$block/fences.tcl

# BLOCKAGES LIFTED
# The placer gives each region every placement blockage on the die as fixed
# area of its own, so the bank blockages (112,900 um2 against a region of a
# few thousand) made it diverge (GPL-0304). They are lifted for global
# placement only. The rows already stop at the bank halos.
set blockages {}
foreach blockage [$top_block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] \
    [$blockage getMaxDensity]]
  odb::dbBlockage_destroy $blockage
}

global_placement -timing_driven -density $place_density

foreach saved $blockages {
  lassign $saved x_min y_min x_max y_max soft max_density
  set blockage [odb::dbBlockage_create $top_block $x_min $y_min $x_max $y_max]
  if {$soft} {
    $blockage setSoft
  }
  if {$max_density > 0} {
    $blockage setMaxDensity $max_density
  }
}

# PORT CELLS
source flow/$block/port_cells.tcl
source flow/$block/bank_pin_cells.tcl

# SCAN STITCH
stitch_top_chains [lmap index {0 1 2 3} {bank_of $index}]

source flow/lib/spare_cells.tcl
place_spare_cells 1.3
check_constraints

report_design_area
save_stage 3_1_gplace
