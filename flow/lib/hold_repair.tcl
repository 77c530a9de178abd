# HOLD REPAIR BESIDE HELD CELLS
# The resizer's hold repair (repair_timing -hold) leaves each failing load on
# a dont_touch cell out of the loads that it buffers, and when that leaves no
# load of a driver's net it stops the session with RSZ-3009 (insert_buffer
# failed on drvr_pin) instead of passing the driver by. The delay cells of an
# earlier hold session are dont_touch, so that no later repair resizes or
# removes them, and the input of such a cell can be the only failing load of
# a net in the next session's mode: a bank pin buffer that feeds a register
# of the top through a delay cell placed in the functional mode, with the
# register still under the margin in the shift mode. The mark is lifted from
# the held cells while the resizer repairs hold, which only puts new cells in
# front of loads, and set again after it, so the held cells keep their
# masters and their places. The case tests/cases/hold_repair_held_cell.tcl
# (scripts/test_flow_cases) plants such a net.
proc repair_hold_beside_held_cells {hold_margin held} {
  if {[llength $held] > 0} {
    unset_dont_touch [get_cells $held]
  }
  repair_timing -hold -hold_margin $hold_margin
  if {[llength $held] > 0} {
    set_dont_touch [get_cells $held]
  }
}
