#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/.."

spec=doc/plan.rst
design=design.json
netlist=
out=build/crepe_hse/reset_sim
while [ $# -gt 0 ]; do
  case "$1" in
    --spec) spec=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--spec FILE] [--design FILE] [--netlist FILE] [--out DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "reset_sim: FAIL $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
[ -f "$spec" ] || fail "no specification $spec"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"
ls $cells/asap7sc7p5t_*_RVT_TT_*.v >/dev/null || fail "no cell models in $cells"
mkdir -p "$out"

# Read the minimum reset lengths from the Resets table
# Each row names a port and ends in its length in clk_in cycles.
read -r core_cycles h_cycles q_cycles < <(awk '
  /^[-=~][-=~][-=~]+$/ { inside = (previous == "Resets") }
  { previous = $0 }
  inside && match($0, /^ *\* - ``rst_[a-z]+_n``/) { port = substr($0, RSTART, RLENGTH); gsub(/[ *`-]/, "", port) }
  inside && port != "" && match($0, /- [0-9]+ clk_in cycles?$/) {
    split(substr($0, RSTART + 2), words, " ")
    cycles[port] = words[1]
    port = ""
  }
  END { print cycles["rst_core_n"], cycles["rst_h_n"], cycles["rst_q_n"] }' "$spec")
[ -n "${q_cycles:-}" ] || fail "no minimum length for every reset in the Resets section of $spec"
echo "reset_sim: minimum lengths from $spec: rst_core_n $core_cycles, rst_h_n $h_cycles, rst_q_n $q_cycles clk_in cycles"

# Copy the kit models for each threshold flavour
# The copies give every flop and latch output 20 ps, so that no register
# samples a value launched on the same clock edge through a zero-delay tree.
for flavour in R L SL; do
  for file in $cells/asap7sc7p5t_*_RVT_TT_*.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.02) (\2, /' "$file"
  done > "$out/cells_$flavour.v"

  # Add empty models of the physical cells
  # A routed netlist lists fillers and taps, which have no logic and no model.
  for cell in FILLER FILLERxp5 TAPCELL; do
    echo "module ${cell}_ASAP7_75t_$flavour (); endmodule"
  done >> "$out/cells_$flavour.v"
done

# Build the simulations
[ -f "$design" ] || fail "no design description $design"
readarray -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
builds=(rtl)
echo "reset_sim: building on the RTL"
iverilog -g2012 -s reset_sim_tb -o "$out/rtl.vvp" scripts/reset_sim.sv "${rtl[@]}" rtl/models/*.sv \
  $cells/asap7sc7p5t_*_RVT_TT_*.v 2> "$out/rtl_build.log" || { cat "$out/rtl_build.log"; fail "RTL build"; }
if [ -n "$netlist" ]; then
  echo "reset_sim: building on $netlist"
  iverilog -g2012 -s reset_sim_tb -o "$out/netlist.vvp" scripts/reset_sim.sv "$netlist" rtl/models/*.sv \
    "$out"/cells_{R,L,SL}.v 2> "$out/netlist_build.log" || { cat "$out/netlist_build.log"; fail "netlist build"; }
  builds+=(netlist)
fi

# Run every scenario from an unknown start
failed=0
for build in "${builds[@]}"; do
  for scenario in core together h q; do
    log=$out/${build}_$scenario.log
    start=$SECONDS
    timeout 900 vvp -n "$out/$build.vvp" +scenario=$scenario +core_cycles=$core_cycles \
      +h_cycles=$h_cycles +q_cycles=$q_cycles > "$log" 2>&1 || true
    grep '^reset_sim:' "$log" | sed "s/^reset_sim:/reset_sim: $build/"
    if grep -q "^reset_sim: PASS scenario $scenario:" "$log" && ! grep -q "FAIL" "$log"; then
      echo "reset_sim: $build $scenario passed in $((SECONDS - start)) s"
    else
      echo "reset_sim: $build $scenario FAILED, see $log"
      failed=$((failed + 1))
    fi
  done
done

if [ $failed -ne 0 ]; then
  fail "$failed of $((${#builds[@]} * 4)) runs"
fi
echo "reset_sim: PASS all $((${#builds[@]} * 4)) runs (${builds[*]})"
