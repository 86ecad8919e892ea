# kedge_esp legal placement
source [file dirname [info script]]/session.tcl
source $flow_dir/common/report.tcl
open_top_stage $top_dir/repair.odb

# Fences
# The fences steer global placement. The legalizer cannot place cells that belong to no fence
# (repair and port buffers) once such a cell stands at a fence's edge (DPL-0017), so the
# fences are taken down here, and the count of each unit's cells that the legalizer moved out of
# its box is printed.
# Repair buffers on the wires to the north and south edge pins stand over the partitions, up
# to 150 um from the nearest row, so the legalizer may move a cell that far.
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set members {}
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { lappend members [$inst getName] }
        odb::dbGroup_destroy $group
    }
    lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
    odb::dbRegion_destroy $region
}

detailed_placement -max_displacement {1000 160}

foreach fence $fences {
    lassign $fence name x0 y0 x1 y1 members
    set outside 0
    foreach member $members {
        set box [[$block findInst $member] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { incr outside }
    }
    puts [format "fence %-8s %6d cells, %4d outside after legalization" $name [llength $members] $outside]
}

optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $top_dir/reports/detail_place.timing
report_area_summary $top_dir/reports/detail_place.area
save_stage $top_dir/detail_place.odb
