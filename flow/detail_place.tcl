# Detailed placement

read_db $::env(DESIGN_DIR)/global_place.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc constraints/crepe_hse_flow.sdc

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

write_db $design_dir/detail_place.odb
