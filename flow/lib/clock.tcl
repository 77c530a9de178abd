source flow/lib/util.tcl

# SESSIONS
# A block builds and repairs its tree in one session at SS and FF. The top
# works at one corner a session, because with two corners loaded the divided
# clock takes the other corner's latency up to its divider. Its regions and
# tree parts run at SS, and each repair part reads the corner that
# REPAIR_CORNER names.
set clock_part [expr {[info exists ::env(CLOCK_PART)] ? $::env(CLOCK_PART) : "block"}]
switch $clock_part {
  block {
    load_corner_stage 3_place
    set clock_target 4_cts
  }
  regions {
    load_stage 3_place
    set clock_target 4_0_regions
  }
  tree {
    load_stage 4_0_regions
    set clock_target 4_1_cts
  }
  repair {
    load_corner_stage $::env(REPAIR_SOURCE) [list $::env(REPAIR_CORNER)]
    set clock_target $::env(REPAIR_TARGET)
  }
}

# CLOCK TREE
if {$clock_part ne "repair"} {
  read_constraints
  set_dont_use_cells
  estimate_parasitics -placement
  source flow/$block/clock.tcl
  detailed_placement
  global_connect
  if {$clock_part eq "regions"} {
    save_stage $clock_target
    exit
  }
}

# TIMING AFTER THE TREE
# Read again with the tree built, the SDC propagates the clock and counts the
# port delays from the registers' mean arrival. A shift-mode session reads
# that mode's SDC, in which scan_mode makes the clock mux give core_clk to the
# register block.
set ::clock_tree_built 1
if {[info exists ::env(REPAIR_SDC)]} {
  set ::env(FLOW_SDC) $::env(REPAIR_SDC)
}
read_constraints
set_dont_use_cells
estimate_parasitics -placement
if {$clock_part ne "repair"} {
  report_clock_skew -setup
  report_clock_skew -hold
}
report_wns
report_tns
report_worst_slack -min

# REPAIR
# The delay cells are freed for hold repair only, since a few of them do the
# work of a chain of buffers in front of a macro input. The top's fast corner
# repairs hold alone. Its slow corner then mends any setup path that the hold
# buffers slowed, and keeps its own hold.
unset_dont_use [get_lib_cells $hold_buffer_cells]
if {$clock_part eq "repair" && $::env(REPAIR_CORNER) eq "fast"} {
  repair_timing -hold -hold_margin $hold_margin
} else {
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
}
set_dont_use [get_lib_cells $hold_buffer_cells]
detailed_placement
if {$clock_part eq "block"} {
  optimize_mirroring
}
check_placement
global_connect
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

check_constraints
report_design_area
save_stage $clock_target
