# Hand-off SDC of one mode, resolved on the final layout
source [file dirname [info script]]/session.tcl
set source_dir $env(VIEW_SOURCE)
set view_dir $env(VIEW_DIR)
set sdc $env(VIEW_SDC)

# The reference register is picked at every corner at once, as the one nearest the mean arrival
# at all of them.
open_final $source_dir $tech_corners
set ::clock_tree_built 1
set ::timing_corners $tech_corners
read_constraints $sdc

# Port delays
# The project's SDC takes its reference register from the sign-off helper while it is read. The
# hand-off copy names the register that the helper picked here, so it reads in any timer.
set channel [open $sdc]
set text [read $channel]
close $channel
foreach {call clock} [regexp -all -inline {\[at_mean_arrival ([^]\s]+)\]} $text] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} { error "$clock reaches no register through a built tree" }
    set pin [get_full_name [lindex $words 3]]
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins [list $pin]\]\]"] $text]
    puts "$clock: port delays from $pin"
}

# The neighbours' offsets are worked out from our own mean arrival as the SDC is read. The copy
# keeps the values found here at all three corners.
source [file dirname [info script]]/sdc_offsets.tcl
if {[info exists ::input_offset]} {
    if {[catch {offsets_as_numbers $text $::input_offset $::output_offset} result]} { error "$sdc: $result" }
    set text $result
    puts [format "port delays moved by %.1f ps on inputs and %.1f ps on output hold" $::input_offset $::output_offset]
}

set propagated "# The clock trees are built, so the clocks are propagated.\nset_propagated_clock \[all_clocks\]"
if {[regsub -all -line {^source /opt/signoff/sdc\.tcl$} $text $propagated text] != 1} {
    error "$sdc does not source the sign-off helper exactly once"
}
if {[regexp -line {^[^#]*(signoff|mean_arrival|clock_arrival).*$} $text line]} {
    error "the hand-off SDC still needs the sign-off helper: $line"
}

set header "# Hand-off copy written by flow/views/sdc.tcl from $sdc on the final layout\nset_units -time ps -capacitance fF\n\n"
set channel [open $view_dir/[file tail $sdc].tmp w]
puts -nonewline $channel $header$text
close $channel
