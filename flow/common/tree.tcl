# Clock tree: gate clones and the repair after the tree

# Cuts {iterm x y} sinks into groups of at most limit sinks within span, halving the longer side
# of the bounding box each time
proc cut_by_place {sinks limit span} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width <= $span && $height <= $span)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cut_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [cut_by_place [lrange $sorted $half end] $limit $span]]
}

# Each gate is cloned once for every group of at most fanout registers within span_um, and
# placed at its group's centre. Clones share the gate's enables and clock. The wrapper
# instantiates the RVT ICGx4, and every gate becomes the LVT ICGx4, like the clock buffers,
# since the RVT gate is the slowest stage of the tree. The caller legalizes.
proc clone_clock_gates {fanout span_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {round($span_um * $dbu)}]
    set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[[$inst getMaster] getName] eq "ICGx4_ASAP7_75t_R"} { $inst swapMaster $gate_master }
        lappend gates $inst
    }

    set clones 0
    foreach gate $gates {
        set sinks {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set groups [cut_by_place $sinks $fanout $span]
        foreach group $groups index [lsearch -all $groups *] {
            set xs [lmap sink $group { lindex $sink 1 }]
            set ys [lmap sink $group { lindex $sink 2 }]
            set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
            set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
            if {$index == 0} {
                $gate setLocation $x $y
                $gate setPlacementStatus PLACED
                continue
            }
            set name [$gate getName]_clone$index
            set clone [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr clones
        }
    }
    puts "clock gates: [llength $gates] gates, $clones clones, at most $fanout registers each"
}

# Repair against the built tree
# scan_en is left free here, so that the shift paths from each QN to the next SI are timed as
# data paths at the functional period. The SI hold checks hold in either mode, and neighbours in
# a chain often hang on different gates, so most shift paths take a hold buffer; the buffer
# budget is raised for them. The extracted wires of the scan enable tree are slower than the
# estimate (with 112 gate SE pins on one net its far pins came out 60 ps over the slew limit), so
# fanout is capped and a slew margin kept.
proc repair_after_tree {hold_margin} {
    unset_case_analysis [get_ports scan_en]
    set_max_fanout 32 [current_design]
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 10 -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
    repair_timing -setup -setup_margin 5 -repair_tns 100
    set_case_analysis 0 [get_ports scan_en]
}
