# Clock cell threshold
# Every cell on a clock path, from the clk_in and scan_clk pin buffers
# through the clock mux, the divider gates and every tree level to the leaf
# drivers, and the root register chain and the forwarded clock chains, is
# taken from the SLVT libraries. At SS the SLVT buffers, enable gates and the
# AO22 mux are 15% to 20% faster than their LVT twins at the trees' slews and
# loads, and cell delay is about 82% of the latest core register's clock
# arrival at SS in pass8.
# All clocks use the one threshold, so the divided trees keep tracking the
# core tree at both corners. The tree adds about 2,000 SLVT cells to the
# 25% share that the specification allows.
proc clock_cell {name} {
  return ${name}_ASAP7_75t_SL
}
