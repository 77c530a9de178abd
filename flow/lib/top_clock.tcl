source flow/lib/util.tcl
set clock_part $::env(CLOCK_PART)
load_stage [expr {$clock_part eq "regions" ? "3_place" : "4_0_regions"}]
read_constraints
set_dont_use_cells
estimate_parasitics -placement

# CLOCK TREE
source flow/$block/clock.tcl
detailed_placement
global_connect
if {$clock_part eq "regions"} {
  save_stage 4_0_regions
  exit
}

# SCAN CHAINS ALONG THE LEAVES
source flow/lib/scan.tcl
source flow/lib/top_scan.tcl
source flow/lib/top_restitch.tcl
restitch_top_chains_by_leaf [lmap index {0 1 2 3} {bank_of $index}]
detailed_placement
global_connect

# TIMING AFTER THE TREE
# Read again with the tree built, the SDC propagates the clock and counts the
# port delays from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
set_dont_use_cells
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_wns
report_tns
report_worst_slack -min

# REPAIR AT SS
unset_dont_use [get_lib_cells $hold_buffer_cells]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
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
save_stage 4_1_cts
