# Synthesis with clock gating

# Gate the clock of every enabled register group ahead of flop mapping.
# The stock script is sourced unchanged, and its own import of the Yosys
# commands skips a name that already exists, so this wrapper takes the call.
proc dfflibmap {args} {
  yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
