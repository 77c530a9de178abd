# AXI PORT CELLS
# Every AXI output leaves a flop, sometimes through the gate that holds it low
# during reset, with 200 ps left for the way to the pin after the outside
# budget. Wirelength placement pulls these cones toward the register block,
# over 100 um from the east edge, so each cone is moved next to its pin
# before repair and legalization.
proc fan_in_cone {net depth} {
  set cells {}
  if {$net eq "NULL" || $depth > 6} {
    return $cells
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] isBlock]} {
    return $cells
  }
  set inst [lindex $drivers 0]
  lappend cells $inst
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return $cells
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells {*}[fan_in_cone [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return $cells
}

set top_block [ord::get_db_block]
set core [$top_block getCoreArea]
set moved 0
foreach bterm [$top_block getBTerms] {
  if {![string match axi_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {[$core xMax] - [um $port_cell_inset]}]
  foreach inst [fan_in_cone [$bterm getNet] 0] {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
    incr moved
  }
}
if {$moved == 0} {
  error "no AXI output cells found"
}
puts "place: $moved AXI output cells moved to their pins"

# SCAN MODE
# scan_mode is held by case analysis in every flow session, so the port
# buffering skips it and the repair leaves its net alone. It runs from the
# south pins' centre to the clock mux and a few gates at the east edge, over
# 200 um, and read 758 ps of slew there (top route 2). It gets a buffer at its
# pin, and its loads more than 60 um away get a chain of repeaters, one every
# 50 um along the way: with a single buffer beside them, the 200 um wire
# still read 601 ps at that buffer's input on global-route parasitics.
set mode_port [$top_block findBTerm scan_mode]
set mode_net [$mode_port getNet]
set mode_box [$mode_port getBBox]
set mode_x [expr {([$mode_box xMin] + [$mode_box xMax]) / 2}]
set mode_y [expr {([$mode_box yMin] + [$mode_box yMax]) / 2}]
set far_pins {}
set far_x 0
set far_y 0
foreach iterm [$mode_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  if {abs($x - $mode_x) + abs($y - $mode_y) > [um 60]} {
    lappend far_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    incr far_x $x
    incr far_y $y
  }
}
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [$mode_net getName]] \
  -location [list [dbu_to_um $mode_x] [dbu_to_um [expr {$mode_y + [um 2]}]]] \
  -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered
# The new buffer is then the pin net's only load (insert_buffer numbers the
# names that it is given).
set mode_loads [[$mode_port getNet] getITerms]
if {[llength $mode_loads] != 1} {
  error "scan_mode pin net has [llength $mode_loads] loads after its buffer"
}
set repeaters 0
if {[llength $far_pins] > 0} {
  set count [llength $far_pins]
  set end_x [expr {$far_x / $count}]
  set end_y [expr {$far_y / $count}]
  set length [dbu_to_um [expr {abs($end_x - $mode_x) + abs($end_y - $mode_y)}]]
  set stages [expr {max(1, int(ceil($length / 50.0)))}]
  set net [[[lindex $mode_loads 0] getInst] findITerm Y]
  set net [$net getNet]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {$mode_x + $fraction * ($end_x - $mode_x)}]
    set y [expr {$mode_y + $fraction * ($end_y - $mode_y)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $far_pins \
      -location [list [dbu_to_um $x] [dbu_to_um $y]] \
      -buffer_name scan_mode_repeater -net_name scan_mode_far
    set net [[sta::sta_to_db_pin [lindex $far_pins 0]] getNet]
    incr repeaters
  }
}
puts "place: scan_mode buffered at its pin, [llength $far_pins] far loads behind $repeaters repeaters"
