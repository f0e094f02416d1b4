# Stage setup

set platform $::env(PLATFORM_DIR)
set design_dir $::env(DESIGN_DIR)

# Read the slow corner in every flavour
foreach flavour {L R SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# Apply the design settings once a database is loaded
if {[ord::get_db_block] ne "NULL"} {
  set_dont_use $::env(DONT_USE_CELLS)
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}
