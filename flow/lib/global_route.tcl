source flow/lib/util.tcl
source flow/$block/global_route.tcl
if {$route_corners eq ""} {
  load_stage 4_cts
} else {
  load_corner_stage 4_cts $route_corners
}
set ::clock_tree_built 1
read_constraints
set_dont_use_cells
source flow/$block/route.tcl
set reports $build_dir/reports

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt \
  {*}$global_route_options -verbose
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# REPAIR ON ROUTE PARASITICS
# The design repair takes the slew and capacitance margins where the level's
# route settings give them.
if {$incremental_route_first} {
  global_route -start_incremental
}
if {[info exists slew_margin]} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
} else {
  repair_design
}
unset_dont_use [get_lib_cells $hold_buffer_cells]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_buffer_cells]
if {!$incremental_route_first} {
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

check_placement
global_connect
report_design_area
save_stage 5_1_grt
