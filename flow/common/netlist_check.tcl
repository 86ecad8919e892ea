#!/usr/bin/env tclsh
# Cell flavours of a synthesized netlist: no SLVT view read and no SLVT or unscannable flop used

lassign $argv netlist log

set channel [open $netlist]
set text [read $channel]
close $channel

set counts [dict create]
foreach {match cell} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s} $text] {
    dict incr counts $cell
}
if {[dict size $counts] == 0} { error "$netlist: no ASAP7 cell found" }

set total 0
set flavour_counts [dict create]
foreach {cell count} $counts {
    incr total $count
    regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavour
    dict incr flavour_counts $flavour $count
}
foreach {flavour count} $flavour_counts {
    puts [format "%-4s %7d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

set failures {}
if {[dict exists $flavour_counts SL]} {
    lappend failures "[dict get $flavour_counts SL] SLVT cells in $netlist"
}
foreach {cell count} $counts {
    if {[string match DFFHQx4_* $cell]} { lappend failures "$count $cell, which has no scan twin" }
}
if {$log ne ""} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {[regexp -line {^.*SLVT.*$} $text line]} { lappend failures "SLVT view in the synthesis log: $line" }
}
if {[llength $failures]} {
    puts stderr [join $failures \n]
    exit 1
}
