source flow/top/open.tcl
source flow/top/parasitics.tcl
set ::clock_tree_built 1
set from [expr {[info exists ::env(FIX_FROM)] ? $::env(FIX_FROM) : "5_2_route"}]
open_top $from.odb

# in a session of its own, since extraction drops the router's patches from the database
rename_instance_nets
write_corner_spefs $from
