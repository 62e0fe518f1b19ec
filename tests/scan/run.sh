#!/usr/bin/env bash
# Scan shift simulation of a netlist: run.sh NETLIST CHAIN_REPORT OUT_DIR
set -euo pipefail

netlist=$(realpath "$1")
report=$(realpath "$2")
out=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"

"$root/tests/scan/cell_models.sh" "$out" "$netlist"

# Chain lengths from the stitching report; together they must hold every scan flop of the netlist.
lengths=()
while read -r word chain clock count rest; do
  [ "$word" = chain ] && lengths[$chain]=$count
done < "$report"
if [ "${#lengths[@]}" -ne 8 ]; then
  echo "SCAN FAIL: $report lists ${#lengths[@]} chains, not 8"
  exit 1
fi
total=0
arguments=()
for chain in 0 1 2 3 4 5 6 7; do
  total=$((total + lengths[chain]))
  arguments+=("+length$chain=${lengths[chain]}")
done
flops=$(grep -c -E '^\s*SDFH' "$netlist")
# Flops whose clock a TIELO holds low (unused spare flops) are on no chain.
tied=$(python3 -c 'import sys; sys.path.insert(0, sys.argv[1]); import netlist; module = netlist.read(sys.argv[2])[0]["tge"];
tied = netlist.tied_clock_flops(module); print(sum(cell.master.startswith("SDFH") and cell.name in tied for cell in module.instances))' \
  "$root/tests/scan" "$netlist") \
  || { echo "SCAN FAIL: the netlist could not be read"; exit 1; }
if [ "$total" -ne "$((flops - tied))" ]; then
  echo "SCAN FAIL: the chains hold $total flops, the netlist $flops of which $tied with their clock tied low"
  exit 1
fi
echo "scan: $total flops on the chains, $tied more with their clock tied low"

verilator --binary --timing -j "${SCAN_JOBS:-8}" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module scan_tb \
  --Mdir "$out/obj" -o scan_sim "$root/tests/scan/scan_tb.sv" "$netlist" "$out/cells.v" "$out/clock_gates.v" \
  "$root"/tb/macros/*.v > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SCAN FAIL: the simulation did not build"; exit 1; }
"$out/obj/scan_sim" "${arguments[@]}" | tee "$out/scan.log"
grep -q "^SCAN PASS" "$out/scan.log"
