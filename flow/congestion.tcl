source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# A trial global route of the placed design, for its congestion only; nothing
# is written back.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/global_route_pre.tcl
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose
report_wire_length -net * -global_route -summary
