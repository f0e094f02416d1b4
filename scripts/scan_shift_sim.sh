#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=build/crepe_hse/6_final.v
chains=
out=build/crepe_hse/scan_shift_sim
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--chains FILE] [--out DIR]" >&2; exit 2 ;;
  esac
done
chains=${chains:-build/crepe_hse/reports/scan_chains.txt}

fail() {
  echo "scan_shift_sim: FAIL $*"
  exit 1
}

# Check the tools and inputs
for tool in verilator make timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain report $chains"
ls $cells/asap7sc7p5t_*_RVT_TT_*.v $cells/empty.v >/dev/null || fail "no cell models in $cells"
mkdir -p "$out"

# Read each chain's length and inversion parity
# A row is: chain, length, inversion count and parity, latches, domains, ends.
plusargs=$(awk '
  $1 == "chain" && $2 == "length" { header = 1; next }
  header && $1 ~ /^[0-9]+$/ {
    if ($4 != "odd" && $4 != "even") { print "bad parity in: " $0 > "/dev/stderr"; exit 1 }
    printf "+length%d=%d +inverted%d=%d ", $1, $2, $1, $4 == "odd"
    count++
  }
  END { if (!header || count != 8) { print "expected 8 chains, read " count + 0 > "/dev/stderr"; exit 1 } }' "$chains") \
  || fail "cannot read the chains from $chains"
echo "scan_shift_sim: chains from $chains: $plusargs"

# Copy the kit's gate models for each threshold flavour
# Verilator reads no UDP table, so the copies drop the kit's UDP definitions
# and the sequential cells come from the project's own models.
for flavour in R L SL; do
  for file in $cells/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_*.v $cells/empty.v scripts/scan_shift_sim_cells.v; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file"
  done > "$out/cells_$flavour.v"
done

# Build
echo "scan_shift_sim: building on $netlist"
start=$SECONDS
rm -rf "$out/obj"
timeout 1800 verilator --binary --timing -j 4 -O1 --top-module scan_shift_sim_tb -Mdir "$out/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --timescale 1ps/1ps \
  -CFLAGS -O1 scripts/scan_shift_sim.sv "$netlist" rtl/models/*.sv "$out"/cells_{R,L,SL}.v \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; fail "build, see $out/build.log"; }
echo "scan_shift_sim: built in $((SECONDS - start)) s"

# Shift
start=$SECONDS
timeout 600 "$out/obj/Vscan_shift_sim_tb" $plusargs 2>&1 | tee "$out/run.log" || true
echo "scan_shift_sim: ran in $((SECONDS - start)) s"
grep -q '^scan_shift_sim: PASS' "$out/run.log" && ! grep -q 'FAIL' "$out/run.log" || fail "see $out/run.log"
