# Taps

read_db $::env(DESIGN_DIR)/2_1_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

# Cut the rows around the SRAMs and place taps and end caps
# The kit allows 30 um from any cell to a tap; 25 leaves room for rows
# that end at a keep-out.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

write_db $design_dir/2_2_taps.odb
