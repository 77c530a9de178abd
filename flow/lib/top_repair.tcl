source flow/lib/util.tcl
set corner $::env(REPAIR_CORNER)
read_corner_libraries [list $corner]
read_db $build_dir/$::env(REPAIR_SOURCE).odb
set ::clock_tree_built 1

# MODE
# A shift-mode session reads that mode's SDC, in which scan_mode makes the
# clock mux give core_clk to the register block.
if {[info exists ::env(REPAIR_SDC)]} {
  set ::env(FLOW_SDC) $::env(REPAIR_SDC)
}
read_constraints
set_dont_use_cells
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# REPAIR
# The fast corner repairs hold alone. The slow corner then mends any setup
# path that the hold buffers slowed, and keeps its own hold.
unset_dont_use [get_lib_cells $hold_buffer_cells]
if {$corner eq "fast"} {
  repair_timing -hold -hold_margin $hold_margin
} else {
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
}
set_dont_use [get_lib_cells $hold_buffer_cells]
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

check_constraints
report_design_area
save_stage $::env(REPAIR_TARGET)
