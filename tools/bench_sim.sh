#!/bin/sh
# usage: tools/bench_sim.sh FILES.f RUN ...
set -u

list=$1
shift
out=$(dirname "$list")
failed=0
for run in "$@"; do
  poppy sim -f "$list" --top fde_tb --threads 1 --build-threads 2 "+test=$run" +period_ns=1.0 \
    >"$out/$run.poppy.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$out/$run.poppy.log")" = "BENCH PASS" ]; then
    echo "PASS $run (poppy, four states)"
  else
    echo "FAIL $run (poppy, four states, exit $status), see $out/$run.poppy.log"
    grep -m 3 '^ERROR' "$out/$run.poppy.log"
    failed=1
  fi
done
exit $failed
