source flow/lib/util.tcl
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)

# LATE PORT REGISTERS
# A port register that lies far from its clock leaf comes late at any level
# of the tree that it hangs from: after the ECO route, the reset copy that
# serves the east column's sampler was reached by 95 ps of wire at 283 ps of
# slew. Such a register moves beside the driver of the net on its own branch
# whose arrival is nearest the mean at all core_clk registers, joins that
# net, and its nets are routed again. Only its own nets change.
read_corner_libraries {slow}
read_db $build_dir/$source.odb
set ::clock_tree_built 1
read_constraints
set_dont_use_cells
source flow/$block/route.tcl
set top_block [ord::get_db_block]
suppress_message STA 1651
proc read_parasitics {} {
  read_spef $::build_dir/$::env(ECO_SPEF).spef
}
estimate_parasitics -placement
read_parasitics
source flow/$block/port_skew.tcl

set move_limit_ps 35.0
set registers [core_register_clock_pins]
set mean [skew_mean $registers]
set moves {}
foreach iterm [port_register_clock_pins] {
  set arrival [skew_arrival $iterm]
  if {$arrival - $mean <= $move_limit_ps} {
    continue
  }
  set name [[$iterm getInst] getName]
  lassign [skew_branch $iterm] nets gated
  if {$gated} {
    puts [format "move: %s at %.1f ps is behind a clock gate and stays" $name $arrival]
    continue
  }
  set best ""
  foreach net $nets {
    set driver [skew_driver $net]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    set out [skew_arrival $driver]
    if {$best eq "" || abs($out - $mean) < abs([lindex $best 1] - $mean)} {
      set best [list $net $out $driver]
    }
  }
  if {$best eq ""} {
    continue
  }
  lassign $best net out driver
  lappend moves [list $iterm $net $driver $arrival $out]
}

global_route -start_incremental
set moved {}
set nets {}
foreach move $moves {
  lassign $move iterm net driver arrival out
  set inst [$iterm getInst]
  foreach other [$inst getITerms] {
    if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
      dict set nets [[$other getNet] getName] [$other getNet]
    }
  }
  dict set nets [$net getName] $net
  $iterm disconnect
  $iterm connect $net
  set location [[$driver getInst] getLocation]
  $inst setLocation {*}$location
  lappend moved $inst
  puts [format "move: %s from %.1f ps to beside %s (%.1f ps at its output), mean %.1f ps" \
    [$inst getName] $arrival [[$driver getInst] getName] $out $mean]
}
puts "move: [llength $moved] port registers moved"

# LEGALIZE
# Every other cell is locked while the placer puts the moved registers in
# free sites.
set locked {}
foreach inst [$top_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $moved] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
estimate_parasitics -placement
read_parasitics
foreach inst $moved {
  puts [format "move: %s at %.1f ps, mean %.1f ps (placement estimate for its nets)" [$inst getName] \
    [skew_arrival [$inst findITerm CLK]] [skew_mean $registers]]
}

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $build_dir/reports/${target}_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "some nets are not routed"
}

report_design_area
save_stage $target
