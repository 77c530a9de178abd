# HOLD DELAY CELLS
# Each endpoint still under the hold margin gets a delay cell in front of its
# pin, the smallest of the hold cells that brings it over the margin; output
# ports are left alone. With a setup corner given, a cell that puts the
# endpoint's setup under the setup margin is taken out again. Returns the
# cells placed, the endpoints left for their setup and the endpoints left
# with no pin that may take a cell.
#
# The resizer puts no cell in front of a pin whose net or cell is dont_touch
# (RSZ-3017 ends the session): a bank input pin of the top, whose short net
# from its pin buffer is held (flow/tillite_l1/bank_pin_cells.tcl), is such
# an endpoint. Its delay cell goes in front of the input of the cell that
# drives the held net instead (delay_cell_pin). The case
# tests/cases/hold_delay_held_net.tcl (scripts/test_flow_cases) plants such
# an endpoint.
proc insert_hold_delay_cells {hold_margin {hold_corner ""} {setup_corner ""} {setup_margin 0.0}} {
  set corner [expr {$hold_corner eq "" ? {} : [list -corner $hold_corner]}]
  set delay_cells 0
  set kept_for_setup 0
  set no_pin {}
  for {set pass 0} {$pass < 2} {incr pass} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min {*}$corner -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $hold_margin] {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach pin_name $endpoints {
      if {[llength [get_ports -quiet $pin_name]] > 0} {
        continue
      }
      set pin [get_pins $pin_name]
      set path [find_timing_paths -to $pin -path_delay min {*}$corner]
      set load_pin [delay_cell_pin $pin [lrange [get_property $path points] 1 end]]
      if {$load_pin eq ""} {
        if {$pin_name ni $no_pin} {
          puts "hold: $pin_name: no pin in front of it may take a delay cell, left under the margin"
          lappend no_pin $pin_name
        }
        continue
      }
      if {[get_full_name $load_pin] ne $pin_name} {
        puts "hold: $pin_name: its net or cell is dont_touch, delay cell in front of\
          [get_full_name $load_pin]"
      }
      lassign [[sta::sta_to_db_pin $load_pin] getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell [lindex $::hold_buffer_cells 0] -load_pins $load_pin \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name eco_hold -net_name eco_hold_net]
      foreach cell [lrange $::hold_buffer_cells 1 end] {
        if {[get_property [find_timing_paths -to $pin -path_delay min {*}$corner] slack] >= $hold_margin} {
          break
        }
        replace_cell $buffer $cell
      }
      if {$setup_corner ne ""
          && [get_property [find_timing_paths -to $pin -path_delay max -corner $setup_corner] slack]
             < $setup_margin} {
        remove_buffers $buffer
        incr kept_for_setup
        continue
      }
      incr delay_cells
    }
  }
  return [list $delay_cells $kept_for_setup [llength $no_pin]]
}

# The pin in front of which an endpoint's delay cell goes: the endpoint pin
# itself when neither its net nor its cell is dont_touch. Otherwise the walk
# goes up the held net to the cell that drives it, when the net has no other
# load, so that the delay reaches this endpoint alone, and takes that cell's
# input on the endpoint's path (POINTS, the path's points after its
# startpoint, so that the walk ends at a register), up to four cells back.
# An empty result means no such pin.
proc delay_cell_pin {pin points} {
  set on_path [dict create]
  foreach point $points {
    set point_pin [get_property $point pin]
    dict set on_path [sta::sta_to_db_pin $point_pin] $point_pin
  }
  set iterm [sta::sta_to_db_pin $pin]
  set sta_pin $pin
  for {set step 0} {$step < 4 && $iterm ne "NULL"} {incr step} {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    if {$net eq "NULL"} {
      return ""
    }
    if {![$net isDoNotTouch] && ![$inst isDoNotTouch]} {
      return $sta_pin
    }
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver NULL
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads != 1} {
      return ""
    }
    set next NULL
    foreach other [[$driver getInst] getITerms] {
      if {[$other isInputSignal] && [dict exists $on_path $other]} {
        set next $other
        set sta_pin [dict get $on_path $other]
      }
    }
    set iterm $next
  }
  return ""
}
