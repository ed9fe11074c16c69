#!/usr/bin/env bash
# usage: tests/bench_faults.sh BINARY CASES FOLDER PERIOD_NS
# Every line of CASES holds the plusargs of a bench run that must fail.
set -uo pipefail
binary=$1
cases=$2
folder=$3
period=$4
mkdir -p "$folder"

if [ ! -x "$binary" ] || [ ! -s "$cases" ]; then
  echo "FAIL: bench or cases missing ($binary, $cases)"
  exit 1
fi

count=0
missed=0
while read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  count=$((count + 1))
  log="$folder/case$count.log"
  if tests/bench_run.sh "$binary" "$log" $line +period_ns="$period" > /dev/null; then
    echo "FAIL: the bench passed with $line"
    missed=$((missed + 1))
  else
    echo "caught: $line ($(grep -m 1 -o -E 'BENCH FAIL.*|%Error.*|ERROR.*' "$log" | head -c 120))"
  fi
done < "$cases"

if [ "$count" -eq 0 ]; then
  echo "FAIL: no case in $cases"
  exit 1
fi
echo "bench-faults: $((count - missed)) passed, $missed failed"
[ "$missed" -eq 0 ]
