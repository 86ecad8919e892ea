# Flat setup and hold of kedge_esp with its partitions, from both levels' whole sign-off runs
# sta -no_splash -exit -threads 4 scripts/flat_timing.tcl, with FLAT_TOP_DIR and FLAT_PART_DIR (the
# levels' signoff output folders), FLAT_MODE, FLAT_CORNER and FLAT_REPORT set. FLAT_TOP, FLAT_PART
# and FLAT_SDC_DIR name other designs and constraints, and an empty FLAT_PART_DIR times one level.
set project_dir [file normalize [file dirname [info script]]/..]
set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "$project_dir/build/tech"}]
set top [expr {[info exists env(FLAT_TOP)] ? $env(FLAT_TOP) : "kedge_esp"}]
set part [expr {[info exists env(FLAT_PART)] ? $env(FLAT_PART) : "kedge_part"}]
set sdc_dir [expr {[info exists env(FLAT_SDC_DIR)] ? $env(FLAT_SDC_DIR) : "$project_dir/constraints"}]
set top_dir $env(FLAT_TOP_DIR)
set part_dir [expr {[info exists env(FLAT_PART_DIR)] ? $env(FLAT_PART_DIR) : ""}]
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set report_path $env(FLAT_REPORT)
if {![info exists check]} { set check "FLAT TIMING" }

set lines [list "$top flat, mode $mode, corner $corner"]
set failures {}

# Report and verdict, also on an early stop
proc finish {{details {}}} {
    global lines failures check report_path
    set verdict {}
    foreach failure $failures { lappend verdict "FAIL $failure" }
    lappend verdict [expr {[llength $failures] ? "$check FAIL" : "$check PASS"}]
    file mkdir [file dirname $report_path]
    set channel [open $report_path w]
    puts $channel [join [concat $lines $details $verdict] \n]
    close $channel
    puts [join [concat $lines $verdict] \n]
    exit [expr {[llength $failures] > 0}]
}

# Active clock edge of a register clock pin, from its clock-to-output arcs
proc active_edge {pin} {
    set active rise
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
                set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
        $edges finish
    }
    return $active
}

# Libraries of one corner
source $tech_dir/tech.tcl
# The kit's SIMPLE libraries hold timing groups on output pins, which the timer ignores.
suppress_msg 1212
foreach lib $tech_libs($corner) { read_liberty $lib }

# Netlists
set netlists [list $top_dir/layout/final.v]
if {$part_dir ne ""} { lappend netlists $part_dir/layout/final.v }
foreach netlist $netlists {
    if {![file exists $netlist]} { lappend failures "$netlist is missing" }
}
if {[llength $failures]} finish
foreach netlist $netlists { read_verilog $netlist }
lappend lines "netlists   [join $netlists {, }]"

# Linking
# A module or cell that is not found becomes a black box with no more than a warning, so every leaf
# instance must have a Liberty cell.
if {[catch {link_design $top} message]} {
    lappend failures "$top does not link: $message"
    finish
}
set unlinked {}
set leaves 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
lappend lines [format "instances  %d leaf cells, %d without a Liberty cell" $leaves [llength $unlinked]]
if {[llength $unlinked]} {
    lappend failures "$top does not link: [llength $unlinked] instances without a Liberty cell, first [join [lrange $unlinked 0 4] {, }]"
    finish
}
set copies {}
if {$part_dir ne ""} {
    set copies [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $part" *] { get_full_name $cell }]]
    if {![llength $copies]} {
        lappend failures "$top holds no instance of $part"
        finish
    }
}

# Parasitics
# The top's SPEF is read first. A partition net that reaches a partition pin is added to the top
# net's network there, and a later read of the top would replace that network.
set spefs [list {} $top_dir/parasitics/$corner.spef]
foreach copy $copies { lappend spefs $copy $part_dir/parasitics/$corner.spef }
foreach spef [lsort -unique [lmap {copy spef} $spefs { set spef }]] {
    if {![file exists $spef]} { lappend failures "$spef is missing" }
}
if {[llength $failures]} finish
# A SPEF line that names a net or pin the netlist lacks is skipped with a warning, so each
# warning is a failure.
set skipped {}
foreach {copy spef} $spefs {
    sta::redirect_string_begin
    if {$copy eq ""} {
        read_spef $spef
    } else {
        read_spef -path $copy $spef
    }
    set output [sta::redirect_string_end]
    puts -nonewline $output
    foreach line [split $output \n] {
        if {[string match Warning* $line]} { lappend skipped "[expr {$copy eq "" ? $top : $copy}]: $line" }
    }
}
lappend lines "parasitics $top_dir/parasitics/$corner.spef for $top"
if {[llength $copies]} {
    lappend lines "parasitics $part_dir/parasitics/$corner.spef for [llength $copies] copies of $part"
}
lappend lines [format "spef       %d lines skipped" [llength $skipped]]
if {[llength $skipped]} {
    lappend failures "[llength $skipped] SPEF lines skipped, first [join [lrange $skipped 0 2] {; }]"
}

# Constraints
set sdc $sdc_dir/$top.$mode.sdc
if {![file exists $sdc]} {
    lappend failures "$sdc is missing"
    finish
}
set ::clock_tree_built 1
set ::timing_corners [list $corner]
# Every warning of the timer while the constraints are read is an error, as in the flow.
rename ::sta::sta_warn ::sta::sta_warn_as_warning
proc ::sta::sta_warn {id message} { error "STA-[format %04d $id] $message" }
set scan_held 0
rename ::set_case_analysis ::sdc_set_case_analysis
proc ::set_case_analysis {value objects} {
    foreach object $objects {
        if {$value eq "1" && [get_full_name $object] eq "scan_en" && [get_ports -quiet scan_en] ne ""} {
            set ::scan_held 1
        }
    }
    ::sdc_set_case_analysis $value $objects
}
set failed [catch {read_sdc $sdc} message]
rename ::set_case_analysis {}
rename ::sdc_set_case_analysis ::set_case_analysis
rename ::sta::sta_warn {}
rename ::sta::sta_warn_as_warning ::sta::sta_warn
if {$failed} {
    lappend failures "$sdc: $message"
    finish
}
set_propagated_clock [all_clocks]
lappend lines "constraints $sdc"

# Scan shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with the scan_en port
# held at 1 the registers behind every gate would go untimed. The shift is then held at the
# flops' SE pins instead, and the gates' test enables are left free, which lets both clock edges
# through. A gate's SE held at 1 by name is left as it is, and its registers fail below.
if {$scan_held} {
    unset_case_analysis [get_ports scan_en]
    set selects {}
    foreach cell [all_registers -edge_triggered] {
        set pin [get_pins -quiet [get_full_name $cell]/SE]
        if {$pin ne ""} { lappend selects $pin }
    }
    if {[llength $selects]} { set_case_analysis 1 $selects }
    lappend lines [format "scan       scan_en held at the %d flops' SE pins, the gates' enables free" [llength $selects]]
}

# Annotation
# Drivers without a load (open outputs of the banks and flops) carry no net and are left out.
source $project_dir/scripts/annotation.tcl
set annotation [unannotated_drivers_with_loads]
foreach line [dict get $annotation unread] {
    lappend failures "report_parasitic_annotation gave an unread line: $line"
}
set unannotated [dict get $annotation drivers]
if {[dict get $annotation counted] != 2} { lappend failures "report_parasitic_annotation gave no counts" }
lappend lines [format "annotation %d drivers with loads lack parasitics" [llength $unannotated]]
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] nets with loads are not annotated, first [join [lrange $unannotated 0 4] {, }]"
}

# flat_clock.tcl goes on from here on the same session.
if {[info exists flat_session_only]} return

# Clocked registers
# A register clock pin that never sees its active edge has none of its paths timed. In the scan
# mode the timer passes only the falling edge through the kit's clock gates once their SE pin is
# held at 1, so every gated register falls out of timing there.
set registers 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
    incr registers
    set arrival [get_property $pin arrival_max_[active_edge $pin]]
    if {$arrival eq "" || abs($arrival) > 1e6} { lappend unclocked [get_full_name $pin] }
}
lappend lines [format "registers  %d clock pins, %d without their active clock edge" $registers [llength $unclocked]]
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] register clock pins see no active clock edge, first [join [lrange $unclocked 0 4] {, }]"
}

# Setup and hold
foreach side {max min} label {setup hold} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1e6} {
        lappend failures "no constrained $label path"
        continue
    }
    set total [sta::total_negative_slack_cmd $side]
    set violators [sta::endpoint_violation_count $side]
    lappend lines [format "%-10s WNS %8.1f ps, TNS %10.1f ps, %d violating endpoints" \
        $label [expr {$worst * 1e12}] [expr {$total * 1e12}] $violators]
    if {$worst < 0} {
        lappend failures [format "%s WNS %.1f ps, TNS %.1f ps on %d endpoints" \
            $label [expr {$worst * 1e12}] [expr {$total * 1e12}] $violators]
    }
}

# Worst paths of each group
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins} -digits 1
set paths [sta::redirect_string_end]

finish [list "" $paths]
