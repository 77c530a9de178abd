source flow/lib/util.tcl
set corner $::env(ECO_CORNER)
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)

# ONE CORNER A SESSION
# As in the repair after the tree: with two corners loaded the divided clock
# takes the other corner's latency up to its divider. The fast session repairs
# hold, the slow one then setup and its own hold, and routes. Each session
# opens an incremental global route before its edits, so that the guides of
# every net it changes are brought up to date, and takes the wires off those
# nets. The slow session's detailed route then routes them with the rest of
# the layout in place.
read_corner_libraries [list $corner]
read_db $build_dir/$source.odb
set ::clock_tree_built 1
read_constraints
set_dont_use_cells
source flow/$block/route.tcl
set top_block [ord::get_db_block]

# ECO SETTINGS
# Wider than the earlier stages' margins, as in the partition's ECO, since
# routing the changed nets moves slack by a few picoseconds.
set eco_setup_margin 15
set eco_hold_margin 12

# EXTRACTED PARASITICS
# The routed stage's SPEF, written by its report. Nets that an earlier ECO
# session made have no entry and keep a placement estimate. The reader warns
# (STA-1651) about each SPEF pin that a repair moved to a new net.
suppress_message STA 1651
proc read_parasitics {} {
  estimate_parasitics -placement
  read_spef $::build_dir/5_route.spef
}
read_parasitics
report_wns
report_tns
report_worst_slack -min

# CELL MASTERS
# Each cell's master before the repair, to find the cells that it adds or
# resizes. Cells that the fast session added are kept as they are.
set cell_before {}
foreach inst [$top_block getInsts] {
  dict set cell_before [$inst getName] [[$inst getMaster] getName]
}
set held {}
foreach inst [$top_block getInsts] {
  if {[string match eco_hold* [$inst getName]]} {
    lappend held [$inst getName]
  }
}
if {[llength $held] > 0} {
  set_dont_touch [get_cells $held]
}

# REPAIR
global_route -start_incremental
unset_dont_use [get_lib_cells $hold_buffer_cells]
if {$corner eq "fast"} {
  repair_timing -hold -hold_margin $eco_hold_margin
} else {
  repair_design
  repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
}

# HOLD ON EXTRACTED PARASITICS
# The resizer keeps its own estimate of each net that it tries, so the
# extracted figures are read again and each endpoint still under the margin
# at FF gets a delay cell in front of its pin (as in the partition's ECO).
if {$corner eq "fast"} {
  read_parasitics
  set delay_cells 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $eco_hold_margin] {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach pin_name $endpoints {
      if {[llength [get_ports -quiet $pin_name]] > 0} {
        continue
      }
      set pin [get_pins $pin_name]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell [lindex $hold_buffer_cells 0] -load_pins $pin \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name eco_hold -net_name eco_hold_net]
      foreach cell [lrange $hold_buffer_cells 1 end] {
        if {[get_property [find_timing_paths -to $pin -path_delay min] slack] >= $eco_hold_margin} {
          break
        }
        replace_cell $buffer $cell
      }
      incr delay_cells
    }
  }
  puts "eco: $delay_cells delay cells for hold"
}
set_dont_use [get_lib_cells $hold_buffer_cells]
report_wns
report_tns
report_worst_slack -min

# LEGALIZE NEW AND RESIZED CELLS
# Every other cell is locked while the placer runs, so that only the cells of
# the repair move.
set changed {}
set locked {}
foreach inst [$top_block getInsts] {
  set name [$inst getName]
  if {[dict exists $cell_before $name] && [dict get $cell_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"
if {[llength $changed] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# WIRES OF CHANGED NETS
# Each net on a pin of an added or resized cell loses its wires, since the
# new masters' pins lie elsewhere. A net that lost a pin to a new cell is one
# of them, as the new cell sits on it.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The repair itself takes the wires off most nets that it changes, so the
# count is of every signal net left without wires.
set unwired 0
foreach net [$top_block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unwired
  }
}
puts "eco: [dict size $nets] nets on changed cells, $unwired signal nets without wires"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
# The slow session routes every net without wires, the fast session's too.
if {$corner eq "slow"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  detailed_route -output_drc $build_dir/reports/${target}_drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "some nets are not routed"
  }
}

report_design_area
save_stage $target
