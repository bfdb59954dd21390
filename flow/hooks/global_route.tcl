# The global routes by segment give the usage of each floorplan region.
write_global_route_segments $::env(REPORTS_DIR)/5_1_grt.segments
