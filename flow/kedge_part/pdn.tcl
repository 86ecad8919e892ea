# kedge_part power grid, M1 to M6, with the supply pins on M6
source [file dirname [info script]]/../common/session.tcl
set part_dir $env(PART_DIR)
open_stage $part_dir/taps.odb $project_dir/constraints/kedge_part.func.sdc

# Supplies
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# Rails on M1 and M2 under every row, M5 straps upright and M6 straps across. The M6 straps run
# to the die edge and are the partition's supply pins, so the top can join them from M7
# anywhere over the partition. The M5 straps stand 2.7 um apart, half the platform's pitch,
# because the thin rails between them set most of the drop against the partition's 0.5% share.
define_pdn_grid -name cells -voltage_domains CORE -pins M6
add_pdn_stripe -grid cells -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cells -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cells -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid cells -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid cells -layers {M1 M2}
add_pdn_connect -grid cells -layers {M2 M5}
add_pdn_connect -grid cells -layers {M5 M6}

# Bank grid
# The banks' supply pins are horizontal M4 bars across their full width. Dense M5 straps over
# each bank take its 4 mW from those bars up to the M6 straps.
define_pdn_grid -name banks -macro -cells $tech_macro -orient R0 -halo {1.08 1.08 1.08 1.08} \
    -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

save_stage $part_dir/pdn.odb
