# Picture of the placed kedge_part
source [file dirname [info script]]/../common/session.tcl
set part_dir $env(PART_DIR)
read_libraries SS
read_db $part_dir/detail_place.odb

# Cells, banks and pins, without the power grid that would cover them
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $part_dir/placed.png
