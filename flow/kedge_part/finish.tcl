# kedge_part antennas, fill, final checks and the final views
source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/finish.tcl
set part_dir $env(PART_DIR)
set ::clock_tree_built 1
open_stage $part_dir/route.odb $project_dir/constraints/kedge_part.func.sdc {SS FF}

check_antenna_rules $part_dir/reports/antenna.rpt
fill_rows
check_rows_filled

# Final views and timing on extracted parasitics
write_final_views $part_dir
report_timing_summary $part_dir/reports/final.timing
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -format end -endpoint_path_count 1 >> $part_dir/reports/final.timing
    report_checks -path_delay min -corner $corner -format end -endpoint_path_count 1 >> $part_dir/reports/final.timing
}
report_area_summary $part_dir/reports/final.area

# Picture of the routed partition, without the power grid that would cover it
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $part_dir/routed.png
