# Floorplan, pin, layer and scan targets of a placed kedge_part or kedge_esp database
# usage: FLOORPLAN_DB=build/kedge_part/detail_place.odb openroad -exit -no_init -threads 2 scripts/floorplan_check.tcl

set project_dir [file normalize [file dirname [info script]]/..]
set failures 0

proc item {passed name figure} {
    global failures
    if {$passed} {
        puts "PASS $name: $figure"
    } else {
        puts "FAIL $name: $figure"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

proc shown {names} {
    set list [lrange $names 0 3]
    if {[llength $names] > 4} { lappend list "and [expr {[llength $names] - 4}] more" }
    return [join $list {, }]
}

# Ports whose names start with one of the prefixes
proc ports_named {prefixes} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        foreach prefix $prefixes {
            if {[string match $prefix* [$bterm getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

# Edges of the die that a pin shape touches
proc pin_edges {box} {
    global die
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    return $edges
}

# Ports with a shape off the given edge, on a layer outside the given list, or with no shape at all
proc pins_off_edge {bterms edge layers} {
    set off {}
    foreach bterm $bterms {
        set boxes 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr boxes
                set layer [[$box getTechLayer] getName]
                if {$edge ni [pin_edges $box] || ([llength $layers] && $layer ni $layers)} {
                    lappend off [$bterm getName]
                }
            }
        }
        if {!$boxes} { lappend off [$bterm getName] }
    }
    return [lsort -unique $off]
}

# Distance of each port's pin from the middle of an edge, in dbu, the largest returned
proc pins_from_middle {bterms edge} {
    global die
    set worst 0
    foreach bterm $bterms {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {$edge in {south north}} {
                    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
                } else {
                    set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2)}]
                }
                if {$offset > $worst} { set worst $offset }
            }
        }
    }
    return $worst
}

# Supply pins on the given layers
proc check_supply_pins {layers} {
    global block
    set supplies {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies $bterm }
    }
    set shapes 0
    set wrong {}
    foreach bterm $supplies {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr shapes
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} { lappend wrong "[$bterm getName] on $layer" }
            }
        }
    }
    set names [lmap bterm $supplies { $bterm getName }]
    item [expr {[llength $supplies] >= 2 && $shapes > 0 && ![llength $wrong]}] "supply pins" \
        "[join $names {, }] with $shapes shapes, [expr {[llength $wrong] ? "off [join $layers /]: [shown [lsort -unique $wrong]]" : "all on [join $layers /]"}]"
}

# Routing layers of the database and of the flow settings
proc check_routing_layers {top_layer flow_files} {
    global block tech
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
    set level [$block getMaxRoutingLayer]
    set name [expr {$level > 0 ? [[$tech findRoutingLayer $level] getName] : "none"}]
    item [expr {$level > 0 && $level <= $limit}] "routing layers, database" "block routes up to $name, limit $top_layer"

    set settings {}
    set above {}
    foreach path $flow_files {
        set file [open $path]
        set number 0
        foreach line [split [read $file] \n] {
            incr number
            if {[regexp {^\s*#} $line]} continue
            if {[regexp {set_routing_layers|MAX_ROUTING_LAYER|max_routing_layer} $line]} {
                set where "[file tail [file dirname $path]]/[file tail $path]:$number"
                lappend settings $where
                foreach {match layer_level} [regexp -all -inline {\mM([0-9]+)\M} $line] {
                    if {$layer_level > $limit} { lappend above "$where M$layer_level" }
                }
            }
        }
        close $file
    }
    set config [lindex $flow_files 0]
    set file [open $config]
    set unset [expr {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\M} [read $file]]}]
    close $file
    item [expr {[llength $settings] && ![llength $above]}] "routing layers, flow settings" \
        "[join [list "[llength $settings] settings in [llength $flow_files] files ([shown $settings])" \
            [expr {[llength $above] ? "above $top_layer: [shown $above]" : "none above $top_layer"}] \
            [expr {$unset ? "[file tail $config] leaves MAX_ROUTING_LAYER at the platform default" : "[file tail $config] sets MAX_ROUTING_LAYER"}]] {, }]"

    # Shapes already drawn in the database, special wires and obstructions
    set drawn {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [$wire getTechLayer]
                if {[$layer getRoutingLevel] > $limit} { lappend drawn "[$net getName] on [$layer getName]" }
            }
        }
    }
    set drawn [lsort -unique $drawn]
    return $drawn
}

# Scan flops, scan enable and chains
proc check_scan {expected_chains chain_inputs chain_outputs} {
    global block project_dir

    # Synchronizer flops stay out of the chains, so find their instance names in the RTL.
    set sync_names {}
    foreach path [glob $project_dir/rtl/*.sv] {
        set file [open $path]
        foreach {match name} [regexp -all -inline {\mkedge_sync\s+(u_\w+)} [read $file]] { lappend sync_names $name }
        close $file
    }
    set scan_flops {}
    set other {}
    set synchronizers 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend scan_flops $inst
        } elseif {[regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} $master]} {
            set synchronizer 0
            foreach name $sync_names {
                if {[regexp "(^|\[./\])$name\[./\]" [$inst getName]]} { set synchronizer 1 }
            }
            if {$synchronizer} {
                incr synchronizers
            } else {
                lappend other "[$inst getName] ($master)"
            }
        }
    }
    item [expr {[llength $scan_flops] > 0 && ![llength $other]}] "scan flops" \
        "[llength $scan_flops] SDFH, $synchronizers kedge_sync flops left out, [llength $other] other flops or latches[expr {[llength $other] ? ": [shown $other]" : ""}]"

    # scan_en to every SE, through buffers and pairs of inverters
    set enable_port [$block findBTerm scan_en]
    set missed {}
    if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
        item 0 "scan enable" "no scan_en port or net"
    } else {
        set reached([[$enable_port getNet] getName]) 0
        set front [list [list [$enable_port getNet] 0]]
        while {[llength $front]} {
            set next {}
            foreach entry $front {
                lassign $entry net inverted
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set master [[$iterm getInst] getMaster]
                    if {![regexp {^(BUF|HB|INV)} [$master getName]]} continue
                    set flip [expr {[string match INV* [$master getName]] ? !$inverted : $inverted}]
                    foreach output [[$iterm getInst] getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        set name [[$output getNet] getName]
                        if {[info exists reached($name)]} continue
                        set reached($name) $flip
                        lappend next [list [$output getNet] $flip]
                    }
                }
            }
            set front $next
        }
        foreach inst $scan_flops {
            set net [[$inst findITerm SE] getNet]
            if {$net eq "NULL" || ![info exists reached([$net getName])] || $reached([$net getName])} {
                lappend missed [$inst getName]
            }
        }
        item [expr {[llength $scan_flops] > 0 && ![llength $missed]}] "scan enable" \
            "scan_en reaches SE of [expr {[llength $scan_flops] - [llength $missed]}] of [llength $scan_flops] scan flops[expr {[llength $missed] ? ", not [shown $missed]" : ""}]"
    }

    # Chains. Until they are stitched every SI hangs on the tie net of the scan replacement.
    set tied 0
    foreach inst $scan_flops {
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} {
            incr tied
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]} { incr tied }
    }
    if {[llength $scan_flops] && $tied == [llength $scan_flops]} {
        item 0 "scan chains" "not stitched yet, SI of all $tied scan flops tied"
        return
    }

    # Walk each scan input through buffers, scan flops (SI to output) and partitions (scan_in[k]
    # to scan_out[k]) to a scan output.
    set chains 0
    set on_chain 0
    set broken {}
    foreach port [ports_named $chain_inputs] {
        if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
        set flops 0
        set ends {}
        set visited([[$port getNet] getName]) 1
        set front [list [$port getNet]]
        while {[llength $front]} {
            set next {}
            foreach net $front {
                foreach bterm [$net getBTerms] {
                    foreach prefix $chain_outputs {
                        if {[string match $prefix* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} { lappend ends [$bterm getName] }
                    }
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set pin [[$iterm getMTerm] getName]
                    set outputs {}
                    if {([string match SDFH* $master] && $pin eq "SI") || [regexp {^(BUF|HB|INV)} $master]} {
                        if {$pin eq "SI"} { incr flops }
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal]} { lappend outputs $output }
                        }
                    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[[0-9]+\])$} $pin -> bit]} {
                        set outputs [list [$inst findITerm "scan_out$bit"]]
                    }
                    foreach output $outputs {
                        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                        set name [[$output getNet] getName]
                        if {[info exists visited($name)]} continue
                        set visited($name) 1
                        lappend next [$output getNet]
                    }
                }
            }
            set front $next
        }
        if {[llength $ends] == 1} {
            incr chains
            incr on_chain $flops
        } else {
            lappend broken "[$port getName] reaches [llength $ends] outputs"
        }
    }
    item [expr {$chains == $expected_chains && $on_chain == [llength $scan_flops] && ![llength $broken]}] "scan chains" \
        "$chains chains of $expected_chains, $on_chain of [llength $scan_flops] scan flops on them[expr {[llength $broken] ? ", [shown $broken]" : ""}]"
}

# kedge_part
proc check_part {} {
    global block tech die core dbu project_dir

    # Utilization of cells, taps and banks over the core. The plan sizes the core for 53% at the
    # start of placement, and we allow 3 points either way for scan, repair and buffering.
    set target 53.0
    set band 3.0
    set cell_area 0
    set macro_area 0
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend macros $inst
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    item [expr {abs($utilization - $target) <= $band}] "utilization" [format \
        "%.1f%% (cells and taps %.1f um2, banks %.1f um2, core %.1f um2), target %.0f%% +/- %.0f" \
        $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
        [expr {$core_area / $dbu / $dbu}] $target $band]

    # Banks
    set banks {}
    set others {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks $inst } else { lappend others [$inst getName] }
    }
    item [expr {[llength $banks] == 4 && ![llength $others]}] "bank count" \
        "[llength $banks] fakeram_256x128[expr {[llength $others] ? ", other macros [shown $others]" : ""}]"
    if {![llength $banks]} { return }
    set banks [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $banks]

    # R0 and MX keep the pins on the west edge, facing the channel, and keep the poly direction.
    set orients [lsort -unique [lmap inst $banks { $inst getOrient }]]
    item [expr {[llength $orients] == 1 && [lindex $orients 0] in {R0 MX}}] "bank orientation" \
        [join [lmap inst $banks { format "%s %s" [$inst getName] [$inst getOrient] }] {, }]

    set off_edge {}
    foreach inst $banks {
        set gap [expr {[$core yMax] - [[$inst getBBox] yMax]}]
        if {$gap != 0} { lappend off_edge "[$inst getName] [um $gap] um below" }
    }
    item [expr {![llength $off_edge]}] "banks on the back edge" \
        [expr {[llength $off_edge] ? [join $off_edge {, }] : "all four flush with the north edge of the core at y [um [$core yMax]]"}]

    set bottoms [lsort -unique [lmap inst $banks { [$inst getBBox] yMin }]]
    item [expr {[llength $bottoms] == 1}] "banks in one row" "bottom edges at y [join [lmap y $bottoms { um $y }] {, }]"

    set outside {}
    foreach inst $banks {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
    }
    item [expr {![llength $outside]}] "banks inside the core" [expr {[llength $outside] ? "outside: [join $outside {, }]" : "all four"}]

    set overlaps {}
    foreach first $banks {
        foreach second [lrange $banks [expr {[lsearch $banks $first] + 1}] end] {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend overlaps "[$first getName] and [$second getName]"
            }
        }
    }
    item [expr {![llength $overlaps]}] "bank overlap" [expr {[llength $overlaps] ? [join $overlaps {, }] : "none"}]

    # The channel west of each bank holds its pins and bank logic. Bank 0's channel runs to the
    # core's west edge and may be wider.
    set channel 16.0
    set slack 0.5
    set widths {}
    set bad_channel 0
    set west [$core xMin]
    foreach inst $banks index {0 1 2 3} {
        set width [expr {([[$inst getBBox] xMin] - $west) / double($dbu)}]
        lappend widths [format %.2f $width]
        if {$width < $channel - $slack || ($index > 0 && $width > $channel + $slack)} { set bad_channel 1 }
        set west [[$inst getBBox] xMax]
    }
    item [expr {!$bad_channel}] "bank channels" "west of each bank [join $widths {, }] um, target $channel um +/- $slack, bank 0 at least [expr {$channel - $slack}]"

    # Keep-outs must be in the database as halos or placement blockages, so that every later
    # placement and repair step honours them.
    set bare {}
    set clearance {}
    foreach inst $banks {
        set box [$inst getBBox]
        set kept [expr {[$inst getHalo] ne "NULL"}]
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            set touches [expr {[$area xMin] <= [$box xMax] && [$box xMin] <= [$area xMax] && [$area yMin] <= [$box yMax] && [$box yMin] <= [$area yMax]}]
            set beyond [expr {[$area xMin] < [$box xMin] || [$area xMax] > [$box xMax] || [$area yMin] < [$box yMin] || [$area yMax] > [$box yMax]}]
            if {$touches && $beyond} { set kept 1 }
        }
        if {!$kept} { lappend bare [$inst getName] }

        # nearest placement row, for the report
        set nearest ""
        foreach row [$block getRows] {
            set area [$row getBBox]
            set dx [expr {max([$box xMin] - [$area xMax], [$area xMin] - [$box xMax], 0)}]
            set dy [expr {max([$box yMin] - [$area yMax], [$area yMin] - [$box yMax], 0)}]
            set distance [expr {max($dx, $dy)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        lappend clearance [um $nearest]
    }
    item [expr {![llength $bare]}] "bank keep-outs" \
        "[expr {[llength $bare] ? "no halo or placement blockage at [shown $bare]" : "halo or blockage at all four"}], nearest rows [join $clearance {, }] um away"

    # Pins
    set signals {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { lappend signals $bterm }
    }
    set off [pins_off_edge $signals south M5]
    item [expr {[llength $signals] && ![llength $off]}] "signal pins" \
        "[expr {[llength $signals] - [llength $off]}] of [llength $signals] on the south edge on M5[expr {[llength $off] ? ", not [shown $off]" : ""}]"

    set clock [$block findBTerm core_clk]
    if {$clock eq "NULL"} {
        item 0 "clock pin" "no core_clk port"
    } else {
        set offset [pins_from_middle [list $clock] south]
        item [expr {![llength [pins_off_edge [list $clock] south M5]] && $offset <= 1.0 * $dbu}] "clock pin" \
            "core_clk [um $offset] um from the middle of the south edge, limit 1 um"
    }

    check_supply_pins M6

    set files [concat $project_dir/flow/kedge_part/config.mk [lsort [glob $project_dir/flow/kedge_part/*.tcl]] \
        [lsort [glob $project_dir/flow/common/*.tcl]]]
    set drawn [check_routing_layers M6 $files]
    item [expr {![llength $drawn]}] "routing layers, shapes" [expr {[llength $drawn] ? "above M6: [shown $drawn]" : "no special wire above M6"}]

    check_scan 4 scan_in scan_out
}

# kedge_esp
proc check_top {} {
    global block tech die core dbu project_dir

    # Partitions: north row R0 and south row MX, each west to east
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set placed {}
    set wrong {}
    foreach index {0 1 2 3 4 5 6 7} {
        set inst [$block findInst u_part$index]
        if {$inst eq "NULL"} {
            lappend wrong "u_part$index missing"
            continue
        }
        set box [$inst getBBox]
        set north [expr {$index < 4}]
        set orient [expr {$north ? "R0" : "MX"}]
        if {[$inst getOrient] ne $orient} { lappend wrong "u_part$index [$inst getOrient], not $orient" }
        if {$north && [$box yMin] < $middle} { lappend wrong "u_part$index not in the north row" }
        if {!$north && [$box yMax] > $middle} { lappend wrong "u_part$index not in the south row" }
        lappend placed "u_part$index [$inst getOrient] ([um [$box xMin]], [um [$box yMin]])"
    }
    foreach row {{0 1 2 3} {4 5 6 7}} {
        set previous ""
        foreach index $row {
            set inst [$block findInst u_part$index]
            if {$inst eq "NULL"} continue
            set box [$inst getBBox]
            if {$previous ne ""} {
                if {[$box xMin] < [$previous xMax]} { lappend wrong "u_part$index not east of its west neighbour" }
                if {[$box yMin] != [$previous yMin]} { lappend wrong "u_part$index out of line with its west neighbour" }
            }
            set previous $box
        }
    }
    item [expr {![llength $wrong]}] "partitions" [expr {[llength $wrong] ? [join $wrong {, }] : [join $placed {, }]}]

    set gaps {}
    set wide 0
    foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
        set a [$block findInst u_part$west]
        set b [$block findInst u_part$east]
        if {$a eq "NULL" || $b eq "NULL"} {
            set wide 1
            continue
        }
        set gap [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]
        lappend gaps [um $gap]
        if {$gap > 12.0 * $dbu} { set wide 1 }
    }
    item [expr {!$wide && [llength $gaps] == 6}] "channels" "[join $gaps {, }] um, limit 12 um"

    # Pins
    set groups {
        west   {row0_ row1_}
        east   {tx0_ tx1_ cr_}
    }
    foreach {edge prefixes} $groups {
        set ports [ports_named $prefixes]
        set off [pins_off_edge $ports $edge {}]
        item [expr {[llength $ports] && ![llength $off]}] "[join $prefixes {, }] pins" \
            "[expr {[llength $ports] - [llength $off]}] of [llength $ports] on the $edge edge[expr {[llength $off] ? ", not [shown $off]" : ""}]"
    }

    # The middle is taken as the central tenth of the edge, which holds the middle channel.
    set reach [expr {0.05 * [$die dx]}]
    foreach {edge names} {south {core_clk ref_clk core_rst_n ref_rst_n} north {scan_}} {
        set ports [ports_named $names]
        set off [pins_off_edge $ports $edge {}]
        set offset [pins_from_middle $ports $edge]
        item [expr {[llength $ports] && ![llength $off] && $offset <= $reach}] "[join $names {, }] pins" \
            "[llength $ports] ports, [llength $off] off the $edge edge, farthest [um $offset] um from its middle, limit [um $reach] um"
    }

    check_supply_pins {M8 M9}

    set files [concat $project_dir/flow/kedge_esp/config.mk [lsort [glob $project_dir/flow/kedge_esp/*.tcl]] \
        [lsort [glob $project_dir/flow/common/*.tcl]]]
    check_routing_layers M7 $files
    set level [$block getMaxRoutingLayer]
    item [expr {$level > 0 && [[$tech findRoutingLayer $level] getName] eq "M7"}] "routing up to M7" \
        "block routes up to [expr {$level > 0 ? [[$tech findRoutingLayer $level] getName] : "none"}]"

    # Partition chains pass straight through the top, so the count takes in 8 x 4 of them, the
    # top's own 8 and the ref_clk chain.
    check_scan 41 {scan_in scan_ref_in} {scan_out scan_ref_out}
}

# Database
set failed [catch {
    if {![info exists env(FLOORPLAN_DB)]} { error "FLOORPLAN_DB is not set" }
    if {![file exists $env(FLOORPLAN_DB)]} { error "no database $env(FLOORPLAN_DB)" }
    read_db $env(FLOORPLAN_DB)
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no block in $env(FLOORPLAN_DB)" }
    set tech [$block getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    puts "database $env(FLOORPLAN_DB), block [$block getName], die [um [$die dx]] x [um [$die dy]] um"

    switch -- [$block getName] {
        kedge_part { check_part }
        kedge_esp { check_top }
        default { error "block [$block getName] is neither kedge_part nor kedge_esp" }
    }
} message]

if {$failed} {
    puts "FAIL check: $message"
    incr failures
}
if {$failures} {
    puts "FLOORPLAN FAIL"
    exit 1
}
puts "FLOORPLAN PASS"
exit 0
