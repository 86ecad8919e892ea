# kedge_esp detailed route
source [file dirname [info script]]/session.tcl
source $flow_dir/common/route.tcl
set ::clock_tree_built 1
open_top_stage $top_dir/global_route.odb {SS FF}

check_route_start 20
route_detailed $top_dir
save_stage $top_dir/route.odb
