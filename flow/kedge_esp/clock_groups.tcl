# kedge_esp clock groups: the trunk's buffers, the groups below the taps and their balance

proc clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

# The timer's name of a pin drops the database's escapes.
proc sta_pin_name {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The middle of a partition view's clock tree delays, from its pin to its earliest and latest
# registers. The top's groups are balanced to it, so that they fall inside the partitions'
# window of arrivals rather than at its late end.
proc view_tree_delay {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach kind {min max} {
        set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
        if {![regexp $pattern $text -> delay($kind)]} { error "no ${kind}_clock_tree_path in $path" }
    }
    return [expr {($delay(min) + $delay(max)) / 2.0}]
}

# Register clock pins and partition clock pins below a net, through the tree's buffers and
# the clock gates
proc clock_sinks_below {net} {
    set sinks {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$master eq "kedge_part"} {
                    lappend sinks [sta_pin_name $iterm]
                } elseif {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                    set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                    if {[$out getNet] ne "NULL"} { lappend next [$out getNet] }
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks [sta_pin_name $iterm]
                }
            }
        }
        set frontier $next
    }
    return $sinks
}

# The groups of a built tree, from the trunk's names: each tap drives its column's two
# partitions (parts), and one buffer for its clock gates and one for its ungated registers.
proc tree_groups {} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach column {0 1 2 3} {
        set pins {}
        foreach part [list u_part$column u_part[expr {$column + 4}]] { lappend pins $part/core_clk }
        dict set groups core_clk_parts$column [dict create net [[[$block findInst core_clk_tap$column] findITerm Y] getNet] \
            column $column kind parts pins $pins]
        foreach kind {gates registers} {
            set name core_clk_${kind}$column
            set net [[[$block findInst $name] findITerm Y] getNet]
            dict set groups $name [dict create net $net column $column kind $kind pins [clock_sinks_below $net]]
        }
    }
    dict for {name group} $groups {
        if {![llength [dict get $group pins]]} { error "clock group $name has no sink" }
    }
    return $groups
}

# {group {mean min max}} at SS from the clock port, on the parasitics already estimated. A
# partition's registers are taken as clocked at its pin's arrival plus view_delay.
proc group_arrivals {groups view_delay} {
    set port_arrival [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
    set arrival_of [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        dict set arrival_of [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    foreach part [get_cells -filter "ref_name == kedge_part"] {
        set pin [get_pins [get_full_name $part]/core_clk]
        dict set arrival_of [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] + $view_delay}]
    }
    set found {}
    dict for {name group} $groups {
        set arrivals {}
        foreach pin [dict get $group pins] {
            if {![dict exists $arrival_of $pin]} { error "no clock arrival at $pin" }
            lappend arrivals [expr {[dict get $arrival_of $pin] - $port_arrival}]
        }
        set mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
        dict set found $name [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    return $found
}

# Delay buffers NAME_delayN ahead of the buffer NAME, or taken out again
proc delay_count {name} {
    set block [ord::get_db_block]
    set count 0
    while {[$block findInst ${name}_delay[expr {$count + 1}]] ne "NULL"} { incr count }
    return $count
}

proc add_group_delay {name count master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set driver [[$block findInst $name] findITerm A]
    set box [[$block findInst $name] getBBox]
    set index [delay_count $name]
    for {set added 0} {$added < $count} {incr added} {
        set previous [$driver getNet]
        $driver disconnect
        incr index
        set net [clock_buffer ${name}_delay$index $master $previous [$box xMin] [$box yMin]]
        $driver connect $net
    }
}

# The last delay buffer added is the one nearest the group's buffer.
proc remove_group_delay {name count} {
    set block [ord::get_db_block]
    set driver [[$block findInst $name] findITerm A]
    for {set removed 0} {$removed < $count} {incr removed} {
        set index [delay_count $name]
        if {$index == 0} break
        set delay [$block findInst ${name}_delay$index]
        set input [[$delay findITerm A] getNet]
        set output [[$delay findITerm Y] getNet]
        $driver disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        $driver connect $input
    }
}

proc report_groups {channel title arrivals} {
    puts $channel $title
    dict for {name values} $arrivals {
        lassign $values mean low high
        puts $channel [format "  %-24s mean %6.1f ps, %6.1f to %6.1f ps" $name $mean $low $high]
    }
}

proc group_spread {arrivals} {
    set means [lmap {name values} $arrivals { lindex $values 0 }]
    return [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
}

# Rounds of delay buffers that bring the mean arrival of every group of clock gates or ungated
# registers to the latest partition column's. A group that comes late loses delay buffers that
# an earlier round gave it, if it has any. The scripts estimate the parasitics, open the layout
# for edits and legalize after them. The first round moves each group by one buffer at most and
# measures its delay.
# A delay ahead of a tap would move a column's partitions too, but one costs about 40 ps on the
# global route's estimate, against the 5 ps that the repeated trunk's halves differ by there,
# and groups below the tap that are later than its partitions would follow it; the taps are
# left alone.
proc balance_groups {groups view_delay delay_master channel estimate open close} {
    set step 25.0
    for {set round 1} {$round <= 4} {incr round} {
        uplevel #0 $estimate
        set arrivals [group_arrivals $groups $view_delay]
        report_groups $channel "before round $round" $arrivals
        set target [tcl::mathfunc::max {*}[lmap column {0 1 2 3} {
            lindex [dict get $arrivals core_clk_parts$column] 0
        }]]
        set changes [dict create]
        dict for {name values} $arrivals {
            if {[dict get $groups $name kind] eq "parts"} continue
            set count [expr {int(floor(($target - [lindex $values 0]) / $step + 0.5))}]
            if {$round == 1} { set count [expr {max(-1, min($count, 1))}] }
            if {$count < 0} { set count [expr {-min(-$count, [delay_count $name])}] }
            if {$count != 0} { dict set changes $name $count }
        }
        puts $channel [format "round %d, target %.1f ps: %s" $round $target \
            [join [lmap {name count} $changes { format {%s %+d} $name $count }] {, }]]
        if {![dict size $changes]} break
        uplevel #0 $open
        dict for {name count} $changes {
            if {$count > 0} { add_group_delay $name $count $delay_master }
            if {$count < 0} { remove_group_delay $name [expr {-$count}] }
        }
        uplevel #0 $close
        if {$round == 1} {
            # One buffer's delay, from the groups that took one
            uplevel #0 $estimate
            set after [group_arrivals $groups $view_delay]
            set moved {}
            dict for {name count} $changes {
                if {$count == 1} {
                    lappend moved [expr {[lindex [dict get $after $name] 0] - [lindex [dict get $arrivals $name] 0]}]
                }
            }
            if {[llength $moved]} { set step [expr {[::tcl::mathop::+ {*}$moved] / double([llength $moved])}] }
            puts $channel [format "one delay buffer: %.1f ps" $step]
        }
    }
    uplevel #0 $estimate
    set arrivals [group_arrivals $groups $view_delay]
    report_groups $channel "balanced" $arrivals
    return $arrivals
}

proc report_trunk {channel} {
    set port_arrival [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
    puts $channel "trunk"
    set pins {core_clk_root/A core_clk_root/Y core_clk_west_repeater/Y core_clk_east_repeater/Y core_clk_west/Y
              core_clk_east/Y}
    foreach column {0 1 2 3} { lappend pins core_clk_tap$column/Y }
    foreach part {0 1 2 3 4 5 6 7} { lappend pins u_part$part/core_clk }
    foreach pin $pins {
        puts $channel [format "  %-20s %6.1f ps, slew %5.1f ps" $pin \
            [expr {[get_property [get_pins $pin] arrival_max_rise] - $port_arrival}] [get_property [get_pins $pin] slew_max]]
    }
}

# Sinks that the tree builder hung on a buffer far from them
# In the fourth pass u_slot3/read_pointer[1] hung on a leaf net whose other registers stood
# 92 um away, and its clock pin broke the slew limit at sign-off; in the fifth pass nine sinks
# stood over 40 um from their driver right after clock_tree_synthesis. Each clock pin more than
# limit_um from its driver moves to the nearest buffer of the same tree that drives sinks.
proc mend_far_sinks {roots limit_um channel} {
    set block [ord::get_db_block]
    set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach root $roots {
        set drivers {}
        set far {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match clkbuf_* $name] || ![string match *_$root $name]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL"} continue
            lassign [$inst getLocation] bx by
            set leaf 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
                set leaf 1
                lassign [[$iterm getInst] getLocation] x y
                if {abs($x - $bx) + abs($y - $by) > $limit} { lappend far $iterm }
            }
            if {$leaf} { lappend drivers [list $inst $net $bx $by] }
        }
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            set best_distance 0
            foreach entry $drivers {
                lassign $entry inst net bx by
                set distance [expr {abs($x - $bx) + abs($y - $by)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $entry
                    set best_distance $distance
                }
            }
            set old [[$iterm getNet] getName]
            if {[lindex $best 1] eq [$iterm getNet]} continue
            $iterm disconnect
            $iterm connect [lindex $best 1]
            incr moved
            puts $channel [format "  %s: %s -> %s, now %.1f um from its driver" [sta_pin_name $iterm] $old \
                [[lindex $best 1] getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        }
    }
    puts $channel "far sinks moved: $moved"
    return $moved
}
