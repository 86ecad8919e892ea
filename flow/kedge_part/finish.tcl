# kedge_part antennas, fill, final checks and the final views
source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/report.tcl
set part_dir $env(PART_DIR)
set ::clock_tree_built 1
open_stage $part_dir/route.odb $project_dir/constraints/kedge_part.func.sdc {SS FF}

# Antennas
# The kit has no antenna rules and no diode cell, so a violation here cannot be repaired and
# stops the stage.
set antenna_nets [check_antennas -report_file $part_dir/reports/antenna.rpt]
if {$antenna_nets != 0} { error "$antenna_nets nets break the antenna rules, see $part_dir/reports/antenna.rpt" }

# Fill
# Every free site gets a filler, so each row is continuous. The taps stay where they are. The
# placer matches each gap's filler to the implant of its neighbours, so both flavours are given.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# Final checks
# Each row must be covered end to end by cells, taps and fillers.
set block [ord::get_db_block]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] 0]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    set segments [dict get $rows [$box yMin]]
    foreach segment $segments index [lsearch -all $segments *] {
        lassign $segment left right covered
        if {[$box xMin] >= $left && [$box xMax] <= $right} {
            lset segments $index 2 [expr {$covered + [$box getDX]}]
            break
        }
    }
    dict set rows [$box yMin] $segments
}
set gaps 0
dict for {y segments} $rows {
    foreach segment $segments {
        lassign $segment left right covered
        if {$covered != $right - $left} { incr gaps }
    }
}
if {$gaps} { error "$gaps rows are not filled end to end" }
if {![design_is_routed -verbose]} { error "unrouted nets in the final database" }

# Views
# They are written ahead of extraction, which drops the router's patches from the database.
save_stage $part_dir/final.odb
write_def $part_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} \
    $part_dir/final.v

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file dirname $tech_rc]/rcx_patterns.rules
write_spef $part_dir/final.spef
read_spef $part_dir/final.spef
report_timing_summary $part_dir/reports/final.timing
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -format end -endpoint_path_count 1 >> $part_dir/reports/final.timing
    report_checks -path_delay min -corner $corner -format end -endpoint_path_count 1 >> $part_dir/reports/final.timing
}
report_area_summary $part_dir/reports/final.area

# Picture of the routed partition, without the power grid that would cover it
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $part_dir/routed.png
