# global routing
# Each layer keeps 75% of its tracks for the global router, as the platform's own setting does.
set routing_adjustment 0.25
set congestion_iterations 60
set design_repair_options {}

# detailed routing
set detail_route_iterations 64
