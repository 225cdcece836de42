source flow/top/config.tcl
source flow/top/markers.tcl
set REPORTS $::env(MARKER_REPORTS)
file mkdir $REPORTS
set_thread_count $THREADS
read_db $::env(MARKER_DB)
set_routing_layers -signal $ROUTE_SIGNAL_LAYERS -clock $ROUTE_CLOCK_LAYERS
check_router_markers $::env(MARKER_NAME)
