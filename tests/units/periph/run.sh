#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/periph"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$out"
failed=0

build() {
  name=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN -Wno-UNUSEDPARAM \
    -j 2 --top-module "$name" -Mdir "$out/obj_$name" "$@" >"$out/$name.build.log" 2>&1
}

run() {
  name=$1
  shift
  if "$out/obj_$name/V$name" "$@" >"$out/$name$*.log" 2>&1; then
    grep -h '^PASS' "$out/$name$*.log"
  else
    grep -h '^FAIL\|mismatch\|hazard' "$out/$name$*.log" | head -20
    echo "FAIL $name $*"
    failed=1
  fi
}

cd "$root" || exit 1

if build tb_macros tests/units/periph/platform_cells.vlt rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram7_64x256.sv \
    rtl/macros/fakeregfile_64x64.sv rtl/fde_clock_gate.sv tests/units/periph/ICGx1_ASAP7_75t_L.sv -v "$cells" \
    rtl/fde_sram_1p_128x64.sv rtl/fde_sram_1p_64x256.sv rtl/fde_sram_2clk_64x64.sv tests/units/periph/tb_macros.sv; then
  run tb_macros
else
  echo "FAIL tb_macros (build, see $out/tb_macros.build.log)"
  failed=1
fi

if build tb_reset_sync tests/units/periph/tb_reset_sync.vlt tests/units/periph/AO22x1_ASAP7_75t_L.sv rtl/fde_reset_sync.sv rtl/fde_sync.sv tests/units/periph/tb_reset_sync.sv; then
  run tb_reset_sync
else
  echo "FAIL tb_reset_sync (build, see $out/tb_reset_sync.build.log)"
  failed=1
fi

if build tb_clock_gate tests/units/periph/platform_cells.vlt rtl/fde_clock_gate.sv \
    tests/units/periph/ICGx1_ASAP7_75t_L.sv -v "$cells" tests/units/periph/tb_clock_gate.sv; then
  run tb_clock_gate
else
  echo "FAIL tb_clock_gate (build, see $out/tb_clock_gate.build.log)"
  failed=1
fi

# the expected revision is the wrapper's one constant line
revision=$(sed -n -E "s/^\s*localparam logic \[3:0\] REVISION = 4'd([0-9]+);.*/\1/p" rtl/fde_revision.sv)
constants=$(printf '%s' "$revision" | grep -c .)
if [ "$constants" -ne 1 ]; then
  echo "FAIL tb_ring_cdc: $constants revision constants in rtl/fde_revision.sv, one expected"
  failed=1
elif build tb_ring_cdc rtl/fde_pkg.sv rtl/fde_sync.sv tests/units/periph/AO22x1_ASAP7_75t_L.sv rtl/fde_reset_sync.sv \
    tests/units/periph/TIELOx1_ASAP7_75t_L.sv tests/units/periph/TIEHIx1_ASAP7_75t_L.sv tests/units/periph/BUFx2_ASAP7_75t_L.sv \
    rtl/fde_revision.sv rtl/fde_ring.sv rtl/fde_config_cdc.sv tests/units/periph/tb_ring_cdc.sv; then
  run tb_ring_cdc +phase_ps=3142 +revision="$revision"
  run tb_ring_cdc +phase_ps=707 +revision="$revision"
else
  echo "FAIL tb_ring_cdc (build, see $out/tb_ring_cdc.build.log)"
  failed=1
fi

exit $failed
