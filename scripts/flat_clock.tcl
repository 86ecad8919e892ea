# Clock insertion, skew and clock-tree slew of kedge_esp with its partitions, flat
# sta -no_splash -exit -threads 4 scripts/flat_clock.tcl, with the settings of flat_timing.tcl,
# whose session it opens.
set insertion_limit 590.0
set skew_limit 100.0
set limited_clock core_clk

# Clock slew limits as the SDC sets them
# set_max_transition is wrapped before the SDC is read, so that the clock-path limit alone, and not
# the libraries' own, is held against the clock-tree pins.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    sdc_set_max_transition {*}$args
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -glob $args -*]
        foreach clock [get_clocks [lindex $words 1]] {
            lappend ::clock_slew_limits [get_name $clock] [lindex $words 0]
        }
    }
}

set check "FLAT CLOCK"
set flat_session_only 1
source [file dirname [info script]]/flat_timing.tcl

proc pin_in_copy {name} {
    foreach copy $::copies {
        if {[string first $copy/ $name] == 0} { return $copy }
    }
    return ""
}

# Clock trees
# Each tree is walked on the timing graph from its clock's source, through wires, buffers,
# inverters and gates, to the register and bank clock pins. A pin of a partition copy that is
# reached from outside the copy is that copy's clock entry.
set tree {}
set entries {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set queue [get_property [get_clocks $clock] sources]
    foreach pin $queue { dict set tree [get_full_name $pin] $pin }
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set pin [lindex $queue $index]
        set from_copy [pin_in_copy [get_full_name $pin]]
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] ni {wire combinational}} continue
                set load [$edge to_pin]
                set name [get_full_name $load]
                if {[dict exists $tree $name] || ![llength [get_property $load clocks]]} continue
                dict set tree $name $load
                lappend queue $load
                set copy [pin_in_copy $name]
                if {$copy ne "" && $copy ne $from_copy} { dict lappend entries [list $clock $copy] $load }
            }
            $edges finish
        }
    }
}

# Sinks
# Insertion is the late arrival of a register's active edge, derated as the SDC says, less the
# arrival of that edge at the clock's port. Skew is the spread of one clock's insertions.
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    set edge [active_edge $pin]
    set arrival [get_property $pin arrival_max_$edge]
    if {![llength $clocks] || $arrival eq "" || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set bank [get_property [get_cells -of_objects $pin] is_memory]
    foreach clock $clocks {
        dict lappend sinks [get_name $clock] [list [get_full_name $pin] $arrival $bank $edge]
    }
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] register clock pins see no active clock edge, first [join [lrange $unclocked 0 4] {, }]"
}
if {![dict exists $sinks $limited_clock]} { lappend failures "no register clock pin sees $limited_clock" }

foreach clock [lsort [dict keys $sinks]] {
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set sorted [lsort -real -index 1 [lmap sink [dict get $sinks $clock] {
        lset sink 1 [expr {[lindex $sink 1] - [get_property $source arrival_max_[lindex $sink 3]]}]
    }]]
    lassign [lindex $sorted 0] shortest_pin shortest
    lassign [lindex $sorted end] longest_pin longest
    set banks [lsearch -all -inline -exact -index 2 $sorted 1]
    lappend lines "" \
        [format "%s from %s, %d sinks (%d banks)" $clock [get_full_name $source] [llength $sorted] [llength $banks]] \
        [format "insertion max    %6.1f ps  %s" $longest $longest_pin] \
        [format "insertion min    %6.1f ps  %s" $shortest $shortest_pin] \
        [format "skew             %6.1f ps" [expr {$longest - $shortest}]]
    if {[llength $banks]} {
        lappend lines [format "banks            %6.1f to %.1f ps" [lindex $banks 0 1] [lindex $banks end 1]]
    }
    if {$clock eq $limited_clock} {
        lappend lines [format "limits           %6.1f ps insertion, %.1f ps skew" $insertion_limit $skew_limit]
        if {$longest > $insertion_limit} {
            lappend failures [format "%s insertion %.1f ps at %s is over %.1f ps" $clock $longest $longest_pin $insertion_limit]
        }
        if {$longest - $shortest > $skew_limit} {
            lappend failures [format "%s skew %.1f ps from %s to %s is over %.1f ps" \
                $clock [expr {$longest - $shortest}] $shortest_pin $longest_pin $skew_limit]
        }
    }

    # Split at the partition clock pins
    # A copy's clock pin is taken at its earliest entry pin, the input of its root buffer, so the
    # few microns of wire from the pin to that buffer count to the top.
    set top_shares {}
    foreach copy $copies {
        if {![dict exists $entries [list $clock $copy]]} continue
        set arrivals [lmap pin [dict get $entries [list $clock $copy]] { get_property $pin arrival_max_rise }]
        dict set top_shares $copy [expr {[tcl::mathfunc::min {*}$arrivals] - [get_property $source arrival_max_rise]}]
    }
    set top_sinks {}
    set copy_shares {}
    foreach sink $sorted {
        lassign $sink name insertion
        set copy [pin_in_copy $name]
        if {$copy eq ""} {
            lappend top_sinks $insertion
        } elseif {[dict exists $top_shares $copy]} {
            dict lappend copy_shares $copy [expr {$insertion - [dict get $top_shares $copy]}]
        }
    }
    if {[llength $top_sinks]} {
        lappend lines [format "top registers    %6.1f to %.1f ps, %d sinks" \
            [lindex $top_sinks 0] [lindex $top_sinks end] [llength $top_sinks]]
    }
    dict for {copy shares} $copy_shares {
        lappend lines [format "%-16s %6.1f ps to its clock pin, then %.1f to %.1f ps, %d sinks" \
            $copy [dict get $top_shares $copy] [lindex $shares 0] [lindex $shares end] [llength $shares]]
    }
    if {[dict size $copy_shares]} {
        lappend lines [format "split            top tree up to %.1f ps, partition trees up to %.1f ps (planned 240 and 340 ps)" \
            [tcl::mathfunc::max {*}[dict values $top_shares]] \
            [tcl::mathfunc::max {*}[lmap shares [dict values $copy_shares] { lindex $shares end }]]]
    }
    foreach sink [lrange [lreverse $sorted] 0 4] {
        lassign $sink name insertion
        set copy [pin_in_copy $name]
        if {[dict exists $top_shares $copy]} {
            set top_share [dict get $top_shares $copy]
            lappend lines [format "late             %6.1f ps  %s (top %.1f, partition %.1f)" \
                $insertion $name $top_share [expr {$insertion - $top_share}]]
        } else {
            lappend lines [format "late             %6.1f ps  %s" $insertion $name]
        }
    }
}

# Slew at every pin of the clock trees
set slews {}
dict for {name pin} $tree {
    lappend slews [list $name [get_property $pin slew_max] [lmap clock [get_property $pin clocks] { get_name $clock }]]
}
set slews [lsort -real -index 1 $slews]
lappend lines "" [format "clock-tree pins  %d, slew max %.1f ps at %s" [llength $slews] [lindex $slews end 1] [lindex $slews end 0]]
if {![llength $clock_slew_limits]} {
    lappend lines "clock slew       the SDC sets no clock slew limit (set_max_transition -clock_path), so none is checked"
} else {
    set over {}
    foreach item [lreverse $slews] {
        lassign $item name slew clocks
        set limit ""
        foreach {clock value} $clock_slew_limits {
            if {$clock in $clocks && ($limit eq "" || $value < $limit)} { set limit $value }
        }
        if {$limit ne "" && $slew > $limit} { lappend over [format "%s %.1f ps over %.1f ps" $name $slew $limit] }
    }
    lappend lines [format "clock slew       limits %s, %d pins over" $clock_slew_limits [llength $over]]
    if {[llength $over]} {
        lappend failures "clock slew over the limit on [llength $over] pins, worst [join [lrange $over 0 4] {, }]"
    }
}

finish
