#!/bin/sh
# usage: scripts/check_gate.sh rtl OUT [PATCH]
#        scripts/check_gate.sh netlist OUT NETLIST CELLS
# RUNS names the testbench runs (workload and core_reset), SPANS another folder of expected edges,
# PLUSARGS more plusargs for every run.
set -u

kind=$1
out=$2
runs=${RUNS:-workload core_reset}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
rm -rf "$out"
mkdir -p "$out"

# CONFIG names the sign-off configuration whose gate bench runs, DESIGN the design.json of the RTL, such as
# those of a patched copy
config=${CONFIG:-signoff/fde_engine.toml}
design=${DESIGN:-design.json}
macros=$(python3 -c 'import tomllib; print("\n".join(m for macro in tomllib.load(open("signoff/fde_engine.common.toml", "rb"))["macro"] for m in macro["model"]))') || exit 1
bench=$(python3 -c 'import tomllib, sys; print("\n".join(tomllib.load(open(sys.argv[1], "rb"))["extra_bench"][0]["files"]))' "$config") || exit 1
case $kind in
  rtl)
    rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
    source="RTL"

    # a patch goes onto a copy of the RTL
    if [ $# -ge 3 ]; then
      mkdir -p "$out/copy"
      cp -r rtl "$out/copy/"
      if ! patch -s -p1 -d "$out/copy" <"$3"; then
        echo "FAIL gate: $3 does not apply"
        exit 1
      fi
      rtl=$(printf '%s\n' $rtl | sed "s|^|$out/copy/|")
      source="RTL with $(basename "$3")"
    fi
    printf '%s\n' $macros $rtl tests/units/periph/ICGx1_ASAP7_75t_L.sv tests/units/periph/AO22x1_ASAP7_75t_L.sv tests/units/periph/TIELOx1_ASAP7_75t_L.sv tests/units/periph/TIEHIx1_ASAP7_75t_L.sv tests/units/periph/BUFx2_ASAP7_75t_L.sv $bench >"$out/files.f"
    ;;
  netlist)
    for file in "$3" "$4"; do
      if [ ! -s "$file" ]; then
        echo "FAIL gate: $file is missing or empty"
        exit 1
      fi
    done
    source=$3
    printf '%s\n' "$4" $macros "$3" $bench >"$out/files.f"
    ;;
  *)
    echo "FAIL gate: unknown kind $kind"
    exit 1
    ;;
esac

spans=
if [ -n "${SPANS:-}" ]; then
  spans="+gate_spans=$SPANS"
  source="$source, spans of $SPANS"
fi

extra=${PLUSARGS:-}
if [ -n "$extra" ]; then
  source="$source, $extra"
fi

failed=0
for run in $runs; do
  start=$(date +%s)
  tools/check_sim.sh "$out/files.f" fde_tb "$out/$run.log" "+test=$run" +period_ns=1.0 $spans $extra
  status=$?
  seconds=$(($(date +%s) - start))
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$out/$run.log")" = "BENCH PASS" ]; then
    echo "PASS gate $run on $source ($seconds s)"
  else
    grep -E '^ERROR' "$out/$run.log" | head -n 6
    echo "FAIL gate $run on $source (exit $status, $seconds s), see $out/$run.log"
    failed=1
  fi
done
exit $failed
