source flow/lib/util.tcl
source flow/lib/scan.tcl
load_stage 2_floorplan
read_constraints
set_dont_use_cells

global_placement -timing_driven -density $place_density

# SCAN STITCH
stitch_scan_chains

source flow/lib/spare_cells.tcl
place_spare_cells 1.3
check_constraints

report_design_area
save_stage 3_1_gplace
