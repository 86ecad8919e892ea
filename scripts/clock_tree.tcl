# Clock insertion delay and skew of a placed or routed kedge_part at one corner
# openroad -exit -no_init -threads 4 scripts/clock_tree.tcl, with CLOCK_DB, CLOCK_CORNER (SS, TT
# or FF), CLOCK_REPORT and optionally CLOCK_LIMIT_PS (340, the partition's share) set.
source [file dirname [info script]]/../flow/common/session.tcl

set db_path $env(CLOCK_DB)
set corner $env(CLOCK_CORNER)
set report_path $env(CLOCK_REPORT)
set limit [expr {[info exists env(CLOCK_LIMIT_PS)] ? $env(CLOCK_LIMIT_PS) : 340.0}]
set sdc $project_dir/constraints/kedge_part.func.sdc

read_libraries $corner
read_db $db_path
set ::clock_tree_built 1
read_constraints $sdc
source $tech_rc
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set failures {}

# Parasitics
# A routed database is extracted with the platform's rules, a placed one estimated.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file dirname $tech_rc]/rcx_patterns.rules
    # The extraction lands in the database; the timer reads it only from a SPEF.
    write_spef [file rootname $report_path].spef
    read_spef [file rootname $report_path].spef
} else {
    estimate_parasitics -placement
}

# Structure
# The port drives the root buffer alone once a tree is built. Every gate is an ICG of drive 4
# or more, and drives register clock pins only.
set root_net [[$block findBTerm core_clk] getNet]
set root_loads [llength [$root_net getITerms]]
if {$root_loads > 4} { lappend failures "core_clk drives $root_loads pins directly: no clock tree" }
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} continue
    incr gates
    if {![regexp {^ICGx([0-9]+)} $master -> drive] || $drive < 4} {
        lappend failures "[$inst getName] is $master, under ICGx4"
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {$iterm eq [$inst findITerm GCLK]} continue
        set load [$iterm getInst]
        if {[$load findITerm SI] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
            lappend failures "[$inst getName] drives [$load getName]/[[$iterm getMTerm] getName], not a register clock pin"
        }
    }
}

# Insertion at every register and bank clock pin
# Insertion is the late arrival of the rising edge, derated as the SDC says, less the arrival at
# the clock port. Skew is the spread of the insertions.
set port_arrival [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
set sinks {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![llength [get_property $pin clocks]] || $arrival eq "" || abs($arrival) > 1e6} {
        lappend failures "[get_full_name $pin] has no clock arrival"
        continue
    }
    set gated 0
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} { set gated 1 }
    }
    lappend sinks [list [get_full_name $pin] [expr {$arrival - $port_arrival}] [get_property $pin slew_max] $gated]
}
if {[llength $sinks] == 0} { lappend failures "no register clock pin" }

set lines [list "corner $corner, $db_path, [expr {$routed ? "extracted" : "estimated"}] parasitics"]
if {[llength $sinks]} {
    set sorted [lsort -real -index 1 $sinks]
    set shortest [lindex $sorted 0]
    set longest [lindex $sorted end]
    set banks [lsearch -all -inline -glob -index 0 $sorted *u_macro/clk]
    set slews [lsort -real -index 2 $sinks]
    lappend lines \
        [format "sinks            %6d (%d banks), %d gates" [llength $sinks] [llength $banks] $gates] \
        [format "insertion max    %6.1f ps  %s" [lindex $longest 1] [lindex $longest 0]] \
        [format "insertion min    %6.1f ps  %s" [lindex $shortest 1] [lindex $shortest 0]] \
        [format "skew             %6.1f ps" [expr {[lindex $longest 1] - [lindex $shortest 1]}]] \
        [format "clock slew max   %6.1f ps  %s" [lindex $slews end 2] [lindex $slews end 0]] \
        [format "limit            %6.1f ps" $limit]
    foreach gated {0 1} label {"on the tree" "behind gates"} {
        set group [lsearch -all -inline -exact -index 3 $sorted $gated]
        if {![llength $group]} continue
        lappend lines [format "%-16s %6.1f to %.1f ps, %d sinks" $label [lindex $group 0 1] [lindex $group end 1] [llength $group]]
    }
    foreach bank $banks {
        lappend lines [format "bank             %6.1f ps  %s" [lindex $bank 1] [lindex $bank 0]]
    }
    foreach sink [lrange [lreverse $sorted] 0 4] {
        lappend lines [format "late             %6.1f ps  %s" [lindex $sink 1] [lindex $sink 0]]
    }
    if {[lindex $longest 1] > $limit} {
        lappend failures [format "insertion %.1f ps at %s is over %.1f ps" [lindex $longest 1] [lindex $longest 0] $limit]
    }
}

foreach failure $failures { lappend lines "FAIL $failure" }
lappend lines [expr {[llength $failures] ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]
set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures]} { exit 1 }
