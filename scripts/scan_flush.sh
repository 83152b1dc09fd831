#!/bin/sh
# Flushes a pseudo-random pattern through every scan chain of a placed or routed database in Icarus.
set -eu
odb=${1:-build/flow/results/asap7/hae/base/6_final.odb}
chains=${2:-build/flow/results/asap7/hae/base/scan_chains.txt}
work=${SCAN_WORK:-build/scan}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# NETLIST
cat > "$work/write_netlist.tcl" <<TCL
read_db $odb
write_verilog $work/netlist.v
TCL
openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1

# CELL MODELS
# The kit ships its cell models for RVT names only; the LVT and SLVT cells share their function.
for flavour in L SL; do
  cat "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$work/cells_$flavour.v"
done

# CHAIN LENGTHS
awk '$1 == "chain" { length_of[$2] = $4; if ($2 + 1 > count) count = $2 + 1 }
     END { for (chain = 0; chain < 32; chain++) printf "%08x\n", length_of[chain] + 0 }' "$chains" > "$work/chains.hex"

# SIMULATION
iverilog -g2012 -o "$work/scan_flush.vvp" -s scan_flush_tb "$work/netlist.v" "$work/cells_L.v" "$work/cells_SL.v" \
  tb/fakeram_256x64.sv tb/fakeram7_256x32.sv tests/scan/scan_flush_tb.sv > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  exit 1
}
vvp -n "$work/scan_flush.vvp" +chains="$work/chains.hex" > "$work/scan_flush.log" 2>&1
grep "^SCAN" "$work/scan_flush.log" | tail -n 5
grep -q "^SCAN PASS" "$work/scan_flush.log"
