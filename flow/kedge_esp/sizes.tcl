# kedge_esp floorplan sizes, derived from the partition's outline

# The spine's height comes from its busiest cut, at the centre: about 680 west-to-east signals
# were planned, against about 730 at half of the M4 and M6 tracks of 48 um (the fifth pass
# carried 1,773, doc/plan.rst). The channels between
# partitions may be 12 um at most, and hold the clock, reset and test pins at the middle of the
# south and north edges. They are drawn at 11.9 um, since place_macro's snap to the track grid
# can widen one by a few nm. Rows stop 1.62 um (6 rows) short of each partition, which keeps
# the cells clear of the partitions' pins.
set spine_height 48.0
set channel_limit 12.0
set channel 11.9
set row_halo 1.62

set part_master [[ord::get_db] findMaster kedge_part]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]

set site_width 0.054
set row_height 0.27
set margin [expr {ceil(2.0 / $site_width - 1e-9) * $site_width}]

# With the 140 x 144.3 um partition: 4 x 140 + 3 x 11.9 + 2 x 2.052 = 599.8 um wide, and
# 2 x 144.3 + 48 = 336.6 um deep, 336.69 um on the row grid.
set die_width [expr {4 * $part_width + 3 * $channel + 2 * $margin}]
set die_width [expr {ceil($die_width / $site_width - 1e-9) * $site_width}]
set die_height [expr {2 * $part_height + $spine_height}]
set die_height [expr {ceil($die_height / $row_height - 1e-9) * $row_height}]

# Spine between the two rows of partitions
set spine_bottom $part_height
set spine_top [expr {$die_height - $part_height}]
set rows_bottom [expr {$spine_bottom + $row_halo}]
set rows_top [expr {$spine_top - $row_halo}]

proc column_x {column} {
    global margin part_width channel
    return [expr {$margin + $column * ($part_width + $channel)}]
}
