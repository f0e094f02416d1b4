include = "signoff/crepe_hse.common.toml"
design = "eco/design.json"

[vars]
stage = "6_final"

[files]
synth = "build/eco/crepe_hse/1_synth.v"
odb = "build/eco/crepe_hse/$stage.odb"
gds = "build/eco/crepe_hse/6_final.gds"

# Release 1.1's routed database
[frozen]
start = "build/crepe_hse/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_axi_regs._5621_", "u_axi_regs._5622_", "u_axi_regs._5624_", "u_axi_regs._5634_", "u_axi_regs._5635_", "u_axi_regs._5636_"]
reason = "release 1.2 changes two registers of the host interface by a functional ECO on release 1.1's routed database; the cells under except are the gates of the two registers' old next-state logic, which drive nothing once the new cones are in, and are removed"

# ECO targets
# Set from the cones that eco/cones.py found before the first ECO run: two
# registers with a new next state, 13 cells in their new cones, 6 gates of
# the old cones that drive nothing else, and 44 nets that are new or gained
# or lost a load. No repair buffer was expected, and no other cell may move
# or change size.
[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 44
