# Routing helpers of the ECO stages on the routed top

proc destroy_wires {names} {
    set block [ord::get_db_block]
    set destroyed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr destroyed
    }
    return $destroyed
}

# Nets without wires, which the router routes
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend names [$net getName]
    }
    return $names
}
# Violations of a router report, as {type layer x0 y0 x1 y1 sources}
proc read_router_violations {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set violations {}
    set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
    foreach {match type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
        lappend violations [list [string trim $type] $layer $x0 $y0 $x1 $y1 [string trim $sources]]
    }
    if {[llength $violations] != [regexp -all -line {^\s*violation type:} $text]} {
        error "$path: [regexp -all -line {^\s*violation type:} $text] violations, [llength $violations] read"
    }
    return $violations
}

# Violations in after that match none in before by type, layer and box
proc new_violations {before after} {
    set found {}
    foreach violation $after {
        lassign $violation type layer x0 y0 x1 y1
        set old 0
        foreach known $before {
            lassign $known known_type known_layer kx0 ky0 kx1 ky1
            if {$type eq $known_type && $layer eq $known_layer && $x0 <= $kx1 && $kx0 <= $x1 && $y0 <= $ky1 && $ky0 <= $y1} {
                set old 1
                break
            }
        }
        if {!$old} { lappend found $violation }
    }
    return $found
}

# Nets named in a router error, after the words net and pin
proc nets_named_in {message} {
    set block [ord::get_db_block]
    set names {}
    foreach {match kind name} [regexp -all -inline -nocase {\m(net|pin)\s+([^\s,;'"()]+)} $message] {
        set name [string trimright $name .]
        if {[string equal -nocase $kind net]} {
            set net [$block findNet $name]
        } else {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]] }
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend names [$net getName] }
    }
    return [lsort -unique $names]
}

# Database of an ECO stage, its extracted parasitics and its timing on them
proc save_eco_stage {stage} {
    global top_dir
    rename_net_named_instances
    save_stage $top_dir/$stage.odb
    write_extracted_spef $top_dir/$stage.spef
    foreach corner {SS FF} { read_spef -corner $corner $top_dir/$stage.spef }
    report_timing_summary $top_dir/reports/$stage.timing
    foreach corner {SS FF} {
        report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $top_dir/reports/$stage.timing
        report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $top_dir/reports/$stage.timing
    }
    report_check_types -max_slew -max_capacitance -violators > $top_dir/reports/${stage}_slew.rpt
}
