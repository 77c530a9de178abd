source flow/lib/util.tcl
load_stage 5_1_grt
source flow/$block/route.tcl

# The global router was given M8 with no capacity. The detailed router stops
# at M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# The router's passes are held to 0 to 11. At 12 threads the top's passes take
# 10 to 35 minutes each once the first few are done (runs/tillite_l1_route_1.rst),
# so the full 64 cannot end within a working session; a route stopped early
# leaves nothing, while one held to twelve passes ends with the markers that
# remain written to 5_route_drc.rpt, where the DRC and LVS runs find them.
# The passes repeat exactly for a given global route, so the first twelve are
# the same as in an unbounded run.
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -droute_end_iter 11 -verbose 1
if {![design_is_routed]} {
  error "some nets are not routed"
}

report_design_area
save_stage 5_route
