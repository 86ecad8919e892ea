# kedge_part row cuts around the banks, end caps and well taps
source [file dirname [info script]]/../common/session.tcl
set part_dir $env(PART_DIR)
open_stage $part_dir/pins.odb $project_dir/constraints/kedge_part.func.sdc

# Rows stop 1.08 um (20 sites, 4 rows) short of each bank, which is the banks' keep-out for
# cells. A tap every 25 um of each row, staggered between rows, keeps every cell well within
# the kit's 30 um of a tap on both wells. Rows beside the banks get one at each end.
tapcell -distance 25 -tapcell_master $tech_tap -endcap_master $tech_tap \
    -halo_width_x 1.08 -halo_width_y 1.08

save_stage $part_dir/taps.odb
