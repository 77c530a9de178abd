# Flow case for flow/lib/hold_cells.tcl: a hold endpoint whose pin is on a
# dont_touch net. The three cells sit in one row 2 um apart, the clock is
# ideal at 1 ns at FF, and the hold margin of 100 ps puts the capture
# register under it. HOLD_CASE_MODE selects what runs:
#   direct    the resizer's insert_buffer -load_pins on the endpoint pin,
#             the edit that insert_hold_delay_cells made before it read the
#             net's mark;
#   flow      insert_hold_delay_cells as the ECO round runs it, with a MISS
#             line for each promise of the procedure that fails;
#   register  the same with the driving buffer dont_touch as well, so that
#             no pin up to the launch register may take a cell: the endpoint
#             is reported and left, and the session goes on;
#   free      free_pins (flow/lib/held_cells.tcl), with which the ECO round's
#             other edits pass such pins by, on capture/D and drive/A.
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
# The top's setup gives the hold cells, as in its ECO round.
set ::env(FLOW_BLOCK) tillite_l1
set ::env(FLOW_BUILD) build/checks/flow_cases/hold_delay_held_net
set ::env(FLOW_THREADS) 1
source flow/lib/util.tcl
source flow/lib/hold_cells.tcl
source flow/lib/held_cells.tcl
source tests/cases/flow_case_design.tcl
set mode $::env(HOLD_CASE_MODE)
set hold_margin 100.0
set block [flow_case_design tests/cases/hold_delay_held_net.v hold_held_net_case {launch drive capture}]
[$block findNet held] setDoNotTouch 1
if {$mode eq "register"} {
  [$block findInst drive] setDoNotTouch 1
}
flow_case_hold_before $hold_margin
set cells_before [llength [$block getInsts]]
if {$mode eq "direct"} {
  insert_buffer -buffer_cell [lindex $hold_buffer_cells 0] -load_pins [get_pins capture/D] \
    -buffer_name eco_hold -net_name eco_hold_net
  set counts {1 0 0}
} elseif {$mode in {flow register}} {
  set counts [insert_hold_delay_cells $hold_margin]
} elseif {$mode eq "free"} {
  set free [lmap pin [free_pins [get_pins {capture/D drive/A}] {}] {get_full_name $pin}]
  if {$free ne {drive/A}} {
    puts "MISS free_pins gives '$free' for capture/D and drive/A"
    exit 1
  }
  puts "case: PASS"
  exit 0
} else {
  puts "MISS no mode $mode"
  exit 1
}
lassign $counts delay_cells kept_for_setup no_pin
set misses 0
set after [get_property [find_timing_paths -path_delay min -to capture/D] slack]
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts [format "case: hold slack %.1f ps at capture/D after the edits, %d cells added, counts %s" \
  $after $added $counts]
set held [$block findNet held]
if {![$held isDoNotTouch]} {
  puts "MISS the held net is no longer dont_touch"
  incr misses
}
set on_held [lsort [lmap iterm [$held getITerms] {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]]
if {$on_held ne {capture/D drive/Y}} {
  puts "MISS the held net now joins $on_held"
  incr misses
}
if {$mode eq "flow"} {
  if {$after < $hold_margin} {
    puts [format "MISS hold slack %.1f ps is under the margin" $after]
    incr misses
  }
  if {$delay_cells != $added || $added == 0 || $no_pin != 0} {
    puts "MISS counts $counts for $added cells added"
    incr misses
  }
  set driver [[[[$block findInst drive] findITerm A] getNet] getITerms]
  set names [lmap iterm $driver {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : ""}}]
  if {![string match eco_hold* [string trim [join $names]]]} {
    puts "MISS no delay cell drives drive/A"
    incr misses
  }
} else {
  if {$added != 0 || $no_pin != 1} {
    puts "MISS counts $counts for $added cells added, where no pin may take a cell"
    incr misses
  }
}
if {$misses > 0} {
  exit 1
}
puts "case: PASS"
