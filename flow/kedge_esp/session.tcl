# Opening a stage of the top, on the shared session procedures

source [file dirname [info script]]/../common/session.tcl
set top_dir $env(TOP_DIR)
set part_views $env(PART_VIEWS)
set top_sdc $project_dir/constraints/kedge_esp.func.sdc

proc read_partition_views {corners} {
    global part_views
    if {[llength $corners] > 1} {
        foreach corner $corners { read_liberty -corner $corner $part_views/kedge_part_$corner.lib }
    } else {
        read_liberty $part_views/kedge_part_$corners.lib
    }
}

proc open_top_stage {before {corners SS}} {
    global tech_rc top_sdc
    read_libraries $corners
    read_partition_views $corners
    read_db $before
    set ::timing_corners $corners
    set ::planned_port_offsets 1
    read_constraints $top_sdc
    source $tech_rc
    # Clock nets that drive no register or block (the trunk and the trees' upper levels) keep to
    # M5 to M7, so that their horizontal runs are on M6. In the fourth routed top the root net's
    # west half ran on M6 and its east half on M4 with 23 um of M2 through the spine's centre, and
    # the east partitions' clock pins were reached 35 to 44 ps after the west ones
    # (runs/top_fourth_route.rst).
    set_routing_layers -signal M2-M7 -clock M5-M7
}
