#!/bin/sh
# Shifts pseudo-random patterns with capture cycles between them through every scan chain of a placed or
# routed database in Icarus, and checks that no SRAM macro is selected in shift.
set -eu
odb=${1:-build/flow/results/asap7/hae/base/6_final.odb}
chains=${2:-build/flow/results/asap7/hae/base/scan_chains.txt}
netlist=${3:-}
work=${SCAN_WORK:-build/scan}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# NETLIST
# A netlist given as the third argument is simulated instead of the one written from the database.
if [ -z "$netlist" ]; then
  netlist=$work/netlist.v
  cat > "$work/write_netlist.tcl" <<TCL
read_db $odb
write_verilog $netlist
TCL
  openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
fi

# CELL MODELS
# The kit ships its cell models for RVT names only; the LVT and SLVT cells share their function.
for flavour in L SL; do
  cat "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$work/cells_$flavour.v"
done

# CHAIN LENGTHS
awk '$1 == "chain" { length_of[$2] = $4; if ($2 + 1 > count) count = $2 + 1 }
     END { for (chain = 0; chain < 32; chain++) printf "%08x\n", length_of[chain] + 0 }' "$chains" > "$work/chains.hex"

# SIMULATION
iverilog -g2012 -o "$work/scan_flush.vvp" -s scan_flush_tb "$netlist" "$work/cells_L.v" "$work/cells_SL.v" \
  tb/hae_macro_check.sv tb/fakeram_256x64.sv tb/fakeram7_256x32.sv tests/scan/scan_flush_tb.sv > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  exit 1
}
# SCAN_ACTIVITY names a VCD file for the switching activity of the shift and capture window.
vvp -n "$work/scan_flush.vvp" +chains="$work/chains.hex" ${SCAN_ACTIVITY:+"+activity=$SCAN_ACTIVITY"} \
  > "$work/scan_flush.log" 2>&1
grep "^SCAN" "$work/scan_flush.log" | tail -n 5
grep -q "^SCAN PASS" "$work/scan_flush.log"
