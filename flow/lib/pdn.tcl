source flow/lib/util.tcl
source flow/lib/floorplan_util.tcl
load_stage 2_1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The level's own file adds the straps over the rails, and the macro grids.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
source flow/$block/pdn.tcl
pdngen

# JOINTS
# Vias that pdngen does not build, placed on the grid that it left.
if {[file exists flow/$block/pdn_joints.tcl]} {
  source flow/$block/pdn_joints.tcl
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area
save_stage 2_floorplan
