source flow/lib/util.tcl
set corner $::env(AXI_CORNER)
set stage $::env(AXI_STAGE)

# One corner a session, because a divided clock takes the other corner's
# latency up to its divider when two are loaded.
read_corner_libraries [list $corner]
read_db $build_dir/$stage.odb

# PARASITICS, THEN CONSTRAINTS
# A routed stage is read with its SPEF (AXI_SPEF), an earlier one on
# placement estimates. The SPEF comes first, since the port delays' reference
# pin is picked when the SDC is read.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
if {[info exists ::env(AXI_SPEF)] && $::env(AXI_SPEF) ne ""} {
  read_spef $::env(AXI_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(AXI_SDC)

# CLOCK MEANS
set core_mean [mean_clock_arrival core_clk]
set axi_mean [mean_clock_arrival axi_clk]
puts [format "AXI %s: core_clk mean %.1f ps, axi_clk mean %.1f ps, offset %+.1f ps" \
  $corner $core_mean $axi_mean [expr {$axi_mean - $core_mean}]]

# PORT SLACK
proc worst {min_max args} {
  set paths [find_timing_paths -path_delay $min_max {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return [list none ""]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
foreach min_max {max min} {
  lassign [worst $min_max -from $axi_inputs] slack endpoint
  puts "AXI $corner $min_max inputs: $slack ps at $endpoint"
  lassign [worst $min_max -to $axi_outputs] slack endpoint
  puts "AXI $corner $min_max outputs: $slack ps at $endpoint"
}
