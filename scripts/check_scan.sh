#!/bin/sh
# usage: scripts/check_scan.sh NETLIST CHAINS CELLS OUT
set -u

netlist=$1
chains=$2
cells=$3
out=$4
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
mkdir -p "$out"

for file in "$netlist" "$chains" "$cells"; do
  if [ ! -s "$file" ]; then
    echo "FAIL scan: $file is missing or empty"
    exit 1
  fi
done

printf '%s\n' "$cells" rtl/macros/*.sv "$netlist" tests/scan/scan_tb.sv >"$out/files.f"
start=$(date +%s)
tools/check_sim.sh "$out/files.f" scan_tb "$out/scan.log" "+chains=$chains"
status=$?
seconds=$(($(date +%s) - start))

grep -E '^(chain [0-9]+|macro clock|ERROR)' "$out/scan.log"
if [ $status -ne 0 ] || [ "$(tail -n 1 "$out/scan.log")" != "SCAN PASS" ]; then
  echo "FAIL scan shift of $netlist (exit $status, $seconds s), see $out/scan.log"
  exit 1
fi
echo "PASS scan shift of $netlist through $(grep -c . "$chains") chains, with every SRAM macro clock running ($seconds s)"
