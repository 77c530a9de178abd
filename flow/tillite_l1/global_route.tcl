# GLOBAL ROUTE
# Long nets between the strips and the banks' far edges were laid on M2 and
# M3 and read several hundred picoseconds of wire. The worst tenth of the
# nets by slack are routed first and their layers chosen by resistance.
set global_route_options {-critical_nets_percentage 10 -resistance_aware}

# REPAIR ON ROUTE PARASITICS
# At SS only, for the divided clock's sake, with no corner defined. The fast
# corner's hold was repaired after the tree and is judged again on the routed
# layout. The incremental route opens before the repair, so that it tracks
# every net that the repair changes. Opened after it, the routes of the 830
# new buffers' nets were left stale, and the estimate read -987 ps.
set route_corners {}
set incremental_route_first 1
