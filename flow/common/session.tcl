# Stage sessions of the layout flow in OpenROAD: views, constraints, database

set flow_dir [file normalize [file dirname [info script]]/..]
set project_dir [file normalize $flow_dir/..]
set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "$project_dir/build/tech"}]
source $tech_dir/tech.tcl

set_thread_count 4

# The kit's SIMPLE libraries hold timing groups on output pins, which the timer ignores.
suppress_message STA 1212

# Cells kept out of placement and repair: the platform's fractional drives, the flop that has no
# scan twin, and the clock gates, which stay as the RTL gives them (ICGx4 or larger).
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

proc read_libraries {corners} {
    global tech_libs
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib $tech_libs($corner) { read_liberty -corner $corner $lib }
        }
    } else {
        foreach lib $tech_libs($corners) { read_liberty $lib }
    }
}

# Every warning of the timer while the constraints are read is an error: a name that matches
# nothing must stop the flow.
proc read_constraints {path} {
    rename ::sta::sta_warn ::sta::sta_warn_as_warning
    proc ::sta::sta_warn {id message} { error "STA-[format %04d $id] $message" }
    set failed [catch {read_sdc $path} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_as_warning ::sta::sta_warn
    if {$failed} { error "$path: $message" }
}

proc open_stage {before sdc {corners SS}} {
    global tech_rc
    read_libraries $corners
    read_db $before
    read_constraints $sdc
    source $tech_rc
    set_routing_layers -signal M2-M6 -clock M4-M6
}

proc save_stage {path} {
    global_connect
    write_db $path.tmp
    file rename -force $path.tmp $path
}
