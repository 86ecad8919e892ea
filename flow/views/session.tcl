# Sessions of the hand-off views, on the shared session procedures

source [file dirname [info script]]/../common/session.tcl
set design $env(VIEW_DESIGN)
set blocks [expr {[info exists env(VIEW_BLOCKS)] ? $env(VIEW_BLOCKS) : {}}]
set python [expr {[info exists env(VIEW_PYTHON)] ? $env(VIEW_PYTHON) : "python3"}]

# Hardened blocks inside the level are timed by their own hand-off Liberty, so the top's views
# rest on exactly what the chip team gets for the partition.
proc read_block_libraries {corners} {
    global blocks
    foreach folder $blocks {
        set name [file tail $folder]
        foreach corner $corners {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $folder/${name}_$corner.lib
            } else {
                read_liberty $folder/${name}_$corner.lib
            }
        }
    }
}

# Final layout with extracted parasitics
# The kit has one set of extraction rules, so the same SPEF serves every corner. A driver with
# loads but without parasitics would be timed on nothing, which happens when the SPEF is of another
# run, so it stops the view. A driver without a load (an unread input port, a tie cell whose loads
# were removed) has no net in the SPEF, is timed through nothing, and is only counted.
source [file dirname [info script]]/../../scripts/annotation.tcl
proc open_final {source_dir corners} {
    read_libraries $corners
    read_block_libraries $corners
    read_db $source_dir/final.odb
    if {[llength $corners] > 1} {
        foreach corner $corners { read_spef -corner $corner $source_dir/final.spef }
    } else {
        read_spef $source_dir/final.spef
    }
    set annotation [unannotated_drivers_with_loads]
    if {[dict get $annotation counted] != 2 || [llength [dict get $annotation unread]]} {
        error "no parasitic annotation report: [join [dict get $annotation unread] \n]"
    }
    set drivers [dict get $annotation drivers]
    if {[llength $drivers]} {
        error "$source_dir/final.spef leaves [llength $drivers] drivers with loads without parasitics, first [join [lrange $drivers 0 4] {, }]"
    }
    puts "parasitics: every driver with a load annotated from $source_dir/final.spef ([dict get $annotation unloaded] drivers without a load)"
}

# A view is written under a temporary name and takes its own only once its check passes.
proc check_view {args} {
    global python flow_dir
    set failed [catch {exec $python $flow_dir/views/check_views.py {*}$args 2>@1} report]
    puts [string map {"\nchild process exited abnormally" ""} $report]
    if {$failed} { error "view check failed" }
}

proc keep_view {path} {
    file rename -force $path.tmp $path
}
