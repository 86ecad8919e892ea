# Liberty of a level at one corner, from its final layout and extracted parasitics
source [file dirname [info script]]/session.tcl
set source_dir $env(VIEW_SOURCE)
set view_dir $env(VIEW_DIR)
set corner $env(VIEW_CORNER)

# One corner in each session. With several loaded, every view gets the slow corner's clock to
# output, which hides hold misses at the level above.
if {[llength $corner] != 1 || $corner ni $tech_corners} {
    error "VIEW_CORNER must name one of $tech_corners, not '$corner'"
}
open_final $source_dir $corner

# The view must not carry the driving cell of the ports: write_timing_model counts it into every
# arc, the clock port's too (about 25 ps), and the level above times its own drivers. The SDC's
# set_driving_cell commands are skipped while it is read, and counted.
set ::clock_tree_built 1
set ::timing_corners [list $corner]
set skipped_drivers 0
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} { incr ::skipped_drivers }
set failed [catch {read_constraints $env(VIEW_SDC)} message]
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
if {$failed} { error $message }
puts "view $corner: $skipped_drivers set_driving_cell commands of the SDC skipped"

set path $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $path.tmp

# Supply pins
# write_timing_model gives the supply ports plain input pins, which a timer would take for
# unconnected signal inputs. They are rewritten as pg_pin groups on the library's voltage.
set channel [open $path.tmp]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text line voltage]} { error "$path.tmp: no nom_voltage" }
set voltages {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    regsub -all {\W} $name {\\&} quoted
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pg_pin [format {
\1pg_pin("%s") {
\1  voltage_name : %s;
\1  pg_type : %s;
\1}} $name $name $pg_type]
    if {[regsub [format {\n([ \t]*)pin\("%s"\) \{[^{}]*\}} $quoted] $text $pg_pin text] != 1} {
        error "$path.tmp: no pin $name to turn into a pg_pin"
    }
    append voltages "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
}
set text [string map [list $line "$line\n$voltages"] $text]
set channel [open $path.tmp w]
puts -nonewline $channel $text
close $channel

check_view --design $design --netlist $source_dir/final.v --liberty $path.tmp
keep_view $path
