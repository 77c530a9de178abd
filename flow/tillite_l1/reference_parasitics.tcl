# PARASITICS BEFORE THE PORT DELAYS
# at_mean_arrival picks the register nearest the clock's mean as the port
# delays' reference pin when the SDC is read, on the parasitics the session
# holds at that moment. The flow's sessions read their SDC first, and on
# clock nets without parasitics the pick is another register: on run 29's
# database after the clock tree stages, the register so picked is reached
# 12.1 ps (SS) and 28.5 ps (FF) after the mean that the same database gives
# with placement estimates, so the repairs counted every port of the top that
# much later than sign-off does. Once the tree is built, the placement
# estimates are made here, before the port delays. Every session that reads
# this file reads it before any SPEF; a later SPEF or global-route estimate
# replaces these parasitics but not the reference pin.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
