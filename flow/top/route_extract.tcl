source flow/top/open.tcl
source flow/top/parasitics.tcl
set ::clock_tree_built 1
open_top 5_2_route.odb

# in a session of its own, since extraction drops the router's patches from the database
rename_instance_nets
write_corner_spefs 5_2_route
