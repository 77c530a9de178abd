# Shared by the flow cases: reads the kit's cells at FF, links a case's
# netlist, places the named cells in one row 2 um apart from x = 3 um, and
# sets an ideal 1 ns clock on clk with placement-estimated wires.
proc flow_case_design {verilog top names} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach file [cell_liberty FF {R L}] {
    read_liberty $file
  }
  read_verilog $verilog
  link_design $top
  initialize_floorplan -die_area {0 0 20 20} -core_area {2 2 18 18} -site $::site_name
  set block [ord::get_db_block]
  set x 3.0
  foreach name $names {
    set inst [$block findInst $name]
    $inst setLocation [expr {round($x * 1000)}] 2160
    $inst setPlacementStatus PLACED
    set x [expr {$x + 2.0}]
  }
  source $::platform_dir/setRC.tcl
  create_clock -name clk -period 1000 [get_ports clk]
  estimate_parasitics -placement
  return $block
}

# The hold slack at capture/D before the edits, which must be under the
# margin for the case to plant a failing path.
proc flow_case_hold_before {hold_margin} {
  set before [get_property [find_timing_paths -path_delay min -to capture/D] slack]
  puts [format "case: hold slack %.1f ps at capture/D before the repair, margin %.1f ps" $before $hold_margin]
  if {$before >= $hold_margin} {
    puts "MISS the case plants no failing path"
    exit 1
  }
}
