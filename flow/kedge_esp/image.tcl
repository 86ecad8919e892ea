# Picture of the placed kedge_esp
source [file dirname [info script]]/session.tcl
read_libraries SS
read_partition_views SS
read_db $top_dir/detail_place.odb

# Cells, partitions and pins, without the power grid that would cover them
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $top_dir/placed.png
