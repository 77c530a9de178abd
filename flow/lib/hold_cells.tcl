# HOLD DELAY CELLS
# Each endpoint still under the hold margin gets a delay cell in front of its
# pin, the smallest of the hold cells that brings it over the margin; output
# ports are left alone. With a setup corner given, a cell that puts the
# endpoint's setup under the setup margin is taken out again. Returns the
# cells placed and the endpoints left for their setup.
proc insert_hold_delay_cells {hold_margin {hold_corner ""} {setup_corner ""} {setup_margin 0.0}} {
  set corner [expr {$hold_corner eq "" ? {} : [list -corner $hold_corner]}]
  set delay_cells 0
  set kept_for_setup 0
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
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell [lindex $::hold_buffer_cells 0] -load_pins $pin \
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
  return [list $delay_cells $kept_for_setup]
}
