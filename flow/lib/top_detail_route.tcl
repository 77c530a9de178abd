source flow/lib/util.tcl
load_stage 5_1_grt
source flow/$block/route.tcl

# The global router was given M8 with no capacity. The detailed router stops
# at M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "some nets are not routed"
}

report_design_area
save_stage 5_route
