#!/usr/bin/env bash
# usage: tests/bench_run.sh BINARY LOG PLUSARGS...
set -uo pipefail
binary=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

if [ ! -x "$binary" ]; then
  echo "FAIL: $*: no bench binary $binary"
  exit 1
fi
timeout 300 "$binary" "$@" > "$log" 2>&1
status=$?

# the simulator's own closing lines begin with "- ", the macro models' clock counts with
# "MACRO-CLOCK "
last=$(grep -v -e '^- ' -e '^MACRO-CLOCK ' "$log" | tail -n 1)
grep '^FIGURE ' "$log"

# with +macro_clock_counts, all ten macros report, each with a gated edge for every access
# and none without
clocks_ok=1
if [[ " $* " == *" +macro_clock_counts "* ]]; then
  python3 - "$log" <<'PY' || clocks_ok=0
import re, sys
counts = [tuple(map(int, m)) for m in re.findall(r"^MACRO-CLOCK \S+: (\d+) gated edges, (\d+) accesses$",
                                                  open(sys.argv[1]).read(), re.M)]
bad = [c for c in counts if c[0] != c[1]]
print(f"macro clocks: {len(counts)} macros, {len(bad)} with edges other than accesses")
sys.exit(0 if len(counts) == 10 and not bad else 1)
PY
fi

if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$clocks_ok" -eq 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
  echo "pass: $*"
  exit 0
fi
echo "FAIL: $* (exit $status, log $log)"
grep -m 5 -E 'BENCH FAIL|%Error|ERROR' "$log"
exit 1
