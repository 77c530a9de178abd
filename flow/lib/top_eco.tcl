source flow/lib/util.tcl
set corner $::env(ECO_CORNER)
set part $::env(ECO_PART)
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)

# ONE CORNER A SESSION
# As in the repair after the tree: with two corners loaded the divided clock
# takes the other corner's latency up to its divider. The slow session
# balances the port registers' clocks, two fast sessions repair hold in the
# functional and the shift mode, and a last slow session repairs slew and
# routes. Each session opens an incremental global route before its
# edits, so that the guides of every net it changes are brought up to date,
# and takes the wires off those nets. The last session's detailed route then
# routes them with the rest of the layout in place.
read_corner_libraries [list $corner]
read_db $build_dir/$source.odb
set ::clock_tree_built 1
if {[info exists ::env(ECO_SDC)]} {
  set ::env(FLOW_SDC) $::env(ECO_SDC)
}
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
# The SPEF of the threshold-voltage stage, whose swaps moved no wire. Nets
# that an ECO session made have no entry and keep a placement estimate. The
# reader warns (STA-1651) about each SPEF pin that a move put on a new net.
suppress_message STA 1651
proc read_parasitics {} {
  read_spef $::build_dir/$::env(ECO_SPEF).spef
}
estimate_parasitics -placement
read_parasitics
report_wns
report_tns
report_worst_slack -min

# CELL MASTERS AND CLOCK PINS
# Each cell's master and each clock pin's net before the edits, to find the
# cells that the session adds or resizes and the clock pins that it moves.
set cell_before {}
set clock_net_before {}
foreach inst [$top_block getInsts] {
  dict set cell_before [$inst getName] [[$inst getMaster] getName]
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL"} {
    dict set clock_net_before [$inst getName] [$iterm getNet]
  }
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

global_route -start_incremental

# PORT REGISTER CLOCKS
if {$part eq "skew"} {
  source flow/$block/port_skew.tcl
  balance_port_registers
}

# HOLD
# Output ports are left out of the resizer's repair: the AXI outputs leave
# early-clocked core_clk flops, with about 10 ps between hold at FF and
# setup at SS, and a hold buffer there broke setup by 50 ps. The resizer
# keeps its own estimate of each net that it tries, so the extracted figures
# are read again and each endpoint still under the margin gets a delay cell
# in front of its pin, as in the partition's ECO.
if {$part eq "hold"} {
  set_false_path -hold -to [all_outputs]
  unset_dont_use [get_lib_cells $hold_buffer_cells]
  repair_timing -hold -hold_margin $eco_hold_margin
  estimate_parasitics -placement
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
  set_dont_use [get_lib_cells $hold_buffer_cells]
  puts "eco: $delay_cells delay cells for hold"

  # OUTPUT HOLD
  # An output under the margin gives the gates of its path the next slower
  # threshold flavour (SLVT to LVT, then LVT to RVT), one gate at a time from
  # the port back: the same outline and pins, so no wire moves, and a few
  # picoseconds a gate. The launching flop keeps its flavour, since its
  # clock-to-output moves 9 ps at once. The ports are listed first, since a swap rebuilds the
  # timing graph under any path found before it.
  unset_path_exceptions -hold -to [all_outputs]
  set output_margin 1.0
  set swaps 0
  set ports {}
  foreach path [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $output_margin] {
    lappend ports [get_full_name [get_property $path endpoint]]
  }
  proc output_path_cells {port} {
    set path [find_timing_paths -path_delay min -to [get_ports $port]]
    set cells {}
    foreach point [get_property $path points] {
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin ne "NULL" && [[$db_pin getInst] getName] ni $cells} {
        lappend cells [[$db_pin getInst] getName]
      }
    }
    return [list [get_property $path slack] [lreverse $cells]]
  }
  foreach port $ports {
    for {set pass 0} {$pass < 2} {incr pass} {
      lassign [output_path_cells $port] slack cells
      foreach name $cells {
        if {$slack >= $output_margin} {
          break
        }
        set inst [$top_block findInst $name]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master_name]
            || ![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master_name -> stem tag]} {
          continue
        }
        set slower [[ord::get_db] findMaster $stem[dict get {SL L L R} $tag]]
        if {$slower eq "NULL"} {
          continue
        }
        $inst swapMaster $slower
        incr swaps
        lassign [output_path_cells $port] slack
        puts [format "eco: %s: %s from %s to %s, hold slack %.1f ps" $port $name $master_name \
          [$slower getName] $slack]
      }
    }
  }
  puts "eco: $swaps cells on output paths given a slower flavour"
}

# SLEW
# Slew and capacitance only: a timing repair here stopped on an ECO net's
# global route (GRT-0703), and the hold sessions leave setup alone.
if {$part eq "final"} {
  repair_design
}
estimate_parasitics -placement
read_parasitics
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
# new masters' pins lie elsewhere, and so does each net that a clock pin left
# or joined.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $clock_net_before {
  set inst [$top_block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne $net} {
    dict set nets [$net getName] $net
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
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
puts "eco: [dict size $nets] nets on changed cells and moved clock pins, $unwired signal nets without wires"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
# The last session routes every net without wires, the earlier sessions' too.
if {$part eq "final"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  detailed_route -output_drc $build_dir/reports/${target}_drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "some nets are not routed"
  }
}

report_design_area
save_stage $target
