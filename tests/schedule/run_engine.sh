#!/bin/sh
# directed run of the whole engine against the model: build, vectors, simulation
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/schedule/engine"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$out"
cd "$root" || exit 1

windows=${WINDOWS:-64}
PYTHONPATH="$root" python3 tests/schedule/engine_vectors.py --out "$out/vectors" --windows "$windows" "$@" || exit 1

sources=$(sed -n 's/^\(rtl\/.*\.sv\)$/\1/p' "$root/tests/schedule/engine_files.f")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module tb_engine -Mdir "$out/obj" \
  $sources tests/units/periph/ICGx1_ASAP7_75t_L.sv tests/units/periph/AO22x1_ASAP7_75t_L.sv tests/units/periph/platform_cells.vlt -v "$cells" \
  tests/units/periph/TIELOx1_ASAP7_75t_L.sv tests/units/periph/TIEHIx1_ASAP7_75t_L.sv tests/units/periph/BUFx2_ASAP7_75t_L.sv \
  tests/schedule/tb_engine.sv >"$out/build.log" 2>&1 || { echo "FAIL build, see $out/build.log"; exit 1; }

"$out/obj/Vtb_engine" +vectors="$out/vectors" ${SPACING:+"+spacing=$SPACING"} | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
