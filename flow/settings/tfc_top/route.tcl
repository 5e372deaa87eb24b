# global routing
# Each layer keeps 75% of its tracks for the global router, as the platform's own setting does.
set routing_adjustment 0.25
set congestion_iterations 60

# Long data wires on the sparse top read up to 14% more slew once routed and extracted than
# on global-route parasitics (365 ps against 320 at SS), so their repair keeps 20%.
set design_repair_options {-slew_margin 20 -cap_margin 10}

# detailed routing
set detail_route_iterations 64
