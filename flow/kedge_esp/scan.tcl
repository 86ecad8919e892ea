# kedge_esp scan flops of the top's own logic
source [file dirname [info script]]/session.tcl
source $flow_dir/common/scan_replace.tcl
source $flow_dir/common/report.tcl

read_libraries SS
read_partition_views SS
read_db $top_dir/taps.odb

# The synchronizers' flops have an asynchronous reset and no scan twin, so they stay as they are.
# Every other flop of the spine must have been replaced.
set replaced [replace_scan_flops scan_en $tech_tie_low]
if {$replaced == 0} { error "no flop replaced" }
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        error "[$inst getName] ($master) has no scan twin"
    }
}

report_area_summary $top_dir/reports/scan.area
save_stage $top_dir/scan.odb
