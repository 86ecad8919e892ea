# kedge_part scan flops
source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/scan_replace.tcl
source $flow_dir/common/report.tcl
set part_dir $env(PART_DIR)

read_libraries SS
read_db $part_dir/pdn.odb

# The partition has no flop with an asynchronous reset, so every flop gets a scan twin.
set replaced [replace_scan_flops scan_en $tech_tie_low]
if {$replaced == 0} { error "no flop replaced" }
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

report_area_summary $part_dir/reports/scan.area
save_stage $part_dir/scan.odb
