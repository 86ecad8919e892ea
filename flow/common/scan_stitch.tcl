# Scan chains stitched by location

# The bits of a port bus, lowest first
proc scan_port_bits {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string first "$base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> bit]} {
            lappend bits [list $bit $bterm]
        }
    }
    return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

proc scan_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_name_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Serpentine order of {inst x y} entries: stripes of the given height, bottom to top (or top to
# bottom), with the direction along x turning at every stripe
proc scan_serpentine {entries stripe downward} {
    set stripes [dict create]
    foreach entry $entries {
        dict lappend stripes [expr {[lindex $entry 2] / $stripe}] $entry
    }
    set keys [lsort -integer [dict keys $stripes]]
    if {$downward} { set keys [lreverse $keys] }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $stripes $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend order {*}[lmap entry $row { lindex $entry 0 }]
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Cuts a list into count pieces whose lengths differ by one at most
proc scan_split {items count} {
    set pieces {}
    set start 0
    set total [llength $items]
    for {set i 1} {$i <= $count} {incr i} {
        set end [expr {$i * $total / $count}]
        lappend pieces [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $pieces
}

# A buffer NAME_buffer between a port and its net, placed at the port for the legalizer to move.
# The port keeps the net of its own name, and the far side of the buffer is the net NAME_buffered.
proc scan_port_buffer {bterm master name} {
    set block [ord::get_db_block]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set pin([$mterm getIoType]) [$mterm getName]
    }
    set net [$bterm getNet]
    set inner [odb::dbNet_create $block ${name}_buffered]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm $pin(INPUT)] connect $net
        [$buffer findITerm $pin(OUTPUT)] connect $inner
    } else {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm $pin(INPUT)] connect $inner
        [$buffer findITerm $pin(OUTPUT)] connect $net
    }
    if {[$net getName] ne [$bterm getName] && [$block findNet [$bterm getName]] eq "NULL"} {
        $net rename [$bterm getName]
    }
    $buffer setLocation {*}[scan_centre [$bterm getBBox]]
    $buffer setPlacementStatus PLACED
}

# Every net reached from the enable port through buffers. The enable may already carry a buffer
# tree from placement repair.
proc scan_enable_nets {enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set enable_nets [dict create $enable 1]
    set frontier [list $enable]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $enable_nets [$out getNet]]} {
                        dict set enable_nets [$out getNet] 1
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $enable_nets
}

# Scan flops as {inst x y}, each checked to hang on the enable
proc scan_flops {enable_port} {
    set enable_nets [scan_enable_nets $enable_port]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
        if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} { error "[$inst getName]/SE is not on $enable_port" }
        lappend flops [list $inst {*}[scan_centre [$inst getBBox]]]
    }
    return $flops
}

# Stitching
# Every scan flop goes into one of the chains in_base[k] -> out_base[k]. The flops are cut into
# one vertical band per chain, west to east, with lengths that differ by one flop at most. A
# chain runs up the west half of its band and down the east half, four rows at a time in a
# serpentine, so both of its ends lie near the port edge. QN feeds the next SI, so the chain
# inverts at every flop. A flop whose name matches avoid_last never ends a chain. The chains go
# to report, one flop a line, for the shift simulation.
proc stitch_scan_chains {in_base out_base enable_port buffer_master report {avoid_last {}}} {
    set channel [open $report w]
    set chains [stitch_chain_set [scan_port_bits $in_base] [scan_port_bits $out_base] [scan_flops $enable_port] \
        $buffer_master $channel 0 $avoid_last]
    close $channel
    return $chains
}

# One set of chains between the given port bits, over the given flops. Chain lines in the report
# are numbered from first.
proc stitch_chain_set {inputs outputs flops buffer_master channel first {avoid_last {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [$db findMaster $buffer_master]
    if {$master eq "NULL"} { error "no buffer master $buffer_master" }
    set count [llength $inputs]
    if {$count == 0 || $count != [llength $outputs]} {
        error "scan ports: [llength $inputs] inputs and [llength $outputs] outputs"
    }
    if {[llength $flops] < $count} { error "only [llength $flops] scan flops for $count chains" }

    # Bands
    # Chain k takes the band whose place along the edge matches its ports' place among the others.
    set bands [scan_split [lsort -integer -index 1 $flops] $count]
    set port_order [lsort -integer -index 1 [lmap bterm $inputs index [lsearch -all $inputs *] {
        list $index [lindex [scan_centre [$bterm getBBox]] 0]
    }]]
    set stripe [expr {round(4 * 0.27 * $dbu)}]
    set chains [lrepeat $count {}]
    foreach band $bands entry $port_order {
        lassign [scan_split [lsort -integer -index 1 $band] 2] west east
        set order [concat [scan_serpentine $west $stripe 0] [scan_serpentine $east $stripe 1]]
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![scan_name_matches [[lindex $order $last] getName] $avoid_last]} break
        }
        if {$last < 0} { error "every flop of chain [lindex $entry 0] matches $avoid_last" }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lset chains [lindex $entry 0] $order
    }

    # The ties that held SI and the outputs low until now. The scan flow marks them dont_touch
    # to keep repair off them, which would also stop their loads from being disconnected.
    set ties [dict create]
    foreach entry $flops {
        set net [[[lindex $entry 0] findITerm SI] getNet]
        if {$net ne "NULL"} { dict set ties [$net getName] $net }
    }
    foreach bterm $outputs {
        set net [$bterm getNet]
        if {$net ne "NULL"} { dict set ties [$net getName] $net }
    }
    dict for {name net} $ties { $net setDoNotTouch 0 }

    # Links
    foreach chain $chains in_bterm $inputs out_bterm $outputs index [lsearch -all $chains *] {
        set previous [$in_bterm getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$in_bterm getName]]
            $in_bterm connect $previous
        }
        puts $channel "chain [expr {$first + $index}] [$in_bterm getName] [$out_bterm getName] [llength $chain]"
        foreach inst $chain {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                $qn connect $previous
            }
            puts $channel [$inst getName]
        }
        $out_bterm disconnect
        $out_bterm connect $previous
    }

    # Ties with nothing left to drive go, with their nets.
    dict for {name net} $ties {
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
        foreach inst $drivers {
            if {![string match TIE* [[$inst getMaster] getName]]} { error "$name is driven by [$inst getName], not a tie" }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }

    # Port buffers
    foreach bterm [concat $inputs $outputs] {
        scan_port_buffer $bterm $master [string map {[ _ ] {}} [$bterm getName]]
    }

    puts "scan: [llength $flops] flops in $count chains of [join [lmap chain $chains { llength $chain }] {, }]"
    return $chains
}
