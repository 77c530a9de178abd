# BANK PIN BUFFERS
# Every signal pin of a bank meets its own buffer in the first free row
# beside it, on the pin's own edge: requests and responses on the south
# edge, fill and miss on the north edge. The bank then sees the transition
# and load of its budget (sdc/l1_bank_budget.tcl) whatever the top's wire
# behind the buffer. The short net between pin and buffer is dont_touch, so
# no repair removes the buffer or puts another on that net. Under a lower
# bank the buffer joins the landing region there, which holds those rows.
# The clock and the chain ends are left out: the tree and the scan stitch
# give those their own cells.
set top_block [ord::get_db_block]
set pin_gap [expr {$macro_halo + 1.5 * $row_height}]
set bank_buffers 0
foreach index {0 1 2 3} {
  set bank [bank_of $index]
  set bank_box [$bank getBBox]
  set bank_bottom [dbu_to_um [$bank_box yMin]]
  set bank_top [dbu_to_um [$bank_box yMax]]
  set landing_group [$top_block findGroup landing_$index]
  foreach iterm [$bank getITerms] {
    set mterm [$iterm getMTerm]
    set name [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getSigType] ne "SIGNAL" || $net eq "NULL" || $name eq $clock_port
        || [string match scan_in* $name] || [string match scan_out* $name]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set box [$iterm getBBox]
    set x [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set south_edge [expr {$y - $bank_bottom < $bank_top - $y}]
    if {$south_edge} {
      set location [list $x [expr {$bank_bottom - $pin_gap}]]
    } else {
      set location [list $x [expr {$bank_top + $pin_gap}]]
    }
    set pin [get_pins "[$bank getName]/$name"]
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell $bank_output_buffer -net [get_nets [$net getName]] \
        -location $location -buffer_name bank_pin_buffer -net_name bank_pin_out
    } else {
      insert_buffer -buffer_cell $bank_input_buffer -net [get_nets [$net getName]] \
        -load_pins $pin -location $location -buffer_name bank_pin_buffer -net_name bank_pin_in
    }
    set pin_net [$iterm getNet]
    $pin_net setDoNotTouch 1
    if {$south_edge && $index < 2} {
      foreach other [$pin_net getITerms] {
        if {[$other getInst] ne $bank} {
          $landing_group addInst [$other getInst]
        }
      }
    }
    incr bank_buffers
  }
}
puts "place: $bank_buffers bank pins buffered"

# CHANNEL REPEATERS
# A net with ends in both strips runs over a bank row on each side of the
# channel, about 300 um. The ends beyond the channel get a repeater in the
# channel under their mean x, so that no stretch over a bank is driven from
# further than one row away.
set lower_box [[bank_of 0] getBBox]
set upper_box [[bank_of 2] getBBox]
set channel_bottom [expr {[$lower_box yMax] + [um $macro_halo]}]
set channel_top [expr {[$upper_box yMin] - [um $macro_halo]}]
set channel_middle [dbu_to_um [expr {($channel_bottom + $channel_top) / 2}]]
set repeaters 0
foreach net [$top_block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver_y ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      set loads {}
      set driver_y ""
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {[$iterm isOutputSignal]} {
      set driver_y $y
    } else {
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver_y eq ""} {
    continue
  }
  set far {}
  set far_x 0
  foreach load $loads {
    lassign $load iterm x y
    if {($driver_y > $channel_top && $y < $channel_bottom)
        || ($driver_y < $channel_bottom && $y > $channel_top)} {
      lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr far_x $x
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set x [dbu_to_um [expr {$far_x / [llength $far]}]]
  insert_buffer -buffer_cell $channel_repeater -net [get_nets [$net getName]] -load_pins $far \
    -location [list $x $channel_middle] -buffer_name channel_repeater -net_name channel_far
  incr repeaters
}
puts "place: $repeaters channel repeaters"
