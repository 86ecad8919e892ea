# kedge_part detailed route
source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/route.tcl
set part_dir $env(PART_DIR)
set ::clock_tree_built 1
open_stage $part_dir/global_route.odb $project_dir/constraints/kedge_part.func.sdc {SS FF}

# open_stage has set the layers to M2 to M6.
check_route_start 20
route_detailed $part_dir
save_stage $part_dir/route.odb
