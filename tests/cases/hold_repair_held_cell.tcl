# Flow case for flow/lib/held_cells.tcl: edits of the resizer in front of a
# held (dont_touch) delay cell that is the only load of a net. The four cells
# sit in one row 2 um apart, the clock is ideal at 1 ns at FF, and the hold
# margin of 100 ps puts the capture register (48.9 ps of hold slack) under it.
# HOLD_CASE_MODE selects what runs with the cell held:
#   repair  the resizer's repair_timing -hold alone;
#   insert  the resizer's insert_buffer -load_pins alone, a repeater in front
#           of the held cell's input;
#   flow    both, each inside beside_held_cells as the ECO round runs them,
#           with a MISS line for each promise of the procedure that fails.
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/lib/platform.tcl
source flow/lib/held_cells.tcl
source tests/cases/flow_case_design.tcl
set mode $::env(HOLD_CASE_MODE)
set hold_margin 100.0
set block [flow_case_design tests/cases/hold_repair_held_cell.v hold_case {launch drive eco_hold_held capture}]
set held {eco_hold_held}
set_dont_touch [get_cells $held]
flow_case_hold_before $hold_margin
set cells_before [llength [$block getInsts]]
proc insert_repeater {} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins eco_hold_held/A] \
    -location {8.0 2.2} -buffer_name case_repeater -net_name case_repeater_net
}
if {$mode eq "repair"} {
  repair_timing -hold -hold_margin $hold_margin
} elseif {$mode eq "insert"} {
  insert_repeater
} elseif {$mode eq "flow"} {
  beside_held_cells $held {
    repair_timing -hold -hold_margin $hold_margin
  }
  set repeater [beside_held_cells $held {
    insert_repeater
  }]
} else {
  puts "MISS no mode $mode"
  exit 1
}
set misses 0
set after [get_property [find_timing_paths -path_delay min -to capture/D] slack]
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts [format "case: hold slack %.1f ps at capture/D after the edits, %d cells added" $after $added]
if {$after < $hold_margin} {
  puts [format "MISS hold slack %.1f ps is under the margin" $after]
  incr misses
}
set cell [$block findInst eco_hold_held]
if {$cell eq "NULL"} {
  puts "MISS the held cell is gone"
  incr misses
} else {
  if {![$cell isDoNotTouch]} {
    puts "MISS the held cell is no longer dont_touch"
    incr misses
  }
  if {[[$cell getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
    puts "MISS the held cell is now [[$cell getMaster] getName]"
    incr misses
  }
  set input_net [[$cell findITerm A] getNet]
  set repeater_net [[[$block findInst [get_full_name $repeater]] findITerm Y] getNet]
  if {$input_net ne $repeater_net} {
    puts "MISS the repeater does not drive the held cell's input"
    incr misses
  }
}
if {$misses > 0} {
  exit 1
}
puts "case: PASS"
