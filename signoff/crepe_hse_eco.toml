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
except = ["u_axi_regs._5508_", "u_axi_regs._5509_", "u_axi_regs._5511_", "u_axi_regs._5512_", "u_axi_regs._5620_", "u_axi_regs._5621_", "u_axi_regs._5622_", "u_axi_regs._5624_", "u_axi_regs._5634_", "u_axi_regs._5635_", "u_axi_regs._5636_"]
reason = "release 1.3 changes the next state of four host interface registers and two reads in the sequencer and the solver by a functional ECO on release 1.1's routed database; the cells under except are gates of the four registers' old next-state logic, which drive nothing once the new cones are in, and are removed"

# ECO targets
# Set from the cones that eco/cones.py found and from the ECO's logic step,
# before the ECO's first route: 31 new cells (20 in the four host interface
# cones, 8 for the sequencer's abort_request, 3 and an inverter for the
# solver's waiting), 11 gates of the old cones that drive nothing else,
# and 101 nets routed again, the 90 nets that are new or gained or lost a
# load and the 11 nets of the removed gates. No repair buffer is expected,
# and no other cell may move or change size.
[[goal]]
figure = "cells_added"
max = 31

[[goal]]
figure = "cells_removed"
max = 11

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 101
