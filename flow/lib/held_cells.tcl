# EDITS BESIDE HELD CELLS
# The delay cells of an earlier hold session are dont_touch in the ECO
# round's later sessions, so that no repair resizes or removes them. The
# resizer also refuses a dont_touch cell's input as a load of a new buffer,
# and then stops the session:
#   repair_timing -hold leaves a failing load on a held cell out of the loads
#   that it buffers, and when no other load of the driver's net fails it
#   stops with RSZ-3009 (insert_buffer failed on drvr_pin) instead of passing
#   the driver by: a bank pin buffer that feeds a register of the top through
#   a delay cell placed in the functional mode, with the register still under
#   the margin in the shift mode;
#   insert_buffer -load_pins stops with RSZ-3006 when one of the loads is on
#   a held cell, and with RSZ-3017 when that is the only load: a repeater of
#   the late slew session in front of the far loads of a long net.
# Such an edit only puts a new cell in front of the held cell's input, so it
# runs with the mark lifted from the held cells, which is set again after it:
# the held cells keep their masters and their places. The case
# tests/cases/hold_repair_held_cell.tcl (scripts/test_flow_cases) plants such
# a net for both edits.
proc beside_held_cells {held body} {
  if {[llength $held] > 0} {
    unset_dont_touch [get_cells $held]
  }
  set code [catch {uplevel 1 $body} result options]
  if {[llength $held] > 0} {
    set_dont_touch [get_cells $held]
  }
  return -options $options $result
}

# The pins of a list in front of which the resizer may put a cell: neither
# the pin's net nor its cell is dont_touch, a cell named in HELD counting as
# free, since the edit then runs inside beside_held_cells. Each pin left out
# is reported.
proc free_pins {pins held} {
  set free {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$iterm getNet] isDoNotTouch]
        || ([$inst isDoNotTouch] && [$inst getName] ni $held)} {
      puts "eco: [get_full_name $pin]: on a dont_touch net or cell, left out"
      continue
    }
    lappend free $pin
  }
  return $free
}
