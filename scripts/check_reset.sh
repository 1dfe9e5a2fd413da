#!/bin/sh
# usage: scripts/check_reset.sh rtl OUT [PATCH]
#        scripts/check_reset.sh netlist OUT NETLIST CELLS
set -u

kind=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
rm -rf "$out"
mkdir -p "$out"

macros=$(python3 -c 'import tomllib; print("\n".join(m for macro in tomllib.load(open("signoff/fde_engine.common.toml", "rb"))["macro"] for m in macro["model"]))') || exit 1

# DESIGN names another design.json, such as that of a patched copy; a netlist takes its revision
# from the RTL that it was built from
design=${DESIGN:-design.json}
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1

case $kind in
  rtl)
    folder=$(dirname "$(printf '%s\n' $rtl | head -n 1)")
    source="RTL of $design"

    # a patch goes onto a copy of the RTL
    if [ $# -ge 3 ]; then
      mkdir -p "$out/copy"
      cp -r "$folder" "$out/copy/rtl"
      if ! patch -s -p1 -d "$out/copy" <"$3"; then
        echo "FAIL reset: $3 does not apply"
        exit 1
      fi
      rtl=$(printf '%s\n' $rtl | sed "s|^$folder/|$out/copy/rtl/|")
      source="$source with $(basename "$3")"
    fi
    printf '%s\n' $macros $rtl tests/units/periph/ICGx1_ASAP7_75t_L.sv tests/units/periph/AO22x1_ASAP7_75t_L.sv tests/units/periph/TIELOx1_ASAP7_75t_L.sv tests/units/periph/TIEHIx1_ASAP7_75t_L.sv tests/units/periph/BUFx2_ASAP7_75t_L.sv tests/reset/reset_tb.sv >"$out/files.f"
    ;;
  netlist)
    for file in "$3" "$4"; do
      if [ ! -s "$file" ]; then
        echo "FAIL reset: $file is missing or empty"
        exit 1
      fi
    done
    source=$3
    printf '%s\n' "$4" $macros "$3" tests/reset/reset_tb.sv >"$out/files.f"
    ;;
  *)
    echo "FAIL reset: unknown kind $kind"
    exit 1
    ;;
esac

# expected revision, from the one constant line of the revision wrapper that this run simulates
revision_file=$(printf '%s\n' $rtl | grep '/fde_revision\.sv$')
if [ "$(printf '%s\n' $revision_file | grep -c .)" -ne 1 ]; then
  echo "FAIL reset: $design names no single fde_revision.sv"
  exit 1
fi
setting='\bREVISION\s*=([^=]|$)'
count=$(grep -Ec "$setting" "$revision_file")
if [ "$count" -eq 0 ]; then
  echo "FAIL reset: no line sets REVISION in $revision_file"
  exit 1
fi
if [ "$count" -gt 1 ]; then
  echo "FAIL reset: $count lines set REVISION in $revision_file, one expected"
  exit 1
fi
revision=$(sed -nE "s/^\s*localparam logic \[3:0\] REVISION = 4'd([0-9]+);.*$/\1/p" "$revision_file")
if ! printf '%s\n' "$revision" | grep -Eqx '[0-9]|1[0-5]'; then
  echo "FAIL reset: cannot read the revision in $revision_file from: $(grep -E "$setting" "$revision_file" | sed -E 's/^\s+//')"
  exit 1
fi

# REVISION gives another expected value, for the failing case
if [ -n "${REVISION:-}" ]; then
  if ! printf '%s\n' "$REVISION" | grep -Eqx '[0-9]|1[0-5]'; then
    echo "FAIL reset: REVISION=$REVISION is no revision from 0 to 15"
    exit 1
  fi
  source="$source, expecting revision $REVISION in place of $revision from $revision_file"
  revision=$REVISION
else
  source="$source, expecting revision $revision from $revision_file"
fi

start=$(date +%s)
tools/check_sim.sh "$out/files.f" reset_tb "$out/reset.log" "+revision=$revision"
status=$?
seconds=$(($(date +%s) - start))

grep -E '^(ERROR|ring word|symbol beats)' "$out/reset.log"
if [ $status -ne 0 ] || [ "$(tail -n 1 "$out/reset.log")" != "RESET PASS" ]; then
  echo "FAIL four-state reset on $source (exit $status, $seconds s), see $out/reset.log"
  exit 1
fi
echo "PASS four-state reset on $source ($seconds s)"
