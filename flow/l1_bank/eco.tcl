source flow/lib/util.tcl
load_corner_stage 5_route
set ::clock_tree_built 1
read_constraints
set_dont_use_cells
source flow/$block/route.tcl
set block [ord::get_db_block]

# ECO SETTINGS
# The margins are wider than the earlier stages' and take in paths that only
# just pass, since routing the block again after the repair moves setup by up
# to 4 ps.
set setup_margin 15
set hold_margin 10
set hold_buffer_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# EXTRACTED PARASITICS
# The SPEF comes from the routed stage's report. Extraction in this script
# would drop the router's patches from the wires, which the detailed router
# then reads as broken nets.
proc read_extracted_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/5_route.spef
  }
}
read_extracted_parasitics
report_wns
report_tns
report_worst_slack -min

# CELL MASTERS
# Each cell's master, so that the cells that the repair adds or resizes can be
# found afterwards.
set cell_before {}
foreach inst [$block getInsts] {
  dict set cell_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
global_route -start_incremental
repair_design
unset_dont_use [get_lib_cells $hold_buffer_cells]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# HOLD ON EXTRACTED PARASITICS
# The resizer estimates each net that it tries and keeps the estimate when it
# takes the move back. That estimate has half as much wire again as the
# extraction, so scan paths that the repair had only tried met the margin in
# its view and came back 6 ps under it once the block was routed again. The
# extracted figures are therefore read once more, over a placement estimate
# for the nets that the repair made, and each endpoint that is still under
# the margin at FF gets a delay cell in front of its pin, unless its setup
# would fall under the setup margin. The reader warns (STA-1651) about every
# SPEF pin that the repair moved to a new net, and skips it.
suppress_message STA 1651
estimate_parasitics -placement
read_extracted_parasitics
report_worst_slack -min

source flow/lib/hold_cells.tcl
lassign [insert_hold_delay_cells $hold_margin fast slow $setup_margin] delay_cells kept_for_setup
set_dont_use [get_lib_cells $hold_buffer_cells]
puts "eco: $delay_cells delay cells for hold, $kept_for_setup endpoints left for their setup"
report_wns
report_tns
report_worst_slack -min

# LEGALIZE NEW AND RESIZED CELLS
# Every other cell is locked while the placer runs, so that only the cells of
# the repair move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cell_before $name] && [dict get $cell_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# ROUTE AGAIN
# Rerouting only the changed nets stopped in the second pass with a pin that
# had no access point (DRT-1231) on a net that the repair had not touched.
# Every signal wire is taken off instead, and the router starts again from
# the guides, which the incremental global route brings up to date. Closing
# it once ended in congestion (GRT-0116) after 45 hold buffers, so a little
# overflow is left to the detailed router. A whole new global route in its
# place detoured a long net of the tag compare to three times its wire and
# cost 50 ps of setup.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build_dir/reports/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "some nets are not routed"
}

report_design_area
save_stage 5_2_eco
