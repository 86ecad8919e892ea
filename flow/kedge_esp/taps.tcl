# kedge_esp end caps and well taps
source [file dirname [info script]]/session.tcl
open_top_stage $top_dir/pdn.odb

# The spine's rows already stop short of the partitions, so no halo is cut here. A tap every
# 25 um of each row, staggered between rows, keeps every cell within the kit's 30 um.
tapcell -distance 25 -tapcell_master $tech_tap -endcap_master $tech_tap

save_stage $top_dir/taps.odb
