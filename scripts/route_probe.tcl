# ROUTE PROBE
# How long a detailed route in a new session takes when only a few nets of a
# routed block have lost their wires, as in the top's ECO routes. Reads
# $build_dir/5_route.odb, takes the wires off every PROBE_STEP-th signal net
# (default 700), and routes with the flow's iteration limit. With
# PROBE_CLEAR set, every net that keeps its wires also loses its guides, so
# that track assignment and the router see only the nets to route. Writes
# nothing back; the router's log is the result.
#
#   FLOW_BLOCK=l1_bank FLOW_BUILD=<folder holding a copy of 5_route.odb> \
#   FLOW_THREADS=6 FLOW_SDC=sdc/l1_bank_func.sdc [PROBE_CLEAR=1] \
#   openroad -no_init -threads 6 -exit scripts/route_probe.tcl
#
# A probe, outside make and CI. runs/clean_signoff_5.rst gives its figures.
source flow/lib/util.tcl
load_stage 5_route
source flow/$block/route.tcl
set top_block [ord::get_db_block]
set with_guides 0
set signal 0
foreach net [$top_block getNets] {
  if {[$net isSpecial]} continue
  incr signal
  if {[llength [$net getGuides]] > 0} { incr with_guides }
}
puts "probe: $signal nets, $with_guides with guides"
set step [expr {[info exists ::env(PROBE_STEP)] ? $::env(PROBE_STEP) : 700}]
set i 0
set picked {}
foreach net [$top_block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  incr i
  if {$i % $step == 0} { lappend picked $net }
}
foreach net $picked { odb::dbWire_destroy [$net getWire] }
puts "probe: [llength $picked] nets lose their wires"
if {[info exists ::env(PROBE_CLEAR)]} {
  set cleared 0
  foreach net [$top_block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]] > 0} { $net clearGuides; incr cleared }
  }
  puts "probe: guides cleared on $cleared nets that keep their wires"
}
set tag [expr {[info exists ::env(PROBE_CLEAR)] ? "_clear" : ""}]
set t0 [clock seconds]
detailed_route -output_drc $build_dir/probe_drc$tag.rpt -droute_end_iter 64 -verbose 1
puts "probe: route [expr {[clock seconds] - $t0}] s"
