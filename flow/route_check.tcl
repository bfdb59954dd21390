source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# A trial global route of the placed design, before the tree; its segments give the usage by
# region, and its crowded places any overflow.
set stem [file rootname $::env(PNR_REPORT)]
global_route -allow_congestion -congestion_report_file $stem.congestion -verbose
write_global_route_segments $stem.segments
check_routability -allow_congestion -report_file $stem.crowded
