# Even out the clock tree on the global routes. The tree is balanced on
# placement estimates, and on the routes of the congested spine its branches
# moved apart by up to 60 ps, fill stages early and ingress stages late,
# which cost hold cells on every port bit. Skew alone is judged, so that the
# port registers stay at the mean.
global_route -start_incremental
repair_clock_tree -no_timing
global_route -end_incremental
estimate_parasitics -global_routing
