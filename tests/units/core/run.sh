#!/bin/bash
# usage: tests/units/core/run.sh [unit ...]
set -u
cd "$(dirname "$0")/../../.."
build=build/core/units
mkdir -p $build
units=${*:-regfile lane butterfly twiddle_rom tap_energy tail_store}
status=0

for unit in $units; do
  echo "== $unit"
  if ! verilator --lint-only -Wall tests/units/core/lint.vlt rtl/fde_pkg.sv rtl/fde_$unit.sv; then
    echo "FAIL lint fde_$unit"
    status=1
    continue
  fi

  if ! (cd tests/units/core && python3 gen_$unit.py); then
    echo "FAIL vectors fde_$unit"
    status=1
    continue
  fi

  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Mdir $build/$unit --top-module fde_${unit}_tb -o ${unit}_tb \
      rtl/fde_pkg.sv rtl/fde_$unit.sv tests/units/core/fde_${unit}_tb.sv > $build/$unit.build.log 2>&1; then
    echo "FAIL build fde_$unit (see $build/$unit.build.log)"
    status=1
    continue
  fi

  $build/$unit/${unit}_tb > $build/$unit.log 2>&1
  code=$?
  grep -E "^(PASS|FAIL)" $build/$unit.log
  if [ $code -ne 0 ] || ! grep -q "^PASS" $build/$unit.log; then
    echo "FAIL run fde_$unit (exit $code)"
    status=1
  fi
done

if [ $# -eq 0 ]; then
  echo "== model"
  python3 tests/units/core/check_model.py > $build/model.log 2>&1
  code=$?
  tail -1 $build/model.log
  if [ $code -ne 0 ]; then
    status=1
  fi
fi

exit $status
