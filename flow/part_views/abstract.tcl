# kedge_part abstract LEF for the top, from the partition's database
source [file dirname [info script]]/../common/session.tcl
set view_dir $env(VIEW_DIR)

read_db $env(PART_DB)

# Every layer that the partition uses (M1 to M6) is blocked whole, apart from the pins, so
# the top routes over it on M7 alone.
write_abstract_lef -bloat_occupied_layers $view_dir/kedge_part.lef.tmp
file rename -force $view_dir/kedge_part.lef.tmp $view_dir/kedge_part.lef
