# Antennas, fill and final views of a routed level

set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# The kit has no antenna rules and no diode cell, so a violation here cannot be repaired and
# stops the stage.
proc check_antenna_rules {report} {
    set antenna_nets [check_antennas -report_file $report]
    if {$antenna_nets != 0} { error "$antenna_nets nets break the antenna rules, see $report" }
}

# Every free site gets a filler, so each row is continuous. The taps stay where they are. The
# placer matches each gap's filler to the implant of its neighbours, so both flavours are given.
proc fill_rows {} {
    global fill_masters
    filler_placement $fill_masters
    global_connect
    check_placement -verbose
}

# Each row must be covered end to end by cells, taps and fillers.
proc check_rows_filled {} {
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
}

# Database, DEF and netlist are written ahead of extraction, which drops the router's patches
# from the database. The netlist leaves out taps and fillers.
proc write_final_views {dir} {
    global fill_masters tech_rc
    save_stage $dir/final.odb
    write_def $dir/final.def
    write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_masters] $dir/final.v

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file dirname $tech_rc]/rcx_patterns.rules
    write_spef $dir/final.spef
    read_spef $dir/final.spef
}
