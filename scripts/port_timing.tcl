# Worst setup and hold slack of kedge_esp's port groups, for the port timing table of the integration notes
# sta -no_splash -exit -threads 4 scripts/port_timing.tcl, with PORT_TOP_DIR (the top's sign-off
# output folder), PORT_VIEWS (the partition's Liberty views), PORT_MODE, PORT_CORNER and
# PORT_REPORT set. The partitions are timed through their Liberty views, as sign-off times the top.
# With PORT_DB naming a stage database of the flow, it runs in openroad instead
# (openroad -exit -no_init scripts/port_timing.tcl) on that database and the placement estimate of
# its wires, with the neighbours' offsets of the plan as the flow takes them, or on PORT_SPEF, the
# stage's extracted parasitics, with the offsets measured on them; PORT_TOP_DIR is then not read.
set project_dir [file normalize [file dirname [info script]]/..]
set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "$project_dir/build/tech"}]
set views $env(PORT_VIEWS)
set mode $env(PORT_MODE)
set corner $env(PORT_CORNER)

source $tech_dir/tech.tcl
set ::clock_tree_built 1
set ::timing_corners [list $corner]
if {[info exists env(PORT_DB)]} {
    set source [file normalize $env(PORT_DB)]
    suppress_message STA 1212
    foreach lib $tech_libs($corner) { read_liberty $lib }
    read_liberty $views/kedge_part_$corner.lib
    read_db $source
    if {[info exists env(PORT_SPEF)]} {
        read_spef $env(PORT_SPEF)
        read_sdc $project_dir/constraints/kedge_esp.$mode.sdc
    } else {
        set ::planned_port_offsets 1
        read_sdc $project_dir/constraints/kedge_esp.$mode.sdc
        source $tech_rc
        estimate_parasitics -placement
    }
} else {
    set source [file normalize $env(PORT_TOP_DIR)]
    suppress_msg 1212
    foreach lib $tech_libs($corner) { read_liberty $lib }
    read_liberty $views/kedge_part_$corner.lib
    read_verilog $source/layout/final.v
    link_design kedge_esp
    read_spef $source/parasitics/$corner.spef
    read_sdc $project_dir/constraints/kedge_esp.$mode.sdc
}

# Port groups
# name, direction, port patterns
set groups {
    rows_in        in  {row*_tvalid row*_tdata* row*_tuser* row*_tlast}
    rows_out       out {row*_tready}
    credit_in      in  {cr_tvalid cr_tdata*}
    credit_out     out {cr_tready}
    transport_out  out {tx*_tvalid tx*_tdata* tx*_tlast}
    transport_in   in  {tx*_tready}
    scan_in        in  {scan_in*}
    scan_out       out {scan_out*}
    scan_ref_in    in  {scan_ref_in}
    scan_ref_out   out {scan_ref_out}
    resets         in  {core_rst_n ref_rst_n}
}

set channel [open $env(PORT_REPORT) w]
puts $channel "kedge_esp ports, mode $mode, corner $corner, $source"
if {[info exists ::input_offset]} {
    puts $channel [format "neighbours' offsets: %.1f ps on inputs, %.1f ps on output hold" $::input_offset $::output_offset]
}
foreach {name direction patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} { error "port group $name matches no port" }
    set text [format "%-14s %4d ports" $name [llength $ports]]
    foreach {delay label} {max setup min hold} {
        if {$direction eq "in"} {
            set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
        }
        set worst {}
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack eq "INF" || $slack eq ""} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        append text [expr {$worst eq "" ? "  $label unconstrained" : [format "  %s %+.1f ps" $label $worst]}]
    }
    puts $channel $text
}
close $channel
