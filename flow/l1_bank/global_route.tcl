# GLOBAL ROUTE
# The block is timed at SS and FF together. Its routed layout was made with
# the incremental route opened after the repair, and keeps that order.
set route_corners {slow fast}
set global_route_options {}
set incremental_route_first 0
