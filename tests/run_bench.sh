#!/bin/sh
# usage: tests/run_bench.sh [RUN ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_OUT:-$root/build/bench}
runs=${*:-workload core_reset ring_reset ring_drop updates spacing window_errors saturation active_length step_size}
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
cd "$root" || exit 1
mkdir -p "$out"

# SRAM models as the sign-off configuration names them, the RTL in design order,
# then the clock gate cell and the testbench
macros=$(python3 -c 'import tomllib; print("\n".join(m for macro in tomllib.load(open("signoff/fde_engine.common.toml", "rb"))["macro"] for m in macro["model"]))') || exit 1
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || exit 1
{
  printf '%s\n' $macros $rtl
  echo tests/units/periph/ICGx1_ASAP7_75t_L.sv tests/units/periph/AO22x1_ASAP7_75t_L.sv
  echo "-v $cells"
  echo tb/fde_tb.sv
} >"$out/files.f"

# Verilator, as the sign-off builds and runs the testbench
if ! verilator --binary --timing -j 2 -Wno-fatal --top-module fde_tb -Mdir "$out/verilator" -o fde_tb \
    -f "$out/files.f" >"$out/verilator.log" 2>&1; then
  echo "FAIL build, see $out/verilator.log"
  exit 1
fi

# The executable prints its own lines after the testbench's last one, all starting with "- ".
verdict() {
  grep -v '^- ' "$1" | tail -n 1
}

failed=0
total=0
for run in $runs; do
  start=$(date +%s%N)
  "$out/verilator/fde_tb" "+test=$run" +period_ns=1.0 >"$out/$run.log" 2>&1
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  total=$((total + milliseconds))
  if [ "$(verdict "$out/$run.log")" = "BENCH PASS" ]; then
    echo "PASS $run ($milliseconds ms)"
  else
    echo "FAIL $run ($milliseconds ms), see $out/$run.log"
    grep -m 3 '^ERROR' "$out/$run.log"
    failed=1
  fi
done
echo "runs together: $total ms"

# four-state runs in the simulator
"$root/tools/bench_sim.sh" "$out/files.f" $runs || failed=1

exit $failed
