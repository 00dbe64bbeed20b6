#!/bin/bash
# Bench soak: the twelve runs from many seeds.
#
# usage: scripts/bench/soak.sh PROGRAM OUT FIRST LAST [JOBS]
#
# PROGRAM is a built bench (tb/tb.mk build). Every run is made once for each
# Verilator seed from FIRST to LAST (+verilator+seed+N, which reseeds the
# bench's $urandom and so its stimulus), JOBS at a time. A run passes as in
# tb/tb.mk: its last line is BENCH PASS and it printed no BENCH FAIL or
# %Error. The log of a failed run is kept in OUT/logs; OUT/results.txt has a
# line per run. The script prints the count of passes and failures by run
# and exits 1 if any run failed, 2 if it could not run. The runs take the
# core period from PERIOD_NS, 1 ns when it is not set.
set -uo pipefail

program=$1
out=$2
first=$3
last=$4
jobs=${5:-8}
period=${PERIOD_NS:-1}
runs="workload partial idle ring bands tracker override errors gaps core_reset ring_reset both_resets"
root=$(cd "$(dirname "$0")/../.." && pwd)

[ -x "$program" ] || { echo "no bench at $program"; exit 2; }
mkdir -p "$out/logs"
out=$(cd "$out" && pwd)
rm -f "$out"/logs/*.log "$out/results.txt"

one() {
  local seed=$1 run=$2
  local log=$out/logs/$run.$seed.log
  (cd "$root" && timeout 600 "$program" +verilator+seed+$seed +test=$run +period_ns=$period > "$log" 2>&1)
  local last_line
  last_line=$(grep -v '^FIGURE \|^- \|^\s*$' "$log" | tail -n 1)
  if [ "$last_line" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "pass $run $seed"
    rm -f "$log"
  else
    echo "FAIL $run $seed"
  fi
}
export -f one
export out root program period

for seed in $(seq "$first" "$last"); do
  for run in $runs; do
    echo "$seed $run"
  done
done | xargs -P "$jobs" -L 1 bash -c 'one "$0" "$1"' > "$out/results.txt"

expected=$(( (last - first + 1) * 12 ))
lines=$(wc -l < "$out/results.txt")
if [ "$lines" -ne "$expected" ]; then
  echo "only $lines of $expected runs reported"
  exit 2
fi
awk '{ count[$2 " " $1]++ } END { for (k in count) print k, count[k] }' "$out/results.txt" | sort
failed=$(grep -c '^FAIL' "$out/results.txt")
echo "seeds $first to $last: $(( lines - failed )) of $lines runs passed"
if [ "$failed" -ne 0 ]; then
  grep '^FAIL' "$out/results.txt" | sort -k2,2 -k3,3n | head -n 20
  exit 1
fi
