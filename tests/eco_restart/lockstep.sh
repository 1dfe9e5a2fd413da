#!/bin/sh
# usage: tests/eco_restart/lockstep.sh [RUN ...]
# RESTART_PATCH names another RTL patch, to see the checks fail on a bad one.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${LOCKSTEP_OUT:-$root/build/eco/restart/lockstep}
patch_file=${RESTART_PATCH:-$root/eco/restart/rtl.patch}
runs=${*:-workload core_reset ring_reset ring_drop updates spacing window_errors saturation active_length step_size}
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
cd "$root" || exit 1
rm -rf "$out"
mkdir -p "$out/patched" "$out/frozen" "$out/without_restart/tests/cases/bench"

# the patched copy, and the frozen RTL under the prefix frozen_
cp -r rtl "$out/patched/" || exit 1
if ! (cd "$out/patched" && patch -p1 -s < "$patch_file"); then
  echo "FAIL $patch_file does not apply"
  exit 1
fi
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || exit 1
for file in $files; do
  sed -E 's/\bfde_/frozen_/g' "$file" > "$out/frozen/$(basename "$file")" || exit 1
done

# bench data in which no update sets restart
if ! python3 tests/eco_restart/data_without_restart.py "$out/without_restart/tests/cases/bench" $runs > "$out/data.log" 2>&1; then
  cat "$out/data.log"
  exit 1
fi

macros=$(python3 -c 'import tomllib; print("\n".join(m for macro in tomllib.load(open("signoff/fde_engine.toml", "rb"))["macro"] for m in macro["model"]))') || exit 1
{
  printf '%s\n' $macros
  for file in $files; do
    echo "$out/patched/$file"
  done
  for file in $files; do
    echo "$out/frozen/$(basename "$file")"
  done
  echo tests/units/periph/ICGx1_ASAP7_75t_L.sv tests/units/periph/AO22x1_ASAP7_75t_L.sv
  echo "-v $cells"
  echo tb/fde_tb.sv tests/eco_restart/lockstep.sv
} > "$out/files.f"

if ! verilator --binary --timing -j 2 -Wno-fatal --top-module fde_tb -Mdir "$out/verilator" -o fde_tb \
    -f "$out/files.f" > "$out/verilator.log" 2>&1; then
  echo "FAIL build, see $out/verilator.log"
  exit 1
fi

# first number of a summary line, or nothing when the line is missing
number() {
  sed -n "s/^$2 \([0-9][0-9]*\) .*/\1/p" "$1"
}

errors() {
  sed -n "s/^$2 .*, \([0-9][0-9]*\) errors$/\1/p" "$1"
}

# The testbench stops at its first $error unless the limit is raised, and then the summaries
# in the final block would not be printed.
failed=0
restarts=0
for run in $runs; do
  quiet=$out/$run.without_restart.log
  (cd "$out/without_restart" && "$out/verilator/fde_tb" "+test=$run" +period_ns=1.0 +verilator+error+limit+1000) \
    > "$quiet" 2>&1
  if grep -q '^BENCH PASS$' "$quiet" && [ "$(number "$quiet" LOCKSTEP)" = 0 ] \
      && [ "$(number "$quiet" RESTART)" = 0 ] && [ "$(errors "$quiet" K0)" = 0 ]; then
    echo "PASS $run without restart: the patched engine follows the frozen one ($(grep '^LOCKSTEP' "$quiet"))"
  else
    echo "FAIL $run without restart, see $quiet"
    grep -m 3 '^LOCKSTEP at\|^ERROR\|^K0 at' "$quiet"
    failed=1
  fi

  committed=$out/$run.committed.log
  "$out/verilator/fde_tb" "+test=$run" +period_ns=1.0 +verilator+error+limit+1000 > "$committed" 2>&1
  checked=$(number "$committed" RESTART)
  if [ -n "$checked" ] && [ "$(errors "$committed" RESTART)" = 0 ] && [ "$(errors "$committed" K0)" = 0 ]; then
    restarts=$((restarts + checked))
    echo "PASS $run with the committed data: $checked restarting adaptations and $(number "$committed" K0) step writes checked"
  else
    echo "FAIL $run with the committed data, see $committed"
    grep -m 3 '^RESTART at\|^K0 at' "$committed"
    failed=1
  fi
done

if [ "$failed" -eq 0 ] && [ "$restarts" -eq 0 ]; then
  echo "FAIL no restarting adaptation was checked"
  failed=1
fi
exit $failed
