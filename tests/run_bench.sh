#!/bin/sh
# usage: tests/run_bench.sh [RUN ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_OUT:-$root/build/bench}
runs=${*:-workload core_reset ring_reset ring_drop updates spacing window_errors saturation active_length step_size restart restart_requests}
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
cd "$root" || exit 1
mkdir -p "$out/gate"

# SRAM models as the sign-off configuration names them, the RTL in design order,
# then the clock gate cell and the testbench; the gate bench adds its checkers
macros=$(python3 -c 'import tomllib; print("\n".join(m for macro in tomllib.load(open("signoff/fde_engine.common.toml", "rb"))["macro"] for m in macro["model"]))') || exit 1
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || exit 1
bench=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))') || exit 1
gate=$(python3 -c 'import tomllib; print("\n".join(tomllib.load(open("signoff/fde_engine.toml", "rb"))["extra_bench"][0]["files"]))') || exit 1
for folder in "$out" "$out/gate"; do
  {
    printf '%s\n' $macros $rtl
    echo tests/units/periph/ICGx1_ASAP7_75t_L.sv tests/units/periph/AO22x1_ASAP7_75t_L.sv
    echo tests/units/periph/TIELOx1_ASAP7_75t_L.sv tests/units/periph/TIEHIx1_ASAP7_75t_L.sv tests/units/periph/BUFx2_ASAP7_75t_L.sv
    echo "-v $cells"
    if [ "$folder" = "$out" ]; then printf '%s\n' $bench; else printf '%s\n' $gate; fi
  } >"$folder/files.f"
done

# The executable prints its own lines after the testbench's last one, all starting with "- ".
verdict() {
  grep -v '^- ' "$1" | tail -n 1
}

failed=0
for folder in "$out" "$out/gate"; do
  label=
  if [ "$folder" != "$out" ]; then
    label="gate "
    echo "gate bench: the testbench with the checkers of datapath_clk and the SRAM clocks"
  fi

  # Verilator, as the sign-off builds and runs the testbench
  if ! verilator --binary --timing -j 2 -Wno-fatal --top-module fde_tb -Mdir "$folder/verilator" -o fde_tb \
      -f "$folder/files.f" >"$folder/verilator.log" 2>&1; then
    echo "FAIL ${label}build, see $folder/verilator.log"
    exit 1
  fi

  total=0
  for run in $runs; do
    start=$(date +%s%N)
    "$folder/verilator/fde_tb" "+test=$run" +period_ns=1.0 >"$folder/$run.log" 2>&1
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    total=$((total + milliseconds))
    if [ "$(verdict "$folder/$run.log")" = "BENCH PASS" ]; then
      echo "PASS $label$run ($milliseconds ms)"
    else
      echo "FAIL $label$run ($milliseconds ms), see $folder/$run.log"
      grep -m 3 '^ERROR' "$folder/$run.log"
      failed=1
    fi
  done
  echo "${label}runs together: $total ms"

  # four-state runs in the simulator
  "$root/tools/bench_sim.sh" "$folder/files.f" $runs || failed=1
done

exit $failed
