#!/bin/sh
# Build the top-level testbench with Verilator and run it once per plusargs entry.
# Usage: tests/bench/run.sh [plusargs of one run]   (no arguments: every run)
set -e
cd "$(dirname "$0")/../.."

build=build/bench/obj
logs=build/bench/logs
mkdir -p "$build" "$logs"

rtl="rtl/oei_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/oei_pkg.sv$')"
OBJCACHE=$(command -v ccache || true) CCACHE_DIR=$PWD/build/bench/ccache verilator --binary --timing -Wno-fatal -j 2 --top-module oei_tb --Mdir "$build" \
  $rtl tb/models/*.sv tb/oei_tb.sv > "$logs/build.log" 2>&1 || { tail -20 "$logs/build.log"; exit 1; }

if [ $# -gt 0 ]; then
  set -- "$*"
else
  set -- "+test=workload" "+test=mixed" "+test=edges" "+test=backpressure +seed=1" \
    "+test=groups" "+test=regport" "+test=reset_core +seed=1" "+test=reset_reg +seed=1" \
    "+test=reset_both +seed=1" "+test=reset_both +seed=2" "+test=backpressure +seed=2 +case=groups" \
    "+test=backpressure +seed=3 +case=far"
fi

failed=0
for plusargs in "$@"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  $build/Voei_tb $plusargs +period_ns=1.0666 > "$logs/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- \|^%Warning.*readmem' "$logs/$name.log" | tail -1)
  printf '%-40s %6.1f s  %s\n' "$name" "$seconds" "$verdict"
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$logs/$name.log"; then
    failed=1
  fi
done
exit $failed
