# A hand-off SDC must read on the hand-off netlist without a warning
source [file dirname [info script]]/session.tcl

read_libraries SS
read_block_libraries SS
foreach lef $tech_lefs { read_lef $lef }
foreach folder $blocks { read_lef $folder/[file tail $folder].lef }
read_verilog $env(VIEW_NETLIST)
link_design $design

read_constraints $env(VIEW_CHECK_SDC)
puts "SDC PASS $env(VIEW_CHECK_SDC) on $env(VIEW_NETLIST)"
